# Egress head gate size

# Size up the output buffer's head clock gate before the tree is built. Behind the kit's weakest gate the 584
# registers of the destination ports took the deepest subtree and came 45.8 ps after the mean of all registers at
# the slow corner, past the port-register skew limit, while the gate's own clock came so early that dst_ready into
# its enable missed setup by 10.4 ps (run r35).
set gate [[ord::get_db_block] findInst u_egress.u_head_gate.u_cell]
if {$gate eq "NULL"} {
    error "egress_gate_size: no u_egress.u_head_gate.u_cell"
}
set master [[ord::get_db] findMaster $::env(EGRESS_GATE_MASTER)]
if {$master eq "NULL"} {
    error "egress_gate_size: no cell $::env(EGRESS_GATE_MASTER)"
}
puts "egress_gate_size: [$gate getName] from [[$gate getMaster] getName] to [$master getName]"
$gate swapMaster $master
detailed_placement
