// Staging buffer bank

module pzu_sram_bank (
  input  logic clk,
  input  logic wen,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic [7:0] wmask_byte,
  input  logic ren,
  input  logic [5:0] raddr,
  output logic [63:0] rdata
);

  logic [63:0] wmask;

  // Spread the byte mask over its bits
  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign wmask[8*i +: 8] = {8{wmask_byte[i]}};
  end

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .rclk(clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
