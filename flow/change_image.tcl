# Picture of a metal-only change

# views and changed design
source [file join [file dirname [info script]] image_views.tcl]
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Select the change's nets and the cells on them, and frame them with a margin
set nets {}
foreach net [$block getNets] {
    if {[string match $::env(IMAGE_NET_PATTERN) [$net getName]]} {
        lappend nets [$net getName]
    }
}
if {[llength $nets] == 0} {
    error "change_image: no net matches $::env(IMAGE_NET_PATTERN)"
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "change_image: no net $name"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [ord::microns_to_dbu 5]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]] {ord::dbu_to_microns $value}]

# Draw the changed nets alone over the cells: the picture's copy of the design drops every other net's wires
foreach net [$block getNets] {
    if {[string match $::env(IMAGE_NET_PATTERN) [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
save_image -area $area -resolution 0.05 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(IMAGE_FILE)
puts "change_image: [llength $nets] nets in an area of [lmap value $area {format %.1f $value}] um"
