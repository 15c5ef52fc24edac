// Unknowns after reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD = 0.741;
  localparam int RESET_EDGES = 8;
  localparam int LAST_EDGE = 300;

  // Both pins are low from time 0, so edge 1 samples them low. Each synchronizer asserts its domain reset at its
  // second edge and the domain's registers clear at the third: clk edge 3 for the core, and axi_clk edge 3, which
  // is clk edge 5, for the AXI side.
  localparam int CHECK_FROM_EDGE = 5;

  `include "pzu_signals.svh"

  pzu dut (.*);

  // Run axi_clk at half the rate, rising with every other clk edge from the first
  int edge_count = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      edge_count++;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // List the control outputs that hold an X or Z bit
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(op_ready)) names = {names, " op_ready"};
    if ($isunknown(srca_ready)) names = {names, " srca_ready"};
    if ($isunknown(srcb_ready)) names = {names, " srcb_ready"};
    if ($isunknown(dst_valid)) names = {names, " dst_valid"};
    if ($isunknown(axi_awready)) names = {names, " axi_awready"};
    if ($isunknown(axi_wready)) names = {names, " axi_wready"};
    if ($isunknown(axi_arready)) names = {names, " axi_arready"};
    if ($isunknown(axi_bvalid)) names = {names, " axi_bvalid"};
    if ($isunknown(axi_rvalid)) names = {names, " axi_rvalid"};
    if ($isunknown(dst_idx)) names = {names, " dst_idx"};
    if ($isunknown(dst_be)) names = {names, " dst_be"};
    if ($isunknown(axi_bresp)) names = {names, " axi_bresp"};
    if ($isunknown(axi_rresp)) names = {names, " axi_rresp"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  // Check the control outputs a quarter period after each falling edge, once the resets have acted
  int errors = 0;
  int first_known_edge = -1;

  always @(negedge clk) begin
    string names;
    #(PERIOD / 4);
    names = unknown_outputs();
    if (names == "" && first_known_edge < 0) begin
      first_known_edge = edge_count;
    end
    if (names != "" && edge_count >= CHECK_FROM_EDGE) begin
      errors++;
      if (errors <= 20) begin
        $display("xcheck: unknown after edge %0d:%s", edge_count, names);
      end
    end
  end

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  // Operation and source beats
  int beats_seen = 0;

  task automatic run_operation();
    // Offer one NARROW of 32 elements a source, 16 to 8 bits, so each source sends one beat
    op_kind = 3'd0;
    op_sew_src = 2'd1;
    op_sew_dst = 2'd0;
    op_grp_a = 4'd1;
    op_grp_b = 4'd1;
    op_grp_d = 4'd1;
    op_vs_a = 5'd0;
    op_vs_b = 5'd1;
    op_vd = 5'd4;
    op_cnt_a = 13'd32;
    op_cnt_b = 13'd32;
    op_valid = 1'b1;
    do @(posedge clk); while (!op_ready);
    @(negedge clk);
    op_valid = 1'b0;
    $display("xcheck: operation accepted at edge %0d", edge_count);

    // Send both source beats
    for (int word = 0; word < 16; word++) begin
      srca_data[32 * word +: 32] = $urandom;
      srcb_data[32 * word +: 32] = $urandom;
    end
    srca_valid = 1'b1;
    srcb_valid = 1'b1;
    dst_ready = 1'b1;
    fork
      begin
        do @(posedge clk); while (!srca_ready);
        @(negedge clk);
        srca_valid = 1'b0;
      end
      begin
        do @(posedge clk); while (!srcb_ready);
        @(negedge clk);
        srcb_valid = 1'b0;
      end
    join
    $display("xcheck: source beats taken by edge %0d", edge_count);
  endtask

  always @(posedge clk) begin
    if (dst_valid === 1'b1 && dst_ready === 1'b1) begin
      beats_seen++;
      $display("xcheck: destination beat %h with dst_idx %h at edge %0d", dst_be, dst_idx, edge_count);
    end
  end

  // Read one register over AXI
  task automatic axi_read(logic [11:0] address);
    @(negedge axi_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do @(posedge axi_clk); while (!axi_arready);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    do @(posedge axi_clk); while (!axi_rvalid);
    @(negedge axi_clk);
    axi_rready = 1'b0;
    $display("xcheck: AXI read of %h gave %h, rresp %b, at edge %0d", address, axi_rdata, axi_rresp, edge_count);
  endtask

  initial begin
    $display("xcheck: resets low from time 0, checking from clk edge %0d to %0d", CHECK_FROM_EDGE, LAST_EDGE);

    // Release both resets together
    wait_edges(RESET_EDGES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    if (first_known_edge < 0) begin
      $display("xcheck: resets released after edge %0d, outputs still unknown:%s", edge_count, unknown_outputs());
    end else begin
      $display("xcheck: resets released after edge %0d, outputs all known from edge %0d", edge_count,
               first_known_edge);
    end

    // Idle, then one register read and one operation
    wait_edges(100);
    $display("xcheck: idle through edge %0d, %0d unknowns", edge_count, errors);
    axi_read(12'h000);
    run_operation();
    wait_edges(LAST_EDGE - edge_count);

    if (beats_seen != 1) begin
      $error("xcheck: %0d destination beats, expected 1", beats_seen);
    end
    if (errors != 0) begin
      $fatal(1, "XCHECK FAIL: %0d checks found an unknown control output", errors);
    end
    $display("XCHECK PASS: no unknown control output from edge %0d to %0d", CHECK_FROM_EDGE, edge_count);
    $finish;
  end

endmodule
