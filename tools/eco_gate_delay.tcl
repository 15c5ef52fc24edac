# Clock delay of one gate on the routed database

# dst_ready reaches the enable of the output buffer's head clock gate, which the tree clocks about 120 ps ahead of
# the port registers, and the sign-off timed that enable 3.2 ps short at the slow corner (run r35). The buffer that
# drives the gate's clock pin alone is swapped for a slower one of the same kind, which delays the gate and the 584
# destination registers below it by a few picoseconds, within the port-register skew limit, and its two nets are
# routed again.
set platform $::env(PLATFORM_DIR)

# libraries of the slow corner
define_corners slow
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# the buffer that drives the gate's clock pin and nothing else
set gate [$block findInst $::env(ECO_GATE)]
if {$gate eq "NULL"} {
    error "eco_gate_delay: no cell $::env(ECO_GATE)"
}
set net [[$gate findITerm CLK] getNet]
set driver [$net getFirstOutput]
if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco_gate_delay: the clock pin of $::env(ECO_GATE) has no buffer of its own"
}
set buffer [$driver getInst]
set master [[ord::get_db] findMaster $::env(ECO_GATE_BUFFER)]
if {$master eq "NULL"} {
    error "eco_gate_delay: no cell $::env(ECO_GATE_BUFFER)"
}

# Swap the buffer and route its nets again.
follow_edits
puts "eco_gate_delay: [$buffer getName] from [[$buffer getMaster] getName] to [$master getName]"
$buffer swapMaster $master
set result [follow_edits -detailed -route_args [list -bottom_routing_layer M2 -top_routing_layer M7] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
puts "eco_gate_delay: routed, $result"
if {[dict get $result violations] != 0} {
    error "eco_gate_delay: [dict get $result violations] routing violations after the ECO"
}
write_db $::env(ECO_DB)
