# Scan-out polarity ECO on the routed database

# Each scan_out carries its chain's tail flop output (QN) through repeaters that do not invert it. The tree stage
# restitches each chain's tail, and where the repeaters that the new tail skips held an inverter, the chain's
# scan_out comes out inverted (chain 9 of the final revision, run r19). An inverter inserted at the tree stage
# moved the legalization and repair of the whole ingress and cost the stage paths 40 to 70 ps at global route
# (runs r20 and r21), so the polarity is restored here, on the routed database, where one cell and two nets change:
# an inverter goes ahead of the scan_out port buffer of each inverted chain, and only its nets are routed.
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. flow netlist_walk.tcl]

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

# Return 1 if the repeaters between a scan_out port and its tail flop invert, with the port buffer's input pin.
proc scan_out_inverted {port} {
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        error "eco_scan_polarity: [$port getName] has no port buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set inverted 0
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
        set inverted [expr {$inverted ^ [get_property $cell is_inverter]}]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]] \
            || [[$driver getMTerm] getName] ne "QN"} {
        error "eco_scan_polarity: [$port getName] is not driven by a scan flop's QN"
    }
    list $inverted $buffer_input
}

# Find the inverted chains first, and open an edit session only where one is found.
set inverted_ports {}
for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        error "eco_scan_polarity: no port scan_out\[$index\]"
    }
    if {[lindex [scan_out_inverted $port] 0]} {
        lappend inverted_ports $index
    }
}
puts "eco_scan_polarity: [llength $inverted_ports] of 16 scan_out ports inverted"
# Edit, route and check only where a chain is inverted; the database is left unwritten otherwise.
if {[llength $inverted_ports]} {
    follow_edits
    foreach index $inverted_ports {
        set pin [lindex [scan_out_inverted [$block findBTerm "scan_out\[$index\]"]] 1]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] "scan_out_polarity_$index"]
        set upstream [$pin getNet]
        $pin disconnect
        [$inverter findITerm A] connect $upstream
        set net [odb::dbNet_create $block "scan_out_polarity_net_$index"]
        [$inverter findITerm Y] connect $net
        $pin connect $net
        $inverter setLocation {*}[[$pin getInst] getLocation]
        $inverter setPlacementStatus PLACED
        puts "eco_scan_polarity: inverter ahead of [[$pin getInst] getName] on scan_out\[$index\]"
    }
    set result [follow_edits -detailed -route_args [list -bottom_routing_layer M2 -top_routing_layer M7] \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
    puts "eco_scan_polarity: routed, $result"
    if {[dict get $result violations] != 0} {
        error "eco_scan_polarity: [dict get $result violations] routing violations after the ECO"
    }

    # Every scan_out now carries its tail flop's QN.
    for {set index 0} {$index < 16} {incr index} {
        if {[lindex [scan_out_inverted [$block findBTerm "scan_out\[$index\]"]] 0]} {
            error "eco_scan_polarity: scan_out\[$index\] still inverted"
        }
    }
    write_db $::env(ECO_DB)
}
