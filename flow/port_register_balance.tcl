# Port register clock taps by measured arrival

# Hang each clock gate whose registers mostly take input ports at the tap of the built tree and the number of
# small buffers that bring the mean arrival of its registers nearest PORT_REGISTER_TARGET (ps against the mean of
# all registers at the slow corner). A tap that puts a register of
# the gate more than PORT_REGISTER_WINDOW from the mean at either corner is never taken. Counting levels and
# buffers alone put the advanced lanes anywhere from 34 ps early to 22 ps late at the slow corner (run r25).
set block [ord::get_db_block]
set flow_dir [file dirname [info script]]
source [file join $flow_dir netlist_walk.tcl]
source [file join $flow_dir clock_arrival.tcl]
set target $::env(PORT_REGISTER_TARGET)
set window $::env(PORT_REGISTER_WINDOW)
set most_levels 3
set most_buffers 3

# Return the mean arrival of every register at a corner, and the offsets of the given clock pins from it:
# least, mean and largest.
proc mean_of_all {corner} {
    lindex [arrival_summary [dict get [clock_pin_groups] "clk registers"] clk $corner] 2
}
proc offsets {pins corner mean} {
    lassign [arrival_summary $pins clk $corner] count least average most
    list [expr {$least - $mean}] [expr {$average - $mean}] [expr {$most - $mean}]
}

# Hang a gate's clock pin on a net through some small buffers, and return the buffers.
proc hang {clock net buffers} {
    $clock disconnect
    $clock connect $net
    lassign [$clock getAvgXY] ok x y
    set added {}
    for {set count 0} {$count < $buffers} {incr count} {
        lappend added [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::db_to_sta_pin $clock] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_register_clock \
            -net_name port_register_clock]
    }
    estimate_parasitics -placement
    return $added
}

# Take a gate back to a net, removing the buffers that hung it elsewhere.
proc unhang {clock net added} {
    set block [ord::get_db_block]
    $clock disconnect
    foreach name $added {
        set buffer [$block findInst [get_full_name $name]]
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    $clock connect $net
}

# Find the gates of port registers and their registers' clock pins.
set gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers 0
    set inputs 0
    set pins {}
    foreach inst [loads_below [[$gate findITerm GCLK] getNet]] {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        incr registers
        incr inputs [from_input_port [$data getNet]]
        lappend pins [get_full_name [sta::db_to_sta_pin [$inst findITerm CLK]]]
    }
    if {$inputs * 2 > $registers} {
        lappend gates [list $gate $pins]
    }
}
puts "port_register_balance: [llength $gates] clock gates of port registers"

set slow_mean [mean_of_all slow]
set fast_mean [mean_of_all fast]

# Take only the gates named by PORT_REGISTER_GATES, a pattern, when it is set.
if {[info exists ::env(PORT_REGISTER_GATES)]} {
    set gates [lmap entry $gates {
        if {![string match $::env(PORT_REGISTER_GATES) [[lindex $entry 0] getName]]} continue
        set entry
    }]
}
set moved 0
foreach entry $gates {
    lassign $entry gate pins
    set clock [$gate findITerm CLK]
    set home [$clock getNet]

    # Collect the taps from the gate's own net up through the tree's buffers, short of any held net.
    set taps [list $home]
    set net $home
    for {set level 0} {$level < $most_levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[$net isDoNotTouch]} break
        lappend taps $net
    }

    # Try every tap with up to three small buffers and keep the one whose slow-corner mean comes nearest the target.
    set best ""
    foreach tap $taps {
        for {set buffers 0} {$buffers <= $most_buffers} {incr buffers} {
            set added [hang $clock $tap $buffers]
            lassign [offsets $pins slow $slow_mean] slow_least slow_average slow_most
            lassign [offsets $pins fast $fast_mean] fast_least fast_average fast_most
            unhang $clock $home $added
            puts [format "port_register_balance:   %s on %s through %d buffers, slow mean %+.1f, extremes %+.1f %+.1f" \
                [$gate getName] [$tap getName] $buffers $slow_average \
                [tcl::mathfunc::min $slow_least $fast_least] [tcl::mathfunc::max $slow_most $fast_most]]
            set worst [tcl::mathfunc::max [expr {-$slow_least}] $slow_most [expr {-$fast_least}] $fast_most]
            if {$worst > $window} continue
            set miss [expr {abs($slow_average - $target)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $tap $buffers $slow_least $slow_average $slow_most $fast_least $fast_most]
            }
        }
    }
    if {$best eq ""} {
        puts "port_register_balance: [$gate getName] left on [$home getName], no tap within $window ps"
        continue
    }

    # Hang the gate at the chosen tap and hold its buffers.
    lassign $best miss tap buffers slow_least slow_average slow_most fast_least fast_most
    if {$tap ne $home || $buffers > 0} {
        foreach buffer [hang $clock $tap $buffers] {
            set_dont_touch $buffer
        }
        incr moved
    }
    puts [format "port_register_balance: %s on %s through %d buffers, slow %+.1f/%+.1f/%+.1f ps, fast %+.1f/%+.1f ps" \
        [$gate getName] [$tap getName] $buffers $slow_least $slow_average $slow_most $fast_least $fast_most]
}
puts "port_register_balance: $moved of [llength $gates] clock gates of port registers hung elsewhere"
