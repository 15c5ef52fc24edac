# Views for the pictures

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
