# Placement reports at the slow corner

set platform $::env(PLATFORM_DIR)
set out $::env(PLACE_DIR)

# libraries and placed design
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(PLACED_DB)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the placed design for the open tools and the sign-off's early run.
write_def $out/pzu.def

# totals, clocks ideal
set report $out/timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_min_period >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

# Report the worst path ending in each unit.
proc report_units {units report stage} {
    foreach unit [lsort $units] {
        set endpoints [get_cells "$unit.*"]
        set worst [lindex [find_timing_paths -to $endpoints -path_delay max] 0]
        set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
        puts "place_report: $stage, worst slack into $unit, [llength $endpoints] cells: $slack ps"
        set handle [open $report a]
        puts $handle "\n==== worst path into $unit, [llength $endpoints] cells: $slack ps"
        close $handle
        report_checks -to $endpoints -path_delay max -fields {slew capacitance fanout} >> $report
    }
}

# Collect the units from the first level of the register names.
set units {}
foreach cell [all_registers -edge_triggered] {
    if {[regexp {^([^.]+)\.} [get_full_name $cell] -> unit] && $unit ni $units} {
        lappend units $unit
    }
}
report_units $units $report placement

# Report the worst paths into and out of the staging macros.
set macros [get_cells -filter "ref_name == fakeregfile_64x64"]
report_checks -to [get_pins -of_objects $macros -filter "direction == input"] -path_delay max >> $report
report_checks -from [get_pins -of_objects $macros -filter "direction == output"] -path_delay max >> $report

# congestion at global route with the routing step's reserves, with timing on its wires
source [file join [file dirname [info script]] global_route_reserve.tcl]
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns > $out/timing_global_route.rpt
report_tns >> $out/timing_global_route.rpt
report_checks -path_delay max -group_path_count 3 -format end >> $out/timing_global_route.rpt
report_units $units $out/timing_global_route.rpt "global route"
