# Scan chains by clock leaf

set block [ord::get_db_block]
source [file join [file dirname [info script]] netlist_walk.tcl]
set first_stages [reset_first_stages $block]

# Return the nets that a clock net drives through buffers, inverters and clock gates, and its scan flops.
proc clock_fanout {net} {
    set nets {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {$pin eq "A" && [is_repeater $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return [list [lsearch -all -inline -not -exact $nets NULL] $flops]
}

# Return the sum of x, the sum of y and the count of the scan flops below a clock net.
proc clock_subtree {net} {
    set key [$net getName]
    if {[info exists ::subtree($key)]} {
        return $::subtree($key)
    }
    lassign [clock_fanout $net] nets flops
    set sum_x 0
    set sum_y 0
    set count 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    foreach child $nets {
        lassign [clock_subtree $child] child_x child_y child_count
        incr sum_x $child_x
        incr sum_y $child_y
        incr count $child_count
    }
    set ::subtree($key) [list $sum_x $sum_y $count]
    return $::subtree($key)
}

# Walk a clock net's subtree, nearest part first from where the chain stands, and append its flops leaf by leaf.
# A leaf's own flops follow each other by nearest neighbour.
proc walk_leaves {net} {
    lassign [clock_fanout $net] nets flops
    set parts {}
    foreach child $nets {
        lassign [clock_subtree $child] sum_x sum_y count
        if {$count > 0} {
            lappend parts [list net $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    if {[llength $flops]} {
        lappend parts [list flops $flops 0 0]
    }
    while {[llength $parts]} {
        lassign $::here here_x here_y
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $parts]} {incr index} {
            lassign [lindex $parts $index] kind item x y
            if {$kind eq "flops"} {
                set distance [nearest_distance $item]
            } else {
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            }
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $parts $best] kind item
        set parts [lreplace $parts $best $best]
        if {$kind eq "net"} {
            walk_leaves $item
            continue
        }
        set left $item
        while {[llength $left]} {
            lassign $::here here_x here_y
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [[lindex $left $index] getLocation] x y
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ::sequence $flop
            set ::here [$flop getLocation]
        }
    }
}

# Return the count of a net's loads: input pins and output ports.
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Return the distance from where the chain stands to the nearest of some flops.
proc nearest_distance {flops} {
    lassign $::here here_x here_y
    set nearest ""
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Find each chain's head net from scan_in through repeaters, and the pin that carries its tail to scan_out.
set heads {}
set tails {}
for {set index 0} {$index < 16} {incr index} {
    set nets [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set head ""
    while {$head eq "" && [llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set head [list $net $inst]
            } elseif {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {$head eq ""} {
        error "scan_leaf_order: no scan flop behind scan_in\[$index\]"
    }
    lappend heads $head

    # Move the tail's pin back only through repeaters that serve scan_out alone. Repair can buffer a tail flop's
    # output for its logic and scan_out together, and moving that buffer's input would move the logic too.
    set port [$block findBTerm "scan_out\[$index\]"]
    set reader $port
    set net [$port getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]] && [net_loads $net] == 1} {
        set reader [[$driver getInst] findITerm A]
        set net [$reader getNet]
        set driver [$net getFirstOutput]
    }
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_leaf_order: scan_out\[$index\] is not driven by a scan flop"
    }
    lappend tails $reader
}

# Order each clock's flops leaf by leaf, from the clock pin.
set sequences {}
foreach clock {clk axi_clk} {
    set ::sequence {}
    set ::here [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set ::here [list [$::here xMin] [$::here yMin]]
    walk_leaves [[$block findBTerm $clock] getNet]
    dict set sequences $clock $::sequence
}

# Keep each synchronizer first stage at the head of the chain that it starts now, and cut the rest of the clk
# flops into 15 chains whose lengths differ by one at most.
set chains {}
set clk_flops [lmap flop [dict get $sequences clk] {
    if {[$flop getName] in $first_stages} continue
    set flop
}]
set total [llength [dict get $sequences clk]]
set start 0
for {set index 0} {$index < 15} {incr index} {
    set length [expr {$total / 15 + ($index < $total % 15)}]
    set head [lindex $heads $index 1]
    set chain {}
    if {[$head getName] in $first_stages} {
        lappend chain $head
    }
    set take [expr {$length - [llength $chain]}]
    lappend chain {*}[lrange $clk_flops $start [expr {$start + $take - 1}]]
    incr start $take
    lappend chains $chain
}
if {$start != [llength $clk_flops]} {
    error "scan_leaf_order: $start of [llength $clk_flops] clk flops chained"
}
set axi_head [lindex $heads 15 1]
set axi_chain [lmap flop [dict get $sequences axi_clk] {
    if {$flop eq $axi_head} continue
    set flop
}]
if {[$axi_head getName] in $first_stages} {
    set axi_chain [linsert $axi_chain 0 $axi_head]
} else {
    lappend axi_chain $axi_head
}
lappend chains $axi_chain

# Take every SI pin off its net, then stitch QN to SI from each head net to the tail's pin.
set emptied [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            dict set emptied [[$input getNet] getName] 1
            $input disconnect
        }
    }
}
set list_file [open $::env(RESULTS_DIR)/scan_chains_leaf.txt w]
puts $list_file "# chain clock length; then one flop a line from scan_in to scan_out, each stage inverting (QN to SI)"
set index 0
foreach chain $chains {
    set clock [expr {$index < 15 ? "clk" : "axi_clk"}]
    set net [lindex $heads $index 0]
    set crossings 0
    set leaf ""
    puts $list_file "chain $index $clock [llength $chain]"
    foreach flop $chain {
        set flop_leaf [[$flop findITerm CLK] getNet]
        if {$leaf ne "" && $flop_leaf ne $leaf} {
            incr crossings
        }
        set leaf $flop_leaf
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        puts $list_file [$flop getName]
    }
    set reader [lindex $tails $index]
    $reader disconnect
    $reader connect $net
    puts "scan_leaf_order: chain $index on $clock, [llength $chain] flops, $crossings leaf crossings"
    incr index
}
close $list_file

# Remove the repeaters that drive nothing now, from the old chains' links back to their flops.
set removed 0
set emptied [dict keys $emptied]
while {[llength $emptied]} {
    set emptied [lassign $emptied name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend emptied [$input getName]
    incr removed
}
puts "scan_leaf_order: $removed repeaters of the old chains removed"
