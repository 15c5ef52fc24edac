# Stage delays by net class on one extraction

set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set out $::env(DUMP_FILE)

# libraries of the corner, the routed design and the extraction, then the constraints as the sign-off reads them
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform $corner
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

proc clock_cell {master} {
    expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]}
}

# Walk each clock from its port through the tree's buffers and gates, and mark every net below a clock gate.
set block [ord::get_db_block]
set clock_class [dict create]
set gate_of [dict create]
foreach port {clk axi_clk} {
    set waiting [list [list [[$block findBTerm $port] getNet] other ""]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item net class gate
        if {[dict exists $clock_class [$net getName]]} continue
        dict set clock_class [$net getName] $class
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![clock_cell $master]} {
                dict set gate_of [$inst getName]/[[$iterm getMTerm] getName] $gate
                continue
            }
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set output [$inst findITerm GCLK]
                set below below_gate
                set next_gate [$inst getName]
            } else {
                set output [$inst findITerm Y]
                set below $class
                set next_gate $gate
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend waiting [list [$output getNet] $below $next_gate]
            }
        }
    }
}
puts "extraction_dump: $corner, [dict size $clock_class] clock nets, [llength [lsearch -all [dict values $clock_class] below_gate]] below clock gates"

# An untimed pin reads as infinite.
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

proc rise_arrival {pin side} {
    get_property $pin arrival_${side}_rise
}

proc arrival {pin side} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    if {![timed $rise]} { return $fall }
    if {![timed $fall]} { return $rise }
    expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}
}

# A stage runs from the driving cell's timed inputs, or from the port, to each load of the net.
set file [open $out w]
puts $file "class\tnet\tload\tstage_max\tstage_min"
set stages 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set bterms [$net getBTerms]
    if {[dict exists $clock_class $name]} {
        set class [dict get $clock_class $name]
        set measure rise_arrival
    } elseif {[llength $bterms]} {
        set class port
        set measure arrival
    } else {
        set class signal
        set measure arrival
    }
    set sources {}
    set loads {}
    foreach bterm $bterms {
        set pin [get_ports [$bterm getName]]
        if {[$bterm getIoType] eq "INPUT"} { lappend sources $pin } else { lappend loads $pin }
    }
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        if {[$iterm getIoType] eq "OUTPUT"} {
            foreach edge [get_timing_edges -to $pin] {
                set from [get_property $edge from_pin]
                if {$from ni $sources} { lappend sources $from }
            }
        } elseif {[$iterm getIoType] eq "INPUT"} {
            lappend loads $pin
        }
    }
    set start_max {}
    set start_min {}
    foreach pin $sources {
        set late [$measure $pin max]
        set early [$measure $pin min]
        if {[timed $late]} { lappend start_max $late }
        if {[timed $early]} { lappend start_min $early }
    }
    if {![llength $start_max] || ![llength $start_min]} continue
    set start_max [tcl::mathfunc::max {*}$start_max]
    set start_min [tcl::mathfunc::min {*}$start_min]
    foreach pin $loads {
        set late [$measure $pin max]
        set early [$measure $pin min]
        if {![timed $late] || ![timed $early]} continue
        puts $file [format "%s\t%s\t%s\t%.3f\t%.3f" $class $name [get_full_name $pin] [expr {$late - $start_max}] \
            [expr {$early - $start_min}]]
        incr stages
    }
}
close $file
puts "extraction_dump: $corner, $stages stages written to $out"

# Clock arrival at each register clock pin below a gate, split at the gate's output.
set file [open $::env(DUMP_CLOCK_FILE) w]
puts $file "pin\tgate\tarrival_max\tarrival_min\tgate_max\tgate_min"
dict for {pin gate} $gate_of {
    set sta_pin [get_pins -quiet $pin]
    if {![llength $sta_pin]} continue
    set late [rise_arrival $sta_pin max]
    set early [rise_arrival $sta_pin min]
    if {![timed $late]} continue
    if {$gate eq ""} {
        puts $file [format "%s\t-\t%.3f\t%.3f\t-\t-" $pin $late $early]
    } else {
        set output [get_pins $gate/GCLK]
        puts $file [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $pin $gate $late $early [rise_arrival $output max] \
            [rise_arrival $output min]]
    }
}
close $file
puts "extraction_dump: $corner, [dict size $gate_of] clock pins written to $::env(DUMP_CLOCK_FILE)"

# Worst paths of the corner's check, one an endpoint, with their clock and data parts.
set side [dict get {slow max fast min} $corner]
set file [open $::env(DUMP_PATH_FILE) w]
puts $file "start\tend\tslack\tlaunch\tcapture\tdata"
set count 0
foreach path_end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] pin]
    set first [get_property [lindex $points 0] arrival]
    set launch $first
    if {![$start is_top_level_port]} {
        set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock == 1"]
        if {[llength $clock_pin] == 1} { set launch [get_property $clock_pin arrival_${side}_rise] }
    }
    if {[$path_end is_output_delay]} {
        set capture -
    } else {
        set capture [format %.3f [sta::time_sta_ui [$path_end target_clk_delay]]]
    }
    puts $file [format "%s\t%s\t%.3f\t%.3f\t%s\t%.3f" [get_full_name $start] \
        [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $launch $capture \
        [expr {[get_property [lindex $points end] arrival] - $launch}]]
    incr count
}
close $file
puts "extraction_dump: $corner, $count worst $side paths written to $::env(DUMP_PATH_FILE)"
