# Die size from the netlist

source [file join [file dirname [info script]] scan_twin.tcl]

# Sum the standard cells as they will stand after the scan swap, and the macros.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_height [ord::dbu_to_microns [$master getHeight]]
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * $macro_height}]
        continue
    }
    if {[scan_twin [$master getName]] ne ""} {
        incr flops
    }
    set cell_area [expr {$cell_area + [scan_cell_area $inst]}]
}
puts "die_size: $flops flops, standard cells after scan swap [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# Utilization is standard cells and taps over the core less the macros.
set utilization 0.535
set margin 2.16
set row_height 0.27
set tap_area [expr {0.108 * 0.27}]
set tap_distance 25.0

# Solve core width W for W * (2W + 2m) = cells / utilization + macros, with the taps of the last estimate.
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
    set need [expr {($cell_area + $taps * $tap_area) / $utilization + $macro_area}]
    set core_width [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $need)) / 4.0}]
    set rows [expr {int((2.0 * $core_width + 2.0 * $margin) / $row_height)}]
    set taps [expr {int($rows * ($core_width / (2.0 * $tap_distance) + 4))}]
}

# Snap the die width to 0.27 um so that core width and height land on sites and rows. From RTL freeze on, the
# outline is the frozen one, whatever the netlist holds.
set die_width [expr {round(($core_width + 2.0 * $margin) / 0.27) * 0.27}]
if {[info exists ::env(FROZEN_DIE_WIDTH)]} {
    puts [format "die_size: the netlist asks for a die %.3f um wide; the frozen outline is %.3f um" $die_width \
        $::env(FROZEN_DIE_WIDTH)]
    set die_width $::env(FROZEN_DIE_WIDTH)
}
set die_height [expr {2.0 * $die_width}]
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]

# Stack the macros 1.5 um apart, at a multiple of the M4 track pitch so that every macro's pins land on tracks.
# The gaps hold no rows and carry M2 and M4 across the columns, beside M6 over the macros.
set macro_gap 1.5
set ::stack_pitch [expr {ceil(($macro_height + $macro_gap) / 0.048) * 0.048}]
set ::column_height [expr {8 * $::stack_pitch - $macro_gap}]

# Refuse a core too short for the macro columns with a routing strip above them.
if {$core_height < $::column_height + 5.0} {
    error "die_size: core height $core_height um leaves no strip above the $::column_height um macro columns"
}

set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "die_size: die %.3f x %.3f um, core %.3f x %.3f um, about %d taps, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $taps \
    [expr {100.0 * ($cell_area + $taps * $tap_area) / $free_area}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
