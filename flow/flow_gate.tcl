# Flow gate on the final database

set platform $::env(PLATFORM_DIR)
set out $::env(GATE_DIR)
set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)
set session "$corner, $mode"

proc item {name result figure} {
    puts "flow gate item: $name $result $figure"
}

# libraries of the corner and the final design
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform $corner
read_db $::env(GATE_DB)
set block [ord::get_db_block]

# Read the mode's constraints, keeping the reader's messages to find patterns that match nothing.
puts "flow gate: $session, reading $::env(GATE_SDC)"
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(GATE_SDC) }
puts -nonewline $sdc_messages
set missing [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found}]
foreach line $missing {
    puts "flow gate: $session, $line"
}
item sdc/$corner-$mode [expr {[llength $missing] ? "fail" : "pass"}] "[llength $missing] objects not found"

# Check the constraints for gaps, one warning a kind with the objects below it.
with_output_to_variable setup_messages { check_setup -verbose }
puts -nonewline $setup_messages
set kind ""
set gaps {}
set idle_inputs {}
foreach line [split $setup_messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> header]} {
        regsub {^There (is|are) \d+ } [string trimright $header .] {} kind
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} {
        continue
    }

    # The timer lists an input that drives nothing (unused AXI write bits, the shift amount of the final drop) as
    # an endpoint. It ends no path, so it is printed and not counted.
    set port [get_ports -quiet $name]
    if {[string match "*unconstrained endpoints*" $kind] && $port ne ""
        && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        lappend idle_inputs $name
        continue
    }
    lappend gaps "$kind: $name"
}
if {[llength $idle_inputs]} {
    puts "flow gate: $session, [llength $idle_inputs] inputs drive nothing: [join $idle_inputs]"
}
foreach gap [lrange $gaps 0 19] {
    puts "flow gate: $session, $gap"
}
item constrained/$corner-$mode [expr {[llength $gaps] ? "fail" : "pass"}] "[llength $gaps] unconstrained or unclocked objects"

# setup and hold on the extracted wires
puts "flow gate: $session, reading $::env(GATE_SPEF)"
source $platform/setRC.tcl
read_spef $::env(GATE_SPEF)
foreach {side check} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    set figure "[sta::format_time $slack 1] ps, total [sta::format_time [sta::total_negative_slack_cmd $side] 1] ps"
    if {$slack < 0} {
        report_checks -path_delay $side -group_path_count 5 -format end
        report_checks -path_delay $side
    }
    item slack/$check-$corner-$mode [expr {$slack < 0 ? "fail" : "pass"}] $figure
}

# The layout's own checks run once, in the first session.
if {!$::env(GATE_LAYOUT)} {
    puts "flow gate: $session, done"
    exit
}

# legal placement
puts "flow gate: checking placement"
if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
    puts "flow gate: $message"
    item placement fail "see $out/placement.rpt"
} else {
    item placement pass "legal"
}

# macros within the core and apart
set core [$block getCoreArea]
set macros {}
set outside 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts "flow gate: macro [$inst getName] is unplaced or outside the core"
        incr outside
    }
}
item macros/inside [expr {$outside || ![llength $macros] ? "fail" : "pass"}] "$outside of [llength $macros] outside"
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
    foreach other [lrange $macros [expr {$i + 1}] end] {
        lassign $other name_b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            puts "flow gate: macros $name_a and $name_b overlap"
            incr overlaps
        }
    }
}
item macros/overlap [expr {$overlaps ? "fail" : "pass"}] "$overlaps overlapping pairs"

# A revision with gated macro clocks needs every macro clock pin alone on the output of its own gate, within 10 um,
# with the gate's clock pin on the macro branch. A relaxed branch step would hang the pins on the branch instead.
if {[info exists ::env(GATE_MACRO_CLOCKS)] && $::env(GATE_MACRO_CLOCKS) eq "gated"} {
    set ungated 0
    set gated 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bank [string range [$inst getName] 0 end-[string length u_macro]]
        foreach {pin gate_name} {wclk u_write_gate.u_cell rclk u_read_gate.u_cell} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            set problem ""
            if {$net eq "NULL"} {
                set problem "is not connected"
            } else {
                set drivers {}
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend drivers $other
                    }
                }
                set loads [expr {[llength [$net getITerms]] - [llength $drivers]}]
                if {[llength $drivers] != 1 || $loads != 1 || [llength [$net getBTerms]]} {
                    set problem "is not alone behind one driver"
                } else {
                    set gate [[lindex $drivers 0] getInst]
                    set clock_net [[$gate findITerm CLK] getNet]
                    if {[$gate getName] ne "$bank$gate_name" || ![string match ICG* [[$gate getMaster] getName]]} {
                        set problem "is driven by [$gate getName], not by its own gate"
                    } elseif {$clock_net eq "NULL" || ![string match macro_clock_rows* [$clock_net getName]]} {
                        set problem "has a gate whose clock pin is not on the macro branch"
                    } else {
                        lassign [$iterm getAvgXY] ok pin_x pin_y
                        lassign [[$gate findITerm GCLK] getAvgXY] ok gate_x gate_y
                        set distance [ord::dbu_to_microns [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]]
                        set farthest [expr {max($farthest, $distance)}]
                        if {$distance > 10.0} {
                            set problem [format "has its gate %.1f um away" $distance]
                        }
                    }
                }
            }
            if {$problem ne ""} {
                if {$ungated < 20} {
                    puts "flow gate: macro clock pin [$inst getName]/$pin $problem"
                }
                incr ungated
            } else {
                incr gated
            }
        }
    }
    item macros/clock_gates [expr {$ungated || !$gated ? "fail" : "pass"}] \
        [format "%d of %d macro clock pins not on their own gate, farthest gate %.1f um" $ungated \
        [expr {$ungated + $gated}] $farthest]
}

# supply grid
foreach net {VDD VSS} {
    puts "flow gate: checking the $net grid"
    if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
        puts "flow gate: $message"
        item supply/$net fail "see $out/grid_$net.rpt"
    } else {
        item supply/$net pass "connected"
    }
}

# supply pins of every instance
set open_supplies 0
set supply_pins 0
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [[$inst getITerm $mterm] getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 20} {
                puts "flow gate: supply pin [$inst getName]/[$mterm getName] is not on a $type net"
            }
            incr open_supplies
        }
    }
}
item supply/pins [expr {$open_supplies || !$supply_pins ? "fail" : "pass"}] \
    "$open_supplies of $supply_pins supply pins unconnected"

# signal nets without wires
puts "flow gate: checking wires"
set unrouted 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 20} {
            puts "flow gate: net [$net getName] has no wires"
        }
        incr unrouted
    } else {
        incr routed
    }
}
item routing/unrouted [expr {$unrouted || !$routed ? "fail" : "pass"}] "$unrouted of [expr {$unrouted + $routed}] nets without wires"

# Count the router's violations in its report and in its last pass, since the repair after routing reroutes
# nets without writing the report again.
proc file_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
set violations [llength [regexp -all -inline -line {^\s*violation type:} [file_text $::env(ROUTE_DRC_REPORT)]]]
set last_pass [lindex [regexp -all -inline -line {Number of violations = (\d+)} [file_text $::env(ROUTE_LOG)]] end]
if {$last_pass eq ""} {
    item routing/drc fail "no violation count in $::env(ROUTE_LOG)"
} else {
    item routing/drc [expr {$violations || $last_pass ? "fail" : "pass"}] \
        "$violations violations in the report, $last_pass after the last pass"
}

puts "flow gate: $session, done"
