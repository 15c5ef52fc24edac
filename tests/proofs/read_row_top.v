// Gather control under proof

module pzu_gather_ctrl_proof (
  input clk,
  input rst,
  input gop_valid,
  input [44:0] gop,
  input [19:0] wr_count_a,
  input [19:0] wr_count_b,
  input credit_return
);

  reg [1:0] cycles = 2'd0;
  reg clk_before = 1'b0;

  pzu_gather_ctrl u_gather_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .gop_valid(gop_valid),
    .gop_ready(),
    .gop(gop),
    .wr_count_a(wr_count_a),
    .wr_count_b(wr_count_b),
    .half_release(),
    .rd_en(),
    .rd_row(),
    .cand_bank(),
    .cand_valid(),
    .byte_code(),
    .beat_valid(),
    .beat_be(),
    .beat_idx(),
    .credit_return(credit_return)
  );

  // Hold the reset for the first two edges, then leave it free
  always @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  always @(*) begin
    if (cycles < 2'd2) begin
      assume (rst);
    end
  end

  // Toggle the clock at every step, so that each clock gate's latch opens between edges
  always @($global_clock) begin
    clk_before <= clk;
  end

  always @(*) begin
    assume (clk != clk_before);
  end

endmodule
