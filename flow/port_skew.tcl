# Port register skew at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)

# Stop on a missing input or limit before any reading, since a check that can't run fails.
foreach name {TIMING_DB TIMING_SPEF TIMING_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "port_skew: FAIL, $corner, no file for $name\
            '[expr {[info exists ::env($name)] ? $::env($name) : ""}]'"
        exit 1
    }
}
if {![info exists ::env(PORT_SKEW_LIMIT)] || ![string is double -strict $::env(PORT_SKEW_LIMIT)]
    || $::env(PORT_SKEW_LIMIT) <= 0} {
    puts "port_skew: FAIL, $corner, PORT_SKEW_LIMIT must be a limit in ps"
    exit 1
}
set limit $::env(PORT_SKEW_LIMIT)

# routed design on the given wires, functional constraints behind the built tree
source [file join [file dirname [info script]] routed_timing.tcl]

# Find the registers on port paths: those that an input reaches through logic, and those that reach an output.
# The clock ports are left out, and scan_en is held at 0 by the constraints, so the scan enable pins add none.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set on_port_path [dict create]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs timing] {
    dict set on_port_path [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -trace_arcs timing] {
    dict set on_port_path [get_full_name $cell] 1
}
puts "port_skew: $corner, [llength $inputs] inputs and [llength [all_outputs]] outputs reach\
    [dict size $on_port_path] cells through logic"

# Judge each clock's port registers against the mean mid arrival of all its rising-edge registers. The staging
# macros and the clock gates are left out of both, a gate with its enable on a port path too, because their clock
# pins lead the registers by design (the macro branch's lead, and a gate's own delay).
set failed 0
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]
            || [get_property [$cell liberty_cell] is_clock_gate]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            puts "port_skew: FAIL, $corner, $clock has no arrival at [get_full_name $pin]"
            exit 1
        }
        set middle [expr {($early + $late) / 2.0}]
        lappend arrivals $middle
        if {[dict exists $on_port_path [get_full_name $cell]]} {
            lappend port_arrivals [list [get_full_name $cell] $middle]
        }
    }
    if {![llength $arrivals] || ![llength $port_arrivals]} {
        puts "port_skew: FAIL, $corner, $clock has [llength $arrivals] registers and [llength $port_arrivals] on port paths"
        incr failed
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Rank the port registers by their distance from the mean, and list the ten worst of those over the limit.
    set ranked [lsort -real -decreasing -index 0 [lmap item $port_arrivals {
        lassign $item name middle
        list [expr {abs($middle - $mean)}] [expr {$middle - $mean}] $name
    }]]
    lassign [lindex $ranked 0] distance worst_offset worst_register
    set over 0
    foreach item $ranked {
        lassign $item distance offset name
        if {$distance <= $limit} break
        incr over
        if {$over <= 10} {
            puts [format "port_skew: %s, %s, over the limit: %s at %+.2f ps" $corner $clock $name $offset]
        }
    }
    set verdict [expr {$over ? "over" : "within"}]
    puts [format "port_skew: %s, %s, %d port registers of %d, mean %.1f ps, worst %+.2f ps at %s, %d over, %s the limit %.2f ps" \
        $corner $clock [llength $port_arrivals] [llength $arrivals] $mean $worst_offset $worst_register $over $verdict \
        $limit]
    if {$over} {
        puts [format "port_skew: FAIL, %s, %s, worst %.2f ps over the limit %.2f ps" $corner $clock \
            [expr {abs($worst_offset)}] $limit]
        incr failed
    }
}

if {$failed} {
    exit 1
}
puts "port_skew: $corner, pass"
