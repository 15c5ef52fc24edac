# Pictures of the routed design

set out [file normalize $::env(IMAGE_DIR)]

# views and routed design
source [file join [file dirname [info script]] image_views.tcl]
read_def $::env(IMAGE_DEF)

# Draw the routed layout with its supply grid, then a small one for the front page with cells, macros and the clock
# nets alone.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 2000.0}] $out/routed.png
save_image -resolution [expr {$height / 500.0}] -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} $out/routed_small.png
