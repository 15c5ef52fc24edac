// Output buffer

module pzu_egress (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [511:0] part_data,
  input  logic beat_valid,
  input  logic [63:0] beat_be,
  input  logic [7:0] beat_idx,

  output logic dst_valid,
  input  logic dst_ready,
  output logic [511:0] dst_data,
  output logic [63:0] dst_be,
  output logic [7:0] dst_idx,

  output logic credit_return
);

  localparam int STORE_ENTRIES = pzu_pkg::OUT_ENTRIES - 1;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0] be;
    logic [7:0] idx;
  } beat_t;

  beat_t incoming;
  beat_t store [STORE_ENTRIES];
  logic [STORE_ENTRIES-1:0] store_clock;
  logic [2:0] store_count;
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic head_valid;
  logic head_clock;
  logic advance;
  logic take_store;
  logic keep_incoming;

  // Take the merged beat from the channels
  assign incoming.data = part_data;
  assign incoming.be = beat_be;
  assign incoming.idx = beat_idx;

  // Drive the port from the head
  assign dst_valid = head_valid & ~rst;
  assign credit_return = dst_valid & dst_ready;

  // dst_ready frees the head in the same cycle; everything it steers is a load enable or a pointer.
  assign advance = ~head_valid | dst_ready;
  assign take_store = store_count != 3'd0;
  assign keep_incoming = beat_valid & (take_store | ~advance);

  // Write every arriving beat into the next free entry
  // The entry counts only when the beat does not go straight to the head.
  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : g_store
    pzu_clock_gate u_gate (
      .clk(clk),
      .enable((beat_valid & (write_slot == 3'(i))) | rst),
      .test_enable(scan_en),
      .gated_clock(store_clock[i])
    );

    beat_t entry;

    always_ff @(posedge store_clock[i]) begin
      entry <= incoming;
    end

    assign store[i] = entry;
  end

  // Load the head, oldest beat first
  pzu_clock_gate u_head_gate (
    .clk(clk),
    .enable(advance | rst),
    .test_enable(scan_en),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (take_store) begin
      {dst_data, dst_be, dst_idx} <= store[read_slot];
    end else begin
      {dst_data, dst_be, dst_idx} <= incoming;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      store_count <= 3'd0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
    end else begin
      if (advance) begin
        head_valid <= take_store | beat_valid;
      end
      if (keep_incoming) begin
        write_slot <= (write_slot == 3'(STORE_ENTRIES - 1)) ? 3'd0 : write_slot + 3'd1;
      end
      if (advance & take_store) begin
        read_slot <= (read_slot == 3'(STORE_ENTRIES - 1)) ? 3'd0 : read_slot + 3'd1;
      end
      store_count <= store_count + {2'd0, keep_incoming} - {2'd0, advance & take_store};
    end
  end

endmodule
