# Pictures of the placed design

set platform $::env(PLATFORM_DIR)
set out [file normalize $::env(PLACE_DIR)]

# views and placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $out/pzu.def

# Draw cells, macros and pins without the supply grid, then the density and estimated congestion maps.
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1000.0}]
set no_grid {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
save_image -resolution $resolution {*}$no_grid $out/layout.png
save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} $out/density.png
save_image -resolution $resolution -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/congestion.png
