# Failing endpoints of one corner and mode

set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set mode [file rootname [file tail $::env(TIMING_SDC)]]
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set slack_limit [expr {[info exists ::env(ENDPOINT_SLACK_MAX)] ? $::env(ENDPOINT_SLACK_MAX) : 0}]

# routed design on the given wires
source [file join [file dirname [info script]] routed_timing.tcl]
source [file join [file dirname [info script]] path_figures.tcl]

# The kind of a path names what it leaves and what it reaches.
proc path_kind {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [expr {[$start is_top_level_port] ? "input" : "register"}]
    if {[$end is_top_level_port]} {
        set to output
    } else {
        set cell [$end instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            set to macro
        } elseif {[get_property [$cell liberty_cell] is_clock_gate]} {
            set to gate
        } else {
            set to register
        }
    }
    if {$from eq "register" && ([get_property [$start instance] is_macro] || [get_property [$start instance] is_memory])} {
        set from macro
    }
    return "$from-$to"
}

proc unit_or_top {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set unit [unit_of [get_full_name [$pin instance]]]
    expr {$unit eq "" ? "top" : $unit}
}

# every endpoint below the slack limit, worst path each
set path_ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$slack_limit * 1e-12}] -sort_by_slack]
puts "endpoint_table: $corner $mode $check, [llength $path_ends] endpoints below $slack_limit ps, worst\
    [sta::format_time [sta::worst_slack_cmd $side] 1] ps"

set table [open $::env(ENDPOINT_TABLE) w]
puts $table "slack_ps,kind,start_unit,end_unit,clock,start,end,levels,data_ps"
set worst [dict create]
foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set kind [path_kind $path_end]
    set group "$kind [unit_or_top $start] [unit_or_top $end]"
    set points [get_property $path_end points]
    set levels [llength [lsearch -all -inline [lmap point $points {[get_property $point pin] is_driver}] 1]]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock [get_name [get_property $path_end endpoint_clock]]
    puts $table [format "%.1f,%s,%s,%s,%s,%s,%s,%d,%.1f" [get_property $path_end slack] $kind \
        [unit_or_top $start] [unit_or_top $end] $clock [get_full_name $start] [get_full_name $end] $levels $data]
    if {![dict exists $worst $group]} {
        dict set worst $group $path_end
    }
}
close $table

# the worst path of each group, with what limits it
set report [open $::env(ENDPOINT_REPORT) w]
puts $report "Worst $check path of each group, $corner corner, $mode mode, endpoints below $slack_limit ps\n"
dict for {group path_end} $worst {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set from [expr {[$start_pin is_top_level_port] ? "-from" : "-through"}]
    with_output_to_variable text {
        report_checks -path_delay $side $from $start_pin -to $end_pin -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
    }
    set figures [path_figures $path_end $side $text]
    dict with figures {}
    set line [format "%s, slack %.1f ps, start %s, end %s, limit %s; data %.1f in %d cells (logic %.1f, wires %.1f),\
        largest fanout %d at %s, runs %.1f um between ends %.1f um apart" $group $slack $start $end \
        [limits $figures $side] $data $cells $cell_delay $wire_delay $fanout $fanout_pin [microns $run] [microns $span]]
    puts "endpoint_table: $line"
    puts $report "$line\n$text"
}
close $report
puts "endpoint_table: wrote $::env(ENDPOINT_TABLE) and $::env(ENDPOINT_REPORT)"
