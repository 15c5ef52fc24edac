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
  input  logic [pzu_pkg::GLANES-1:0][1:0][pzu_pkg::BANKS-1:0] cand_sel,
  input  logic [pzu_pkg::GLANES-1:0][7:0][3:0] byte_sel,

  output logic [511:0] part_data
);

  localparam int BANKS = pzu_pkg::CHANNEL_BANKS;
  localparam int GLANES = pzu_pkg::GLANES;

  logic [BANKS-1:0] bank_wen;
  logic [BANKS-1:0][5:0] bank_waddr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][7:0] bank_wmask;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [GLANES-1:0][1:0][BANKS-1:0] channel_sel;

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

  // Take this channel's candidate selects
  for (genvar g = 0; g < GLANES; g++) begin : g_select
    assign channel_sel[g][0] = cand_sel[g][0][BANKS*CHANNEL +: BANKS];
    assign channel_sel[g][1] = cand_sel[g][1][BANKS*CHANNEL +: BANKS];
  end

  pzu_gather_channel u_gather (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rdata(bank_rdata),
    .cand_sel(channel_sel),
    .byte_sel(byte_sel),
    .part_data(part_data)
  );

endmodule
