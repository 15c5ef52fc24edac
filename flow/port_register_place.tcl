# Port registers beside their pins

# Hold each register of a west-edge port beside its pin through global placement. The placer left the source
# registers 47 to 63 um (median) north or south of their pins, and their 1,024 port nets then overflowed the
# vertical layers of the west region (run r26). Each lane's pins lie in one band of the edge, so its registers,
# and the lane logic behind them, follow the pins.
set block [ord::get_db_block]
source [file join [file dirname [info script]] netlist_walk.tcl]

# Return the register that a port net reaches through repeaters alone, or an empty string.
proc port_register {net direction} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        set count 0
        foreach iterm [$net getITerms] {
            if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            incr count
            set inst [$iterm getInst]
        }
        if {$count != 1} {
            return ""
        }
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return ""
        }
        foreach iterm [$inst getITerms] {
            if {$direction eq "input" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Return the registers of the west-edge ports, each with its pin's height and its stream's column.
proc west_port_registers {block} {
    set core [$block getCoreArea]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins] || [$bterm getNet] eq "NULL"} continue
        set box [[lindex $pins 0] getBBox]
        if {[$box xMax] > [$core xMin]} continue
        switch -glob $name {
            srca_* { set column 0 }
            srcb_* { set column 1 }
            dst_* { set column 2 }
            default { continue }
        }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
        set register [port_register [$bterm getNet] $direction]
        if {$register ne ""} {
            lappend found [list $register [expr {([$box yMin] + [$box yMax]) / 2}] $column]
        }
    }
    return $found
}

# Return the clock gates that drive the registers of the west-edge ports directly, where some do.
proc port_register_gates {block} {
    set gates {}
    foreach entry [west_port_registers $block] {
        set driver [[[[lindex $entry 0] findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend gates [$driver getInst]
        }
    }
    return [lsort -unique $gates]
}

# Release the registers and their gates for legalization once global placement is done.
if {[info exists ::port_register_release]} {
    set released 0
    foreach inst [concat [lmap entry [west_port_registers $block] {lindex $entry 0}] [port_register_gates $block]] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    puts "port_register_place: $released port registers and their gates released for legalization"
    return
}

# Set each register in its stream's column at its pin's height, on a row, and hold it there.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y
set column_width [ord::microns_to_dbu 2.0]
set moved 0
set distance 0
foreach entry [west_port_registers $block] {
    lassign $entry register pin_y column
    lassign [$register getLocation] old_x old_y
    set x [expr {$row_x + ($column * $column_width / $site_width) * $site_width}]
    set y [expr {$row_y + (($pin_y - $row_y) / $row_height) * $row_height}]
    incr distance [expr {abs($y - $old_y)}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr moved
}
if {!$moved} {
    error "port_register_place: no register behind a west-edge port"
}

# Set each clock gate of these registers at the mean place of its registers, so that the subtree below it stays
# short. Left where the placer put it beside its enable logic, a lane's gate launched its registers 70 ps after
# the mean at global route (run r26).
foreach gate [port_register_gates $block] {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set y [expr {$row_y + (($sum_y / $count - $row_y) / $row_height) * $row_height}]
    $gate setLocation [expr {$row_x + (($sum_x / $count - $row_x) / $site_width) * $site_width}] $y
    $gate setPlacementStatus FIRM
}
puts [format "port_register_place: %d port registers set at their pins, %.1f um mean move north or south" $moved \
    [expr {[ord::dbu_to_microns $distance] / $moved}]]
