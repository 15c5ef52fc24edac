# Egress head gate size

# Size up the output buffer's head clock gates before the tree is built. Behind the kit's weakest gate the 584
# registers of the destination ports took the deepest subtree and came 45.8 ps after the mean of all registers at
# the slow corner, past the port-register skew limit, while the gate's own clock came so early that dst_ready into
# its enable missed setup by 10.4 ps (run r35).
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_egress.*u_head_gate.u_cell [$inst getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    error "egress_gate_size: no head gate in u_egress"
}
set master [[ord::get_db] findMaster $::env(EGRESS_GATE_MASTER)]
if {$master eq "NULL"} {
    error "egress_gate_size: no cell $::env(EGRESS_GATE_MASTER)"
}
foreach gate $gates {
    puts "egress_gate_size: [$gate getName] from [[$gate getMaster] getName] to [$master getName]"
    $gate swapMaster $master
}
detailed_placement
