// Gather control with read rows seen through their enables

module pzu_gather_ctrl_reads (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic gop_valid,
  output logic gop_ready,
  input  pzu_pkg::gather_op_t gop,

  input  logic [1:0][9:0] wr_count_a,
  input  logic [1:0][9:0] wr_count_b,
  output logic [1:0] half_release,

  output logic [pzu_pkg::BANKS-1:0] rd_en,
  output logic [pzu_pkg::BANKS-1:0][5:0] rd_row_read,
  output logic [pzu_pkg::GLANES:0][4:0] cand_bank,
  output logic [pzu_pkg::GLANES:0] cand_valid,
  output logic [pzu_pkg::GLANES-1:0][3:0] byte_code,

  output logic beat_valid,
  output logic [63:0] beat_be,
  output logic [7:0] beat_idx,
  input  logic credit_return
);

  logic [pzu_pkg::BANKS-1:0][5:0] rd_row;

  pzu_gather_ctrl u_gather_ctrl (
    .*,
    .rd_row(rd_row)
  );

  // Show each row only while its bank reads
  for (genvar b = 0; b < pzu_pkg::BANKS; b++) begin : g_bank
    assign rd_row_read[b] = rd_en[b] ? rd_row[b] : 6'd0;
  end

endmodule
