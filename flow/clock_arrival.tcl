# Clock arrival helpers

# Return the mean of early and late rising arrival of a clock at a pin, or an empty string.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Return count, least, mean and largest arrival of a clock over a list of pin names.
proc arrival_summary {names clock corner} {
    set times {}
    foreach name $names {
        set time [clock_arrival [get_pins $name] $clock $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "clock_arrival: no arrival of $clock at [llength $names] pins"
    }
    set times [lsort -real $times]
    list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

# Return the clock pin names of a clock's registers by group: all registers, the bank write and candidate
# registers, the register block, and the macros' clock pins.
proc clock_pin_groups {} {
    set groups [dict create]
    foreach clock {clk axi_clk} {
        foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
            set name [get_full_name $pin]
            if {[get_property [$pin instance] ref_name] eq "fakeregfile_64x64"} {
                dict lappend groups "$clock macro clock pins" $name
                continue
            }
            dict lappend groups "$clock registers" $name
            if {[regexp {^u_channel_[ab]\.(u_bank_write|u_gather\.g_lane\[\d+\]\.g_candidate)} $name]} {
                dict lappend groups "$clock bank write and candidate registers" $name
            }
            if {[regexp {^u_(core|axi)_regs\.} $name]} {
                dict lappend groups "$clock register block" $name
            }
        }
    }

    # The registers' query gives each macro's rclk alone. Where a gate of its own drives wclk, list that pin too; in
    # the revisions without macro gates both pins share one leaf net.
    foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
        set pin [get_pins [get_full_name $macro]/wclk]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1 && [string match ICG* [get_property [$driver instance] ref_name]]} {
            dict lappend groups "clk macro clock pins" [get_full_name $pin]
        }
    }
    return $groups
}
