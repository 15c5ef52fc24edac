# Macro clock gates beside their macros

# Each macro clock pin that a gate drives gets its gate in the first sites outside the macro's halo, level with the
# pin, the write gate in the pin's row and the read gate in the row below. Global placement, which sees the gates'
# enable and scan enable nets but not their weak pull to the macro pin, left them up to 92 um away.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Return the sites of the row segment at a height that ends nearest a macro's side.
proc row_beside {block y box side} {
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] != $y} continue
        if {$side eq "left" && [$row_box xMax] <= [$box xMin]} {
            if {$best eq "" || [$row_box xMax] > [$best xMax]} {
                set best $row_box
            }
        } elseif {$side eq "right" && [$row_box xMin] >= [$box xMax]} {
            if {$best eq "" || [$row_box xMin] < [$best xMin]} {
                set best $row_box
            }
        }
    }
    if {$best eq ""} {
        error "macro_gate_place: no row at [ord::dbu_to_microns $y] um on the $side of a macro"
    }
    return $best
}

set row_y [[lindex [$block getRows] 0] getOrigin]
set row_y [lindex $row_y 1]
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set offset 0
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set gate ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "macro_gate_place: [$inst getName]/$pin is not driven by a clock gate"
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? "left" : "right"}]
        set y [expr {$row_y + (($pin_y - $row_y) / $row_height - $offset) * $row_height}]
        set segment [row_beside $block $y $box $side]
        if {$side eq "left"} {
            set x [expr {[$segment xMax] - [[$gate getMaster] getWidth]}]
        } else {
            set x [$segment xMin]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr offset
        incr placed
    }
}
puts "macro_gate_place: $placed macro clock gates set beside their macro clock pins"

# Release the port registers that global placement held at their pins.
set ::port_register_release 1
source [file join [file dirname [info script]] port_register_place.tcl]

# Release the fences and add the spare cells, as in the final revision.
source [file join [file dirname [info script]] release_regions.tcl]
