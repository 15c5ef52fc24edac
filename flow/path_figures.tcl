# Figures of a timed path

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

# The unit is the leading module instances of a cell's name, at most two (u_core_regs, u_ingress.u_landing_a).
proc unit_of {cell_name} {
    set levels {}
    foreach level [split $cell_name .] {
        if {![string match u_* $level] || [llength $levels] == 2} {
            break
        }
        lappend levels $level
    }
    join $levels .
}

proc pin_xy {pin} {
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Clock latency at a rising-edge register's clock pin, late for setup and early for hold.
proc clock_pin_latency {pin side} {
    get_property $pin arrival_${side}_rise
}

# Break a path into its figures: clock latencies, data delay by cells, wires and hold cells, port budget and the
# distance the path runs against the distance between its ends.
proc path_figures {path_end side report} {
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] pin]
    set end [get_property [lindex $points end] pin]
    set figures [dict create slack [get_property $path_end slack] start [get_full_name $start] \
        end [get_full_name $end] capture [ps [$path_end target_clk_delay]] crpr [ps [$path_end crpr]] \
        budget 0 cells 0 cell_delay 0 wire_delay 0 hold_cells 0 hold_delay 0 run 0 unit "" fanout 0 fanout_pin "" \
        gate [expr {![$end is_top_level_port] && [get_property [[$end instance] liberty_cell] is_clock_gate]}]]

    # launch latency at the register, or at the reference pin of an input budget
    set launch ""
    if {[$start is_top_level_port]} {
        set lines [split $report \n]
        set at [lsearch -regexp $lines {input external delay}]
        if {$at > 0 && [regexp {(-?[0-9.]+) +-?[0-9.]+ +[v^]? *input external delay} [lindex $lines $at] -> budget]} {
            dict set figures budget $budget
            if {[regexp {[v^] (\S+) \(} [lindex $lines $at-1] -> reference]} {
                set launch [clock_pin_latency [get_pins $reference] $side]
            }
        }
    } else {
        set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock == 1"]
        if {[llength $clock_pin] == 1} {
            set launch [clock_pin_latency $clock_pin $side]
        }
    }
    if {[$path_end is_output_delay]} {
        dict set figures budget [ps [$path_end margin]]
        dict set figures margin 0
    } else {
        dict set figures margin [ps [$path_end margin]]
    }
    dict set figures launch $launch

    # The data delay of a register path counts from its clock pin, with the clock to output delay as its first cell.
    set first_arrival [get_property [lindex $points 0] arrival]
    if {$launch ne "" && ![$start is_top_level_port]} {
        dict set figures cells 1
        dict set figures cell_delay [expr {$first_arrival - $launch}]
        set first_arrival $launch
    }
    dict set figures data [expr {[get_property [lindex $points end] arrival] - $first_arrival}]

    # Sort each step into a cell or a wire, and count the hold cells (delay cells or the repair's hold buffers).
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delay [expr {$arrival - [lindex $previous 1]}]
            set from [lindex $previous 0]
            if {[$pin is_load]} {
                dict set figures wire_delay [expr {[dict get $figures wire_delay] + $delay}]
                lassign [pin_xy $from] x0 y0
                lassign [pin_xy $pin] x1 y1
                dict set figures run [expr {[dict get $figures run] + abs($x1 - $x0) + abs($y1 - $y0)}]
            } else {
                set instance [$pin instance]
                set master [get_property $instance ref_name]
                dict incr figures cells
                if {[string match HB* $master] || [string match hold* [get_full_name $instance]]} {
                    dict incr figures hold_cells
                    dict set figures hold_delay [expr {[dict get $figures hold_delay] + $delay}]
                } else {
                    dict set figures cell_delay [expr {[dict get $figures cell_delay] + $delay}]
                }
            }
        }
        if {[$pin is_driver]} {
            set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
            if {$fanout > [dict get $figures fanout]} {
                dict set figures fanout $fanout
                dict set figures fanout_pin [get_full_name $pin]
            }
        }
        set previous [list $pin $arrival]
    }
    lassign [pin_xy $start] x0 y0
    lassign [pin_xy $end] x1 y1
    dict set figures span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

    # unit of the end, or of the last cell in a unit before an output port
    foreach point [lreverse $points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
            set unit [unit_of [get_full_name [$pin instance]]]
            if {$unit ne ""} {
                dict set figures unit $unit
                break
            }
        }
    }
    return $figures
}

# Name the two largest parts of a setup path, or what a hold path must cover and what covers it. A clock gate's
# enable is timed at the gate's own clock pin, ahead of the registers behind it, so its skew is named apart.
proc limits {figures side} {
    dict with figures {}
    set skew_name [expr {$gate ? "gate clock lead" : "clock skew"}]
    if {$side eq "max"} {
        set skew [expr {$launch eq "" ? 0 : $launch - $capture - $crpr}]
        set terms [list [list $skew_name $skew] [list "port budget" $budget] [list "hold cells" $hold_delay] \
            [list "logic" $cell_delay] [list "wires" $wire_delay]]
        return [join [lmap term [lrange [lsort -real -decreasing -index 1 $terms] 0 1] {
            if {[lindex $term 1] <= 0} continue
            format "%s %.1f ps" {*}$term
        }] ", then "]
    }
    set skew [expr {$launch eq "" ? 0 : $capture + $crpr - $launch}]
    set limit [expr {$skew > 0 ? [format "%s %.1f ps" $skew_name $skew] : [format "hold time %.1f ps" $margin]}]
    if {$hold_cells} {
        append limit [format ", covered by %d hold cells %.1f ps" $hold_cells $hold_delay]
    }
    return $limit
}
