# Scan enable tree

# Build scan_en into a tree of buffers, each driving at most 24 pins near it.
proc buffer_tree {net sinks level} {
    set fanout 24
    if {[llength $sinks] <= $fanout} {
        foreach sink $sinks {
            $sink disconnect
            $sink connect $net
        }
        return
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set placed {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend placed [list $sink $x $y]
    }
    set groups [expr {([llength $placed] + $fanout - 1) / $fanout}]
    set bands [expr {int(ceil(sqrt($groups)))}]
    set placed [lsort -integer -index 2 $placed]
    set per_band [expr {([llength $placed] + $bands - 1) / $bands}]
    set inputs {}
    set number 0
    for {set start 0} {$start < [llength $placed]} {incr start $per_band} {
        set band [lsort -integer -index 1 [lrange $placed $start [expr {$start + $per_band - 1}]]]
        for {set first 0} {$first < [llength $band]} {incr first $fanout} {
            set group [lrange $band $first [expr {$first + $fanout - 1}]]
            # Keep cell and net names apart, since a Verilog reader takes a wire and a cell of one name as a clash.
            set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$number"]
            set branch [odb::dbNet_create $block "scan_en_branch_${level}_$number"]
            [$buffer findITerm Y] connect $branch
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item sink x y
                $sink disconnect
                $sink connect $branch
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr number
        }
    }
    puts "scan_enable_tree: level $level, $number buffers"
    buffer_tree $net $inputs [expr {$level + 1}]
}

# Gather every pin that scan_en reaches through buffers and inverter pairs, then take those cells out. Repair also
# uses the clock inverters (CKINVDC), so repeaters are told by their Liberty function, not their name.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
set repeaters {}
set nets [list $scan_enable 0]
while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        set inverter [expr {$cell ne "" && [get_property $cell is_inverter]}]
        if {$inverter || ($cell ne "" && [get_property $cell is_buffer])} {
            lappend repeaters $inst
            lappend nets [[$inst findITerm Y] getNet] [expr {$inverter ? !$inverted : $inverted}]
        } elseif {$inverted} {
            error "scan_enable_tree: [$inst getName] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach repeater $repeaters {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
}
puts "scan_enable_tree: [llength $sinks] pins, [llength $repeaters] buffers and inverters taken out"

# Build the tree after the timing-driven placement, which removes the buffers that it finds, and place each at its sinks.
buffer_tree $scan_enable $sinks 0
