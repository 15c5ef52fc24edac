# Timing of a saved stage at one corner

set platform $::env(PLATFORM_DIR)
set out $::env(REPORT_DIR)
set corner $::env(TIMING_CORNER)

# libraries of the corner and the saved design
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform $corner
read_db $::env(STAGE_DB)

# With the sign-off's port conditions, a routed design is extracted, and a placed one estimated, ahead of the
# constraints, so that the port budgets count from a reference register on wires.
set signoff_timing [expr {[info exists ::env(SIGNOFF_TIMING_TCL)] && $::env(SIGNOFF_TIMING_TCL) ne ""}]
set extracted 0
if {$signoff_timing && $::env(PARASITICS) eq "extraction"} {
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/pzu_$corner.spef
    read_spef $out/pzu_$corner.spef
    set extracted 1
} elseif {$signoff_timing} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set extracted 1
}

# constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {$signoff_timing} {
    source $::env(SIGNOFF_TIMING_TCL)
}
source $platform/setRC.tcl

# Extract a routed design, and estimate wires on a placed one.
if {$extracted} {
    puts "stage_report: $corner, wires read ahead of the constraints"
} elseif {$::env(PARASITICS) eq "extraction"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/pzu_$corner.spef
    read_spef $out/pzu_$corner.spef
} else {
    estimate_parasitics -placement
}

# totals and worst paths
set report $out/timing_$corner.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_tns -min >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "stage_report: $corner, setup wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1], hold wns [sta::format_time [sta::worst_slack_cmd min] 1] tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"

# hold at the staging macros' inputs
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] -filter "direction == input"] {
    if {[string match *clk [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst_pin eq "" || $slack < $worst_slack)} {
        set worst_slack $slack
        set worst_pin [get_full_name $pin]
    }
}
if {$worst_pin eq ""} {
    puts "stage_report: FAIL, no timed input pin on a staging macro"
    exit 1
}
puts "stage_report: $corner, macro input hold worst [format %.1f $worst_slack] at $worst_pin"
report_checks -path_delay min -to [get_pins $worst_pin] -format full_clock_expanded >> $report

# clock tree figures
source [file join [file dirname [info script]] clock_report.tcl]
