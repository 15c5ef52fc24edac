// Reset synchronizer

module pzu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic first_stage;

  // Sample the pin twice
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_in;
    rst <= first_stage;
  end

endmodule
