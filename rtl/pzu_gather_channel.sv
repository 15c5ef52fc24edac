// Gather channel

module pzu_gather_channel (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [pzu_pkg::CHANNEL_BANKS-1:0][63:0] rdata,
  input  logic [pzu_pkg::GLANES:0][pzu_pkg::CHANNEL_BANKS-1:0] cand_sel,
  input  logic [pzu_pkg::GLANES-1:0][3:0] byte_code,

  output logic [511:0] part_data
);

  localparam int BANKS = pzu_pkg::CHANNEL_BANKS;
  localparam int GLANES = pzu_pkg::GLANES;
  localparam int CANDIDATES = GLANES + 1;

  logic [CANDIDATES-1:0][63:0] candidate_next;
  logic [CANDIDATES-1:0][63:0] candidate;
  logic [CANDIDATES-1:0] selected;
  logic [CANDIDATES-1:0] held;
  logic [CANDIDATES-1:0] candidate_clock;
  logic [GLANES-1:0][63:0] part_next;
  logic [GLANES-1:0] part_held;
  logic [GLANES-1:0] part_clock;

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate

    // AND-OR the selected bank
    always_comb begin
      candidate_next[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        candidate_next[k] = candidate_next[k] | (rdata[b] & {64{cand_sel[k][b]}});
      end
    end

    assign selected[k] = |cand_sel[k];

    // Register the candidate (E6)
    // A candidate that held data loads once more while unselected, so that it returns to zero.
    pzu_clock_gate u_gate (
      .clk(clk),
      .enable(selected[k] | held[k] | rst),
      .test_enable(scan_en),
      .gated_clock(candidate_clock[k])
    );

    logic [63:0] value;

    always_ff @(posedge candidate_clock[k]) begin
      value <= candidate_next[k];
    end

    assign candidate[k] = value;
  end

  for (genvar g = 0; g < GLANES; g++) begin : g_lane

    // Shuffle the lane's bytes out of candidates g and g+1
    // A junction lane keeps its first candidate below byte m and above it reads the window
    // shifted by 8 - m, the same multiplexer setting that a B' lane uses.
    always_comb begin
      logic [127:0] window;
      logic junction;
      logic [2:0] shift;
      logic [2:0] offset;
      window = {candidate[g + 1], candidate[g]};
      junction = byte_code[g][3];
      shift = byte_code[g][2:0];
      for (int k = 0; k < 8; k++) begin
        if (!junction) begin
          offset = shift;
        end else if (3'(k) < shift) begin
          offset = 3'd0;
        end else begin
          offset = 3'd0 - shift;
        end
        part_next[g][8*k +: 8] = window[8*k + 8*offset +: 8];
      end
    end

    // Register the partial beat (E7)
    pzu_clock_gate u_part_gate (
      .clk(clk),
      .enable(held[g] | held[g + 1] | part_held[g] | rst),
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
        part_held[g] <= held[g] | held[g + 1];
      end
    end
  end

endmodule
