// Strong clock gate model

module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Same function as the weak gate, whose model the bench keeps
  ICGx1_ASAP7_75t_L u_model (
    .CLK(CLK),
    .ENA(ENA),
    .SE(SE),
    .GCLK(GCLK)
  );

endmodule
