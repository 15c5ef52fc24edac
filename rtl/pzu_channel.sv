// Bank channel

module pzu_channel #(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [pzu_pkg::LANES-1:0] slot_valid,
  input  logic [pzu_pkg::LANES-1:0][1:0] slot_sel,
  input  logic [pzu_pkg::LANES-1:0][5:0] slot_row,
  input  logic [pzu_pkg::LANES-1:0][7:0] slot_mask,
  input  logic [pzu_pkg::LANES-1:0][63:0] slot_data,

  input  logic [pzu_pkg::CHANNEL_BANKS-1:0] rd_en,
  input  logic [pzu_pkg::CHANNEL_BANKS-1:0][5:0] rd_row,
  input  logic [pzu_pkg::GLANES:0][4:0] cand_bank,
  input  logic [pzu_pkg::GLANES:0] cand_valid,
  input  logic [pzu_pkg::GLANES-1:0][3:0] byte_code,

  input  logic [511:0] part_chain,
  output logic [511:0] part_data
);

  localparam int BANKS = pzu_pkg::CHANNEL_BANKS;
  localparam int GLANES = pzu_pkg::GLANES;
  localparam int CANDIDATES = GLANES + 1;

  logic [BANKS-1:0] bank_wen;
  logic [BANKS-1:0][5:0] bank_waddr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][7:0] bank_wmask;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [CANDIDATES-1:0][BANKS-1:0] channel_sel;
  logic [511:0] part_own;

  // Write registers beside the banks
  pzu_bank_write #(
    .CHANNEL(CHANNEL)
  ) u_bank_write (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_sel(slot_sel),
    .slot_row(slot_row),
    .slot_mask(slot_mask),
    .slot_data(slot_data),
    .wen(bank_wen),
    .waddr(bank_waddr),
    .wdata(bank_wdata),
    .wmask_byte(bank_wmask)
  );

  // Staging buffer banks
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    pzu_sram_bank u_bank (
      .clk(clk),
      .wen(bank_wen[i]),
      .waddr(bank_waddr[i]),
      .wdata(bank_wdata[i]),
      .wmask_byte(bank_wmask[i]),
      .ren(rd_en[i]),
      .raddr(rd_row[i]),
      .rdata(bank_rdata[i])
    );
  end

  // Decode the candidate banks of this channel
  // The decode settles while the macros read, so it adds no time to the candidate path.
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_select
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign channel_sel[k][b] = cand_valid[k] && (cand_bank[k] == 5'(BANKS * CHANNEL + b));
    end
  end

  pzu_gather_channel u_gather (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rdata(bank_rdata),
    .cand_sel(channel_sel),
    .byte_code(byte_code),
    .part_data(part_own)
  );

  // Merge the other channel's partial beat
  // Only channel 0 merges and channel 1 ignores its chain input, which keeps the OR beside
  // channel 0's registers and leaves one beat bus toward the output buffer.
  if (CHANNEL == 0) begin : g_merge
    assign part_data = part_own | part_chain;
  end else begin : g_last
    assign part_data = part_own;
  end

endmodule
