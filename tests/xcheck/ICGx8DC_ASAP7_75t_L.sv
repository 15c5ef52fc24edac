// Strong clock gate model

module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // Pass the high phase
  assign GCLK = CLK & enable_latch;

endmodule
