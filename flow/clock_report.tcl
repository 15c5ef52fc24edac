# Clock tree report

source [file join [file dirname [info script]] clock_arrival.tcl]

# Print each group of clock pins at each corner, then the macro branch's lead and the skew between the domains.
set groups [clock_pin_groups]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    dict for {group names} $groups {
        lassign [arrival_summary $names [lindex $group 0] $corner] count least average largest
        dict set mean $group $average
        dict set latest $group $largest
        puts [format "clock_report: %s, %s: %d pins, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" $corner $group \
            $count $least $largest $average [expr {$largest - $least}]]
    }
    set registers [dict get $mean "clk bank write and candidate registers"]
    puts [format "clock_report: %s, macro branch ahead of the bank write and candidate registers by %.1f ps on the mean, %.1f ps from the latest macro pin" \
        $corner [expr {$registers - [dict get $mean "clk macro clock pins"]}] \
        [expr {$registers - [dict get $latest "clk macro clock pins"]}]]
    puts [format "clock_report: %s, axi_clk minus clk at the register block %.1f ps" $corner \
        [expr {[dict get $mean "axi_clk register block"] - [dict get $mean "clk register block"]}]]
    report_clock_skew -corner $corner -digits 1
}
