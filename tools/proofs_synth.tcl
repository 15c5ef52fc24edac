# Synthesis of gather control for its property proofs

lassign $argv top netlist
set files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set_thread_count 4

# libraries at the slow corner, LVT
foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*] 0]
}

# Keep every register as written and in its own polarity, so that the two netlists of a proof pair up by name
# and no register that the reset leaves unset is taken for a constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $files
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize
report_results
write_netlist -flat $netlist
