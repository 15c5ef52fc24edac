// Slot bus and written-slot counters

module pzu_slot_stage
  import pzu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic width_valid_a,
  input  logic width_valid_b,
  input  placement_t width_place_a,
  input  placement_t width_place_b,
  input  logic [LANES-1:0][63:0] width_data_a,
  input  logic [LANES-1:0][63:0] width_data_b,

  output logic [LANES-1:0] slot_valid,
  output logic [LANES-1:0][1:0] slot_sel,
  output logic [LANES-1:0][5:0] slot_row,
  output logic [LANES-1:0][7:0] slot_mask,
  output logic [LANES-1:0][63:0] slot_data,

  input  logic [1:0] half_release,
  output logic [1:0][SLOT_COUNT_BITS-1:0] wr_count_a,
  output logic [1:0][SLOT_COUNT_BITS-1:0] wr_count_b
);

  localparam int QUADS = LANES / 4;

  function automatic logic [1:0] lane_sel(input logic [4:0] start, input int lane);
    logic [LANES_LOG2-1:0] span;
    logic [4:0] bank;
    span = LANES_LOG2'(lane) - start[LANES_LOG2-1:0];
    bank = start + 5'(span);
    return 2'(bank >> LANES_LOG2);
  endfunction

  function automatic logic [7:0] zip_mask(input logic [3:0] spread, input int lane);
    logic [7:0] mask;
    mask = '0;
    if (spread[0]) begin
      mask = 8'h55;
    end
    if (spread[1]) begin
      mask = 8'h33;
    end
    if (spread[2]) begin
      mask = 8'h0f;
    end
    if (spread[3]) begin
      mask = (lane % 2 == 0) ? 8'hff : 8'h00;
    end
    return mask;
  endfunction

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][1:0] lane_sel_next;
  logic [LANES-1:0][5:0] lane_row;
  logic [LANES-1:0][7:0] lane_mask;
  logic [LANES-1:0][63:0] lane_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic in_a;
    logic in_b;
    logic [QUADS-1:0][63:0] rotated_a;
    logic [QUADS-1:0][63:0] rotated_b;
    logic [63:0] data_a;
    logic [63:0] data_b;
    logic [7:0] mask_a;
    logic [7:0] mask_b;
    logic lane_clock;
    logic [63:0] held_data;
    logic [7:0] held_mask;
    logic [5:0] held_row;
    logic [1:0] held_sel;

    assign in_a = width_valid_a && width_place_a.lanes[lane];
    assign in_b = width_valid_b && width_place_b.lanes[lane];

    // Rotate each pass onto its lanes
    // Passes start on a multiple of four slots, so each lane picks from one slot per quad.
    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
      assign rotated_a[quad] = width_data_a[(lane - 4*quad + LANES) % LANES];
      assign rotated_b[quad] = width_data_b[(lane - 4*quad + LANES) % LANES];
    end

    if (QUADS > 1) begin : g_rotate
      assign data_a = rotated_a[width_place_a.start[LANES_LOG2-1:2]];
      assign data_b = rotated_b[width_place_b.start[LANES_LOG2-1:2]];
    end else begin : g_straight
      assign data_a = rotated_a[0];
      assign data_b = rotated_b[0];
    end

    // Form the byte masks
    assign mask_a = width_place_a.zip ? zip_mask(width_place_a.spread, lane) : 8'hff;
    assign mask_b = width_place_b.zip ? ~zip_mask(width_place_b.spread, lane) : 8'hff;

    // Merge the two sources
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        if (in_a && (!in_b || mask_a[k])) begin
          lane_data[lane][8*k +: 8] = data_a[8*k +: 8];
        end else begin
          lane_data[lane][8*k +: 8] = data_b[8*k +: 8];
        end
      end
    end

    assign lane_valid[lane] = in_a || in_b;
    assign lane_mask[lane] = (in_a ? mask_a : 8'h00) | (in_b ? mask_b : 8'h00);
    assign lane_sel_next[lane] = in_a ? lane_sel(width_place_a.start, lane) : lane_sel(width_place_b.start, lane);
    assign lane_row[lane] = in_a ? width_place_a.row : width_place_b.row;

    // Register the lane
    pzu_clock_gate u_gate (
      .clk(clk),
      .enable(lane_valid[lane] | rst),
      .test_enable(scan_en),
      .gated_clock(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      held_data <= lane_data[lane];
      held_mask <= lane_mask[lane];
      held_row <= lane_row[lane];
      held_sel <= lane_sel_next[lane];
    end

    assign slot_data[lane] = held_data;
    assign slot_mask[lane] = held_mask;
    assign slot_row[lane] = held_row;
    assign slot_sel[lane] = held_sel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= lane_valid;
    end
  end

  // Track the written slots
  logic written_a;
  logic written_b;
  logic half_a;
  logic half_b;
  logic zip_a;
  logic zip_b;
  logic [SLOT_COUNT_BITS-1:0] end_a;
  logic [SLOT_COUNT_BITS-1:0] end_b;
  logic [1:0][SLOT_COUNT_BITS-1:0] progress_a;
  logic [1:0][SLOT_COUNT_BITS-1:0] progress_b;
  logic [1:0] zip_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_a <= 1'b0;
      written_b <= 1'b0;
    end else begin
      written_a <= width_valid_a;
      written_b <= width_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    half_a <= width_place_a.row[5];
    half_b <= width_place_b.row[5];
    zip_a <= width_place_a.zip;
    zip_b <= width_place_b.zip;
    end_a <= width_place_a.base + (SLOT_COUNT_BITS'(1) << width_place_a.slots_log2);
    end_b <= width_place_b.base + (SLOT_COUNT_BITS'(1) << width_place_b.slots_log2);
  end

  // Count zip slots once both sources have written them
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [SLOT_COUNT_BITS-1:0] next_a;
    logic [SLOT_COUNT_BITS-1:0] next_b;
    logic zip_next;
    logic hit_a;
    logic hit_b;

    assign hit_a = written_a && (half_a == 1'(h));
    assign hit_b = written_b && (half_b == 1'(h));
    assign next_a = hit_a ? end_a : progress_a[h];
    assign next_b = hit_b ? end_b : progress_b[h];
    assign zip_next = hit_a ? zip_a : (hit_b ? zip_b : zip_half[h]);

    always_ff @(posedge clk) begin
      if (rst || half_release[h]) begin
        progress_a[h] <= '0;
        progress_b[h] <= '0;
        zip_half[h] <= 1'b0;
        wr_count_a[h] <= '0;
        wr_count_b[h] <= '0;
      end else begin
        progress_a[h] <= next_a;
        progress_b[h] <= next_b;
        zip_half[h] <= zip_next;
        if (zip_next) begin
          wr_count_a[h] <= (next_a < next_b) ? next_a : next_b;
          wr_count_b[h] <= '0;
        end else begin
          wr_count_a[h] <= next_a;
          wr_count_b[h] <= next_b;
        end
      end
    end
  end

endmodule
