# Scan chains by location

set block [ord::get_db_block]

# Place the cells once where the stage skipped it for fixed pins, so that the chains follow locations.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    puts "scan_stitch: first placement of $unplaced cells"
    global_placement -density $::env(PLACE_DENSITY)
}

# Hold the west-edge port registers at their pins, where the revision asks for it, before the chains are drawn.
if {[info exists ::env(PORT_REGISTER_PLACE)]} {
    source [file join [file dirname [info script]] port_register_place.tcl]
}

# Return the clock port behind a clock net, through buffers, inverters and clock gates.
proc clock_root {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [clock_root [$input getNet]]
        }
    }
    return ""
}

# Find the first stage of each reset synchronizer.
source [file join [file dirname [info script]] netlist_walk.tcl]
set first_stages [reset_first_stages $block]
puts "scan_stitch: synchronizer first stages [lsort $first_stages]"

# Sort the scan flops by clock.
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', neither clk nor axi_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list [$inst getName] $x $y]
}
puts "scan_stitch: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops axi_clk]] on axi_clk"

# Split the clk flops into 15 bands by height, and take each band in a serpentine over strips 4 um tall.
set strip [ord::microns_to_dbu 4.0]
set chains {}
set sorted [lsort -integer -index 2 [dict get $flops clk]]
set count [llength $sorted]
for {set chain 0} {$chain < 15} {incr chain} {
    set band [lrange $sorted [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
    set bottom [lindex $band 0 2]
    set keyed {}
    foreach flop $band {
        lassign $flop name x y
        set row [expr {($y - $bottom) / $strip}]
        lappend keyed [list $name $row [expr {$row % 2 ? -$x : $x}]]
    }
    lappend chains clk [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]
}
lappend chains axi_clk [lmap flop [lsort -integer -index 1 [dict get $flops axi_clk]] {lindex $flop 0}]

# Move synchronizer first stages to the head of their chain, so that no chain ends on one.
set ordered {}
foreach {clock names} $chains {
    set head {}
    set tail {}
    foreach name $names {
        if {$name in $first_stages} {
            lappend head $name
        } else {
            lappend tail $name
        }
    }
    lappend ordered $clock [concat $head $tail]
}

# Stitch QN to SI from scan_in to scan_out, and drop the tie cell that held each scan_out low.
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain clock length; then one flop a line from scan_in to scan_out, each stage inverting (QN to SI)"
set index 0
foreach {clock names} $ordered {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    puts $list_file "chain $index $clock [llength $names]"
    foreach name $names {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$name"]
            $output connect $net
        }
        puts $list_file $name
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port connect $net
    foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
    puts "scan_stitch: chain $index on $clock, [llength $names] flops"
    incr index
}
close $list_file
