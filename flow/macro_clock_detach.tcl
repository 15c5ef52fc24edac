# Staging macro clocks off the tree

# Take the staging macros' clock sinks off clk, so that the tree is balanced over the registers alone. The macros
# get an early branch of their own after the tree is built. A macro clock pin on clk is its own sink. A macro clock
# pin that a clock gate drives keeps its gate-to-macro net, and the gate's clock pin is the sink: the gates are
# found as the cells whose output net reaches a macro clock pin and nothing else. The gates are held at their
# places beside the macros from here on.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set detached 0
set gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "macro_clock_detach: [$inst getName]/$pin is not connected"
        }
        if {$net eq $clock_net} {
            $iterm disconnect
            incr detached
            continue
        }
        # a gated macro clock pin: the net's one driver is a clock gate on clk, and the macro pin its one load
        set drivers {}
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers $other
            } elseif {[$other isInputSignal] || [[$other getMTerm] getSigType] eq "CLOCK"} {
                lappend loads $other
            }
        }
        if {[llength $drivers] != 1 || [llength $loads] != 1} {
            error "macro_clock_detach: [$inst getName]/$pin is neither on clk nor alone behind one driver"
        }
        set gate [[lindex $drivers 0] getInst]
        set gate_clock [$gate findITerm CLK]
        if {![string match ICG* [[$gate getMaster] getName]] || $gate_clock eq "NULL" || [$gate_clock getNet] ne $clock_net} {
            error "macro_clock_detach: [$inst getName]/$pin is driven by [$gate getName], not by a clock gate on clk"
        }
        $gate_clock disconnect
        $gate setPlacementStatus FIRM
        incr gates
    }
}
if {$detached && $gates} {
    error "macro_clock_detach: $detached macro clock pins are on clk and $gates behind gates; expected one kind"
}
if {$detached} {
    puts "macro_clock_detach: $detached macro clock pins taken off clk"
} else {
    puts "macro_clock_detach: $gates macro clock gates taken off clk, each keeping its net to one macro clock pin"
}
