// Bank write registers of one channel

module pzu_bank_write
  import pzu_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [LANES-1:0] slot_valid,
  input  logic [LANES-1:0][1:0] slot_sel,
  input  logic [LANES-1:0][5:0] slot_row,
  input  logic [LANES-1:0][7:0] slot_mask,
  input  logic [LANES-1:0][63:0] slot_data,

  output logic [CHANNEL_BANKS-1:0] wen,
  output logic [CHANNEL_BANKS-1:0][5:0] waddr,
  output logic [CHANNEL_BANKS-1:0][63:0] wdata,
  output logic [CHANNEL_BANKS-1:0][7:0] wmask_byte
);

  for (genvar i = 0; i < CHANNEL_BANKS; i++) begin : g_bank
    localparam int BANK = CHANNEL * CHANNEL_BANKS + i;
    localparam int LANE = BANK % LANES;
    localparam logic [1:0] SEL = 2'(BANK / LANES);

    logic hit;
    logic bank_clock;
    logic enable_q;
    logic [5:0] row_q;
    logic [63:0] data_q;
    logic [7:0] mask_q;

    // Claim the lane when it addresses this bank
    assign hit = slot_valid[LANE] && (slot_sel[LANE] == SEL);

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= hit;
      end
    end

    pzu_clock_gate u_gate (
      .clk(clk),
      .enable(hit | rst),
      .test_enable(scan_en),
      .gated_clock(bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      row_q <= slot_row[LANE];
      data_q <= slot_data[LANE];
      mask_q <= slot_mask[LANE];
    end

    assign wen[i] = enable_q;
    assign waddr[i] = row_q;
    assign wdata[i] = data_q;
    assign wmask_byte[i] = mask_q;
  end

endmodule
