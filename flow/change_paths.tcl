# Paths through a metal-only change

set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)

# libraries of the corner, the changed design and its parasitics
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform $corner
read_db $::env(CHANGE_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(CHANGE_SPEF)

# Collect the nets that the change connects and the pins that it moved
set nets {}
set pins {}
set handle [open $::env(CHANGE_RECIPE)]
foreach line [split [read $handle] "\n"] {
    switch [lindex $line 0] {
        gate {
            lappend nets [lindex $line 2]
            foreach {pin net} [lrange $line 4 end] {
                lappend nets $net
            }
        }
        move {
            lappend nets [lindex $line 3]
            lappend pins "[lindex $line 1]/[lindex $line 2]"
        }
    }
}
close $handle
set nets [lsort -unique $nets]

# Report the worst path through each net, and to and from each moved pin: setup at the slow corner, hold at the fast
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set worst ""
set report $::env(REPORT_DIR)/change_paths_${corner}_$mode.rpt
close [open $report w]
proc report_worst {label paths} {
    global corner mode check worst worst_label report
    if {[llength $paths] == 0} {
        puts "change_paths: $corner $mode $check $label, no timed path"
        return
    }
    # one path comes for each path group, so take the worst of them
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "change_paths: %s %s %s %s, slack %.1f ps, from %s to %s" $corner $mode $check $label $slack \
        $start $end]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_label $label
    }
}
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "change_paths: FAIL, no net $name"
        exit 1
    }
    report_worst "through $name" [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    report_checks -through $net -path_delay $delay >> $report
}
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "change_paths: FAIL, no pin $name"
        exit 1
    }
    set inst [get_cells -of_objects $pin]
    # A register whose clock moved launches and captures on the new clock.
    if {[string match */CLK $name]} {
        report_worst "from [get_full_name $inst]" [find_timing_paths -from $inst -path_delay $delay -group_path_count 1]
        report_worst "to [get_full_name $inst]" [find_timing_paths -to $inst -path_delay $delay -group_path_count 1]
        report_checks -from $inst -path_delay $delay >> $report
    } else {
        report_worst "to $name" [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    }
}
puts [format "change_paths: %s %s worst %s slack %.1f ps, %s" $corner $mode $check $worst $worst_label]
