// Gather channel

module pzu_gather_channel (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [pzu_pkg::CHANNEL_BANKS-1:0][63:0] rdata,
  input  logic [pzu_pkg::GLANES-1:0][1:0][pzu_pkg::CHANNEL_BANKS-1:0] cand_sel,
  input  logic [pzu_pkg::GLANES-1:0][7:0][3:0] byte_sel,

  output logic [511:0] part_data
);

  localparam int BANKS = pzu_pkg::CHANNEL_BANKS;
  localparam int GLANES = pzu_pkg::GLANES;

  logic [GLANES-1:0][1:0][63:0] candidate_next;
  logic [GLANES-1:0][1:0][63:0] candidate;
  logic [GLANES-1:0][1:0] selected;
  logic [GLANES-1:0][1:0] held;
  logic [GLANES-1:0][1:0] candidate_clock;
  logic [GLANES-1:0][63:0] part_next;
  logic [GLANES-1:0] part_held;
  logic [GLANES-1:0] part_clock;

  for (genvar g = 0; g < GLANES; g++) begin : g_lane
    for (genvar c = 0; c < 2; c++) begin : g_candidate

      // AND-OR the selected bank
      always_comb begin
        candidate_next[g][c] = '0;
        for (int b = 0; b < BANKS; b++) begin
          candidate_next[g][c] = candidate_next[g][c] | (rdata[b] & {64{cand_sel[g][c][b]}});
        end
      end

      assign selected[g][c] = |cand_sel[g][c];

      // Register the candidate (E6)
      // A candidate that held data loads once more while unselected, so that it returns to zero.
      pzu_clock_gate u_gate (
        .clk(clk),
        .enable(selected[g][c] | held[g][c] | rst),
        .test_enable(scan_en),
        .gated_clock(candidate_clock[g][c])
      );

      logic [63:0] value;

      always_ff @(posedge candidate_clock[g][c]) begin
        value <= candidate_next[g][c];
      end

      assign candidate[g][c] = value;
    end

    // Shuffle the lane's bytes
    // A byte always reads one of the eight window bytes from its own position up, so
    // the low three select bits less the byte position pick it.
    always_comb begin
      logic [127:0] window;
      logic [2:0] offset;
      window = {candidate[g][1], candidate[g][0]};
      for (int k = 0; k < 8; k++) begin
        offset = byte_sel[g][k][2:0] - 3'(k);
        part_next[g][8*k +: 8] = window[8*k + 8*offset +: 8];
      end
    end

    // Register the partial beat (E7)
    pzu_clock_gate u_part_gate (
      .clk(clk),
      .enable(held[g][0] | held[g][1] | part_held[g] | rst),
      .test_enable(scan_en),
      .gated_clock(part_clock[g])
    );

    logic [63:0] part;

    always_ff @(posedge part_clock[g]) begin
      part <= part_next[g];
    end

    assign part_data[64*g +: 64] = part;
  end

  // Track registers that hold data
  // The flags are set through reset, so that every register reloads until the selects are clear
  // whatever the reset length.
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '1;
      part_held <= '1;
    end else begin
      held <= selected;
      for (int g = 0; g < GLANES; g++) begin
        part_held[g] <= held[g][0] | held[g][1];
      end
    end
  end

endmodule
