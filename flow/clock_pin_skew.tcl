# Slack between the two clocks at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# routed design from its DEF, as the sign-off reads it
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $platform $corner
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(TIMING_DEF)

# Read the wires again after the constraints, because the port budgets ask for arrivals before the loads are set.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TIMING_SPEF)

# worst path each way
foreach {from to} {clk axi_clk axi_clk clk} {
    set path_ends [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        puts "clock_pin_skew: FAIL, no $check path from $from to $to at the $corner corner"
        exit 1
    }
    set path_end [lindex $path_ends 0]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts [format "clock_pin_skew: %s %s from %s to %s, worst slack %.1f ps, start %s, end %s" $corner $check $from \
        $to [sta::time_sta_ui [$path_end slack]] $start $end]
}
