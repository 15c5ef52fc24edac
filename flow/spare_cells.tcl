# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# regions of likely late fixes, by the hierarchical names of their cells
set regions [dict create \
    width_stage u_ingress.u_width_stage.* \
    channel_a u_channel_a.* \
    channel_b u_channel_b.* \
    gather_control u_gather_ctrl.*]

# Add the units that SPARE_UNITS names, each as a name and its comma-separated name patterns.
if {[info exists ::env(SPARE_UNITS)]} {
    foreach {name patterns} $::env(SPARE_UNITS) {
        dict set regions $name [split $patterns ,]
    }
}

# One cluster: eleven gates of drive 1 and 2, one flop and the tie cell for all their inputs. Two flops a cluster
# gave the tree builder a tree that took half as many hold buffers again.
set cluster_cells {NAND2x1 NAND2x2 NOR2x1 NOR2x2 AOI21x1 OAI21x1 AOI22x1 OAI22x1 INVx1 INVx2 BUFx2 DFFHQNx1}
set cluster_area 0.0
foreach cell [concat $cluster_cells TIELOx1] {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spare_cells: no cell ${cell}_ASAP7_75t_L"
    }
    set cluster_area [expr {$cluster_area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]]}]
}

# Collect the placed positions and cell area of each region.
foreach name [dict keys $regions] {
    dict set positions $name {}
    dict set areas $name 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set region ""
    dict for {name patterns} $regions {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set region $name
                break
            }
        }
        if {$region ne ""} break
    }
    if {$region eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend positions $region [list $x $y]
    dict set areas $region [expr {[dict get $areas $region] + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size each region's spares at 1.6% of its own cell area, which comes to 0.5 to 1% of the block's standard cells,
# and give every region at least three clusters.
set share 0.016
set least 3

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y
set clock_net [[$block findBTerm clk] getNet]

# Cut a region into bands of equal cell count along its longer side and put one cluster at the median of each band,
# on alternate sides of the band's middle so that a narrow channel is covered across its width too.
set total_cells 0
set total_area 0.0
dict for {name points} $positions {
    set count [llength $points]
    if {$count < 100} {
        error "spare_cells: region $name has only $count placed cells"
    }
    set clusters [expr {max($least, round($share * [dict get $areas $name] / $cluster_area))}]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set spread_x [expr {[lindex $xs [expr {$count * 9 / 10}]] - [lindex $xs [expr {$count / 10}]]}]
    set spread_y [expr {[lindex $ys [expr {$count * 9 / 10}]] - [lindex $ys [expr {$count / 10}]]}]
    set long [expr {$spread_y >= $spread_x ? 1 : 0}]
    set short [expr {1 - $long}]
    set points [lsort -integer -index $long $points]
    for {set index 0} {$index < $clusters} {incr index} {
        set band [lrange $points [expr {$index * $count / $clusters}] [expr {($index + 1) * $count / $clusters - 1}]]
        set along [lindex $band [expr {[llength $band] / 2}] $long]
        set across [lsort -integer [lmap point $band {lindex $point $short}]]
        set across [lindex $across [expr {[llength $across] * (($index % 2) ? 7 : 3) / 10}]]
        set centre_x [expr {$long ? $across : $along}]
        set centre_y [expr {$long ? $along : $across}]

        # Tie every input low through the cluster's own tie cell, and clock the flops from clk.
        set prefix [format "spare_%s_%02d" $name $index]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low
        set members [list $tie]
        set number 0
        foreach cell $cluster_cells {
            set master [$db findMaster ${cell}_ASAP7_75t_L]
            set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$number]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            lappend members $inst
            incr number
        }
        $low setDoNotTouch 1

        # Set the cells in two rows about the centre, and leave their sites to legalization.
        set row_length [expr {[ord::microns_to_dbu [expr {$cluster_area / [ord::dbu_to_microns $row_height]}]] / 2}]
        set x [expr {$centre_x - $row_length / 2}]
        set y [expr {$row_y + round(double($centre_y - $row_y) / $row_height) * $row_height}]
        set start_x $x
        foreach inst $members {
            set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
            if {$x - $start_x > $row_length} {
                set x $start_x
                incr y $row_height
            }
            # Hold the gates and the tie cell, but leave the flops free for the tree builder.
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        incr total_cells [llength $members]
        set total_area [expr {$total_area + $cluster_area}]
        puts [format "spare_cells: %s at (%.2f, %.2f) um, %d cells" $prefix [ord::dbu_to_microns $centre_x] \
            [ord::dbu_to_microns $centre_y] [llength $members]]
    }
    puts [format "spare_cells: region %s, %d cells of %.1f um2, %d clusters" $name $count [dict get $areas $name] \
        $clusters]
}

# Connect the supply pins of the new cells.
global_connect
puts [format "spare_cells: %d cells, %.1f um2" $total_cells $total_area]
