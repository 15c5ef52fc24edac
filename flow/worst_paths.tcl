# Worst paths of one corner and mode

set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set mode [file rootname [file tail $::env(TIMING_SDC)]]
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set session "$corner $mode $check"

# routed design on the given wires
source [file join [file dirname [info script]] routed_timing.tcl]
source [file join [file dirname [info script]] path_figures.tcl]

# five worst endpoints of the corner's check
set report_file [open $::env(TIMING_REPORT) w]
puts $report_file "Worst $check paths, $corner corner, $mode mode\n"
set path_ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack] 0 4]
if {![llength $path_ends]} {
    puts "worst_paths: $session, FAIL, no constrained path"
    exit 1
}
puts "worst_paths: $session, worst slack [sta::format_time [sta::worst_slack_cmd $side] 1] ps"

set rank 0
foreach path_end $path_ends {
    incr rank
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set from [expr {[$start_pin is_top_level_port] ? "-from" : "-through"}]
    with_output_to_variable report {
        report_checks -path_delay $side $from $start_pin -to $end_pin -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
    }
    set figures [path_figures $path_end $side $report]
    dict with figures {}
    set text [format "%s %d, slack %.1f ps, start %s, end %s, unit %s, limit %s" $session $rank $slack $start $end \
        [expr {$unit eq "" ? "top" : $unit}] [limits $figures $side]]
    set detail [format "%s %d, launch %s, capture %.1f, crpr %.1f, data %.1f in %d cells (logic %.1f, wires %.1f, %d hold cells %.1f), check %.1f, budget %.1f, largest fanout %d at %s, path runs %.1f um between ends %.1f um apart" \
        $session $rank [expr {$launch eq "" ? "-" : [format %.1f $launch]}] $capture $crpr $data $cells $cell_delay \
        $wire_delay $hold_cells $hold_delay $margin $budget $fanout $fanout_pin [microns $run] [microns $span]]
    puts "worst_paths: $text"
    puts "worst_paths: $detail"
    puts $report_file "$text\n$detail\n$report"
}
close $report_file
puts "worst_paths: $session, wrote $::env(TIMING_REPORT)"
