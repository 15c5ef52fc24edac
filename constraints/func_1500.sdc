# Hornet-PZU functional mode, 1,500 MHz speed grade

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 666 [get_ports clk]

# AXI clock, 2:1 from clk outside the block with coinciding rising edges, timed with clk
create_clock -name axi_clk -period 1332 [get_ports axi_clk]

# margins
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The staging macros have only a typical view, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets against the mean clock arrival at the port registers
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# decoded operations
set op_in [get_ports {op_valid op_kind[*] op_signed op_sew_src[*] op_sew_dst[*] op_grp_a[*] op_grp_b[*]
    op_grp_d[*] op_vs_a[*] op_vs_b[*] op_vd[*] op_cnt_a[*] op_cnt_b[*] op_shamt[*]}]
set_input_delay {*}$core_edge -max 260 $op_in
set_input_delay {*}$core_edge -min 0 $op_in
set_output_delay {*}$core_edge -max 260 [get_ports op_ready]
set_output_delay {*}$core_edge -min 0 [get_ports op_ready]

# source beats
set source_in [get_ports {srca_valid srca_data[*] srcb_valid srcb_data[*]}]
set source_out [get_ports {srca_ready srcb_ready}]
set_input_delay {*}$core_edge -max 370 $source_in
set_input_delay {*}$core_edge -min 0 $source_in
set_output_delay {*}$core_edge -max 370 $source_out
set_output_delay {*}$core_edge -min 0 $source_out

# destination beats
set dest_out [get_ports {dst_valid dst_data[*] dst_be[*] dst_idx[*]}]
set_input_delay {*}$core_edge -max 330 [get_ports dst_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dst_ready]
set_output_delay {*}$core_edge -max 330 $dest_out
set_output_delay {*}$core_edge -min 0 $dest_out

# AXI4-Lite
set axi_in [get_ports {axi_awvalid axi_wvalid axi_bready axi_arvalid axi_rready axi_awaddr[*] axi_araddr[*]
    axi_wdata[*] axi_wstrb[*]}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid axi_bresp[*] axi_rresp[*]
    axi_rdata[*]}]
set_input_delay {*}$axi_edge -max 590 $axi_in
set_input_delay {*}$axi_edge -min 0 $axi_in
set_output_delay {*}$axi_edge -max 590 $axi_out
set_output_delay {*}$axi_edge -min 0 $axi_out

# scan ports, chain 15 on the AXI clock
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 260 $scan_core_in
set_input_delay {*}$core_edge -min 0 $scan_core_in
set_output_delay {*}$core_edge -max 260 $scan_core_out
set_output_delay {*}$core_edge -min 0 $scan_core_out
set_input_delay {*}$axi_edge -max 260 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_edge -max 260 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[15]}]

# resets, each on the clock of its synchronizer
set resets [get_ports {rst_n axi_rst_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]

# The resets are asynchronous at the pins and go only to two-flop synchronizers, so their paths keep a one-cycle
# bound to the first stage in place of a clocked budget.
set_max_delay 666 -ignore_clock_latency -from $resets

# The first synchronizer stage may go metastable by design, so no hold check applies from the reset pins.
set_false_path -hold -from $resets
