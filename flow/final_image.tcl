# Pictures of the routed design

set platform $::env(PLATFORM_DIR)
set out [file normalize $::env(IMAGE_DIR)]

# views and routed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

# Draw the routed layout with its supply grid, then a small one for the front page with cells, macros and the clock
# nets alone.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 2000.0}] $out/routed.png
save_image -resolution [expr {$height / 500.0}] -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} $out/routed_small.png
