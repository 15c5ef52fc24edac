# Port conditions and extraction margins of the sign-off

# Source this after the constraints, in a session that times one corner. The timer of the layout tool takes an
# output delay's reference register at the opposite edge of its window with reconvergence credit (early for
# setup, late for hold), where the sign-off's takes it at the same edge as the data and gives no credit, so every
# output read 22 to 38 ps thinner in the flow (run r29). The sign-off also picks its reference register among the
# registers on extracted wires. So every port delay is stated again as a number against the reference register
# that the sign-off would pick, at this corner's arrivals.
namespace eval ::signoff_timing {}

# Read one margin in ps from the environment.
proc ::signoff_timing::margin {name} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) < 0} {
        error "signoff_timing: $name must be a margin in ps, not '[expr {[info exists ::env($name)] ? $::env($name) : ""}]'"
    }
    return $::env($name)
}

# A register is below a gate where the tree's buffers lead back from its clock pin to a clock gate's output.
proc ::signoff_timing::gated_pin {pin} {
    variable gated_net
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        if {[info exists gated_net([$net getName])]} {
            return $gated_net([$net getName])
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set gated_net([$net getName]) 1
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# In a session with both corners, as in the flow's own repairs, setup takes the slow corner's margins and hold the
# fast corner's. A port delay stated as a number would hold one corner's arrival at both, and the slow corner's hold
# checks then miss by 100 ps or more on every input (run r34), so there each port delay keeps its reference register
# and only takes the port margin.
proc ::signoff_timing::apply {} {
    if {[info exists ::env(TIMING_CORNER)]} {
        set corner $::env(TIMING_CORNER)
    } elseif {[info exists ::env(ECO_CORNER)]} {
        set corner $::env(ECO_CORNER)
    } else {
        set corner both
    }
    set checks [dict get {fast {hold FAST} slow {setup SLOW} both {setup SLOW hold FAST}} $corner]
    set sdc_copy [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] signoff_timing_[pid].sdc]
    write_sdc -no_timestamp $sdc_copy
    set stream [open $sdc_copy]
    set constraints [split [read $stream] \n]
    close $stream
    file delete $sdc_copy

    # Pick each clock's reference register as the sign-off does, from the rising-edge registers: the one nearest the
    # mean of their mid arrivals, macros and clock gates left out. The layout tool marks the staging macros as
    # memories, not macros.
    set reference [dict create]
    foreach clock {clk axi_clk} {
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]
                || [get_property [$cell liberty_cell] is_clock_gate]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2}] $early $late]
        }
        if {![llength $arrivals]} {
            error "signoff_timing: $clock reaches no register"
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
        set ranked [lsort -real -index 0 [lsort -index 1 [lmap item $arrivals {
            list [expr {abs([lindex $item 1] - $mean)}] {*}$item
        }]]]
        lassign [lindex $ranked 0] offset name middle early late
        dict set reference $clock [dict create name $name min $early max $late]
        puts [format "signoff_timing: %s, %s reference %s, mean %.1f ps, early %.1f late %.1f" $corner $clock $name $mean \
            $early $late]
    }

    # Take the extraction margins of each check: hold at the fast corner, setup at the slow.
    set port_margin [dict create setup 0 hold 0]
    dict for {check suffix} $checks {
        dict set port_margin $check [margin SIGNOFF_MARGIN_PORT_$suffix]
    }

    # State each port delay again, with the port margin on the side of each check.
    set restated 0
    foreach line $constraints {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*-reference_pin \[get_pins \{(.*)\}\] \[get_ports \{(.*)\}\]$} \
            $line -> direction value clock side pin port]} continue
        set latency [dict get $reference $clock $side]
        set shift [dict get $port_margin [dict get {min hold max setup} $side]]
        if {$corner eq "both"} {
            set_${direction}_delay [expr {$value + ($side eq "max" ? $shift : -$shift)}] -clock $clock -$side \
                -reference_pin [get_pins $pin] [get_ports $port]
            incr restated
            continue
        }
        if {$direction eq "input"} {
            set delay [expr {$value + $latency + ($side eq "max" ? $shift : -$shift)}]
        } else {
            set delay [expr {$value - $latency + ($side eq "max" ? $shift : -$shift)}]
        }
        set_${direction}_delay $delay -clock $clock -$side [get_ports $port]
        incr restated
    }

    # Every port delay must now stand without a reference register.
    write_sdc -no_timestamp $sdc_copy
    set stream [open $sdc_copy]
    set left [llength [lsearch -all -regexp [split [read $stream] \n] {^set_(input|output)_delay .*-reference_pin}]]
    close $stream
    file delete $sdc_copy
    if {!$restated || ($corner ne "both" && $left)} {
        error "signoff_timing: $restated port delays stated again, $left still against a reference register"
    }
    puts "signoff_timing: $corner, $restated port delays stated [expr {$corner eq "both" ? "again on their own" : "against the"}]\
        reference registers, port margin\
        [join [lmap {check suffix} $checks {format "%s ps %s" [dict get $port_margin $check] $check}] ", "]"

    # Add the clock and signal margins to each check's uncertainty at each register clock pin, and the gated clock
    # margin below the clock gates.
    dict for {check suffix} $checks {
        set gated_margin [margin SIGNOFF_MARGIN_GATED_CLOCK_$suffix]
        set clock_margin [margin SIGNOFF_MARGIN_CLOCK_$suffix]
        set signal_margin [margin SIGNOFF_MARGIN_SIGNAL_$suffix]
        set base [dict create]
        foreach line $constraints {
            if {[regexp "^set_clock_uncertainty -$check (\\S+) (\\S+)\$" $line -> value clock]} {
                dict set base $clock $value
            }
        }
        set gated 0
        set free 0
        foreach clock {clk axi_clk} {
            if {![dict exists $base $clock]} {
                error "signoff_timing: no $check uncertainty on $clock"
            }
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set cell [$pin instance]
                if {[get_property $cell is_macro] || [get_property $cell is_memory]
                || [get_property [$cell liberty_cell] is_clock_gate]} continue
                set uncertainty [expr {[dict get $base $clock] + $clock_margin + $signal_margin}]
                if {[gated_pin $pin]} {
                    set uncertainty [expr {$uncertainty + $gated_margin}]
                    incr gated
                } else {
                    incr free
                }
                set_clock_uncertainty -$check $uncertainty $pin
            }
        }
        puts "signoff_timing: $corner, $check uncertainty raised at $gated register clock pins below clock gates by\
            [expr {$clock_margin + $signal_margin + $gated_margin}] ps and at $free others by [expr {$clock_margin + $signal_margin}] ps"
    }
}

::signoff_timing::apply
