# Early macro clock branch

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Buffer a set of clock pins from one cell at their mean position, and return the new cell's input.
proc buffer_pins {iterms cell name} {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [sta::db_to_sta_pin $iterm]
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]]
    lappend ::macro_clock_cells $buffer
    return [$buffer findITerm A]
}

# Hang the macros' clock sinks back on clk, by macro and by pair of stack rows in each channel. A sink is the macro
# clock pin itself, or the clock pin of the gate that drives it, which the detach step took off clk.
set rows [dict create]
set gated 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {u_channel_([ab])\W.*?\[(\d+)\\?\]} [$inst getName] -> channel bank
    set pins {}
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set iterm [[$other getInst] findITerm CLK]
                    incr gated
                }
            }
        }
        $iterm connect $clock_net
        lappend pins $iterm
    }
    dict lappend rows "$channel [expr {$bank % 8 / 2}]" $pins
}
if {$gated && $gated != 64} {
    error "macro_clock_branch: $gated of 64 macro clock pins are behind gates"
}

# Build the branch from the leaves up: a buffer at each macro, since its clock pins take 25 fF each, one for each
# pair of stack rows, one in the middle of each channel, and one just below the clk pin. Where gates drive the
# macro pins, each gate is the strong leaf and its clock pin takes 6 fF, so the pair-of-rows buffer drives the
# eight gates of its four macros. The branch's cells are held, so that repair keeps it ahead of the register tree.
set ::macro_clock_cells {}
set middles [dict create]
dict for {key macros} $rows {
    lassign $key channel pair
    if {$gated} {
        set leaves [concat {*}$macros]
    } else {
        set leaves [lmap pins $macros {buffer_pins $pins BUFx12f_ASAP7_75t_L macro_clock_leaf}]
    }
    dict lappend middles $channel [buffer_pins $leaves BUFx16f_ASAP7_75t_L macro_clock_rows]
}
set root_loads {}
dict for {channel iterms} $middles {
    lappend root_loads [buffer_pins $iterms BUFx16f_ASAP7_75t_L macro_clock_$channel]
}
set root [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
    -load_pins [lmap iterm $root_loads {sta::db_to_sta_pin $iterm}] -buffer_name macro_clock_root \
    -net_name macro_clock_root]]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 2.0]}]
lappend ::macro_clock_cells $root
foreach buffer $::macro_clock_cells {
    set_dont_touch [sta::db_to_sta_inst $buffer]
    set_dont_touch [sta::db_to_sta_net [[$buffer findITerm Y] getNet]]
}
# Hold the gates' nets to the macros too, so that repair never buffers a macro pin. The gates stay free, since the
# scan enable tree hangs their test pins again, and repair has no other gate cell to give them.
if {$gated} {
    dict for {key macros} $rows {
        foreach iterm [concat {*}$macros] {
            set_dont_touch [sta::db_to_sta_net [[[$iterm getInst] findITerm GCLK] getNet]]
        }
    }
}
if {$gated} {
    puts "macro_clock_branch: [llength $::macro_clock_cells] buffers in three levels for 64 macro clock gates"
} else {
    puts "macro_clock_branch: [llength $::macro_clock_cells] buffers in four levels for 64 macro clock pins"
}
