// Element width stage

module pzu_width_stage
  import pzu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic head_valid_a,
  input  logic head_valid_b,
  input  logic [511:0] head_data_a,
  input  logic [511:0] head_data_b,
  input  pass_t pass_a,
  input  pass_t pass_b,
  input  logic pass_go_a,
  input  logic pass_go_b,

  output logic width_valid_a,
  output logic width_valid_b,
  output placement_t width_place_a,
  output placement_t width_place_b,
  output logic [LANES-1:0][63:0] width_data_a,
  output logic [LANES-1:0][63:0] width_data_b
);

  localparam int PASS_BITS = 64 * LANES;
  localparam int WHOLE_WINDOWS = 1024 / PASS_BITS;
  localparam int HALF_WINDOWS = 2 * WHOLE_WINDOWS;
  localparam int HALF_BITS = PASS_BITS / 2;

  logic [1:0] head_valid;
  logic [1:0][511:0] head_data;
  pass_t [1:0] pass;
  logic [1:0][PASS_BITS-1:0] shaped;
  logic [1:0][PASS_BITS-1:0] shaped_q;

  assign head_valid = {head_valid_b, head_valid_a};
  assign head_data = {head_data_b, head_data_a};
  assign pass = {pass_b, pass_a};

  for (genvar source = 0; source < 2; source++) begin : g_source
    logic [7:0][255:0] picked;
    logic [511:0] kept;
    logic [6:0][1023:0] widened;
    logic [1023:0] converted;
    logic [HALF_WINDOWS-1:0][HALF_BITS-1:0] half;
    logic [HALF_BITS-1:0] zip_half;
    logic [3:0][PASS_BITS-1:0] spread;
    logic data_clock;
    logic [PASS_BITS-1:0] held;

    // Pick one parity of the elements
    for (genvar width = 0; width < 4; width++) begin : g_pick_width
      for (genvar parity = 0; parity < 2; parity++) begin : g_pick_parity
        for (genvar k = 0; k < (32 >> width); k++) begin : g_element
          assign picked[2*width+parity][k*(8<<width) +: (8<<width)] =
            head_data[source][(2*k+parity)*(8<<width) +: (8<<width)];
        end
      end
    end

    always_comb begin
      kept = (pass[source].pick == '0) ? head_data[source] : '0;
      for (int i = 0; i < 8; i++) begin
        kept[255:0] = kept[255:0] | (picked[i] & {256{pass[source].pick[i]}});
      end
    end

    // Truncate to half width
    for (genvar width = 1; width < 4; width++) begin : g_narrow
      for (genvar e = 0; e < (64 >> width); e++) begin : g_element
        assign widened[width-1][e*(4<<width) +: (4<<width)] = kept[e*(8<<width) +: (4<<width)];
      end
      assign widened[width-1][1023:256] = '0;
    end

    // Pass equal widths
    assign widened[3] = {512'd0, kept};

    // Extend to double width
    for (genvar width = 0; width < 3; width++) begin : g_widen
      for (genvar e = 0; e < (64 >> width); e++) begin : g_element
        assign widened[4+width][e*(16<<width) +: (16<<width)] = {
          {(8<<width){pass[source].sign & kept[e*(8<<width) + (8<<width) - 1]}},
          kept[e*(8<<width) +: (8<<width)]
        };
      end
    end

    always_comb begin
      converted = '0;
      for (int i = 0; i < 7; i++) begin
        converted = converted | (widened[i] & {1024{pass[source].convert[i]}});
      end
    end

    // Choose the pass window for a zip
    for (genvar w = 0; w < HALF_WINDOWS; w++) begin : g_half
      assign half[w] = converted[w*HALF_BITS +: HALF_BITS];
    end

    always_comb begin
      zip_half = '0;
      for (int w = 0; w < HALF_WINDOWS; w++) begin
        zip_half = zip_half | (half[w] & {HALF_BITS{pass[source].window == 2'(w)}});
      end
    end

    // Repeat each element for both zip positions
    // The other source's bytes are masked off at the bank, so the copy costs no select.
    for (genvar width = 0; width < 4; width++) begin : g_spread
      for (genvar k = 0; k < HALF_BITS / (8 << width); k++) begin : g_element
        assign spread[width][2*k*(8<<width) +: (8<<width)] = zip_half[k*(8<<width) +: (8<<width)];
        assign spread[width][(2*k+1)*(8<<width) +: (8<<width)] = zip_half[k*(8<<width) +: (8<<width)];
      end
    end

    // Select the pass
    always_comb begin
      shaped[source] = '0;
      for (int w = 0; w < WHOLE_WINDOWS; w++) begin
        if (!pass[source].place.zip && (pass[source].window == 2'(w))) begin
          shaped[source] = converted[w*PASS_BITS +: PASS_BITS];
        end
      end
      for (int width = 0; width < 4; width++) begin
        shaped[source] = shaped[source] | (spread[width] & {PASS_BITS{pass[source].place.spread[width]}});
      end
    end

    // Register the pass while the landing buffer holds a beat
    pzu_clock_gate u_gate (
      .clk(clk),
      .enable(head_valid[source] | rst),
      .test_enable(scan_en),
      .gated_clock(data_clock)
    );

    always_ff @(posedge data_clock) begin
      held <= shaped[source];
    end

    assign shaped_q[source] = held;
  end

  // Keep the pass description beside the data
  always_ff @(posedge clk) begin
    if (rst) begin
      width_valid_a <= 1'b0;
      width_valid_b <= 1'b0;
    end else begin
      width_valid_a <= pass_go_a;
      width_valid_b <= pass_go_b;
    end
  end

  always_ff @(posedge clk) begin
    width_place_a <= pass_a.place;
    width_place_b <= pass_b.place;
  end

  assign width_data_a = shaped_q[0];
  assign width_data_b = shaped_q[1];

endmodule
