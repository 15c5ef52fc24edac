# Synthesis of pzu with gatesyn

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# libraries at the slow corner, LVT and SLVT, macro last
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Bar the revision's unused cells, flops without a scan twin among them, so that every register can take SDFH or
# SDFL after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# register handling
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the bank channels as modules, so that their cells carry the channel's name for the floorplan.
set_keep_hierarchy pzu_channel

# design
read_rtl -top pzu $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Hold every instantiated clock gate, also one that the logic keeps open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize
report_results
report_results > $out/results.rpt
report_design_area > $out/area.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
write_netlist -flat -paths $out/pzu.v
