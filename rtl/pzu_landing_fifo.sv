// Source landing buffer

module pzu_landing_fifo
  import pzu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [511:0] in_data,

  input  logic owe_valid,
  input  logic [BEAT_COUNT_BITS:0] owe_beats,

  input  logic pop,
  output logic head_valid,
  output logic [511:0] head_data
);

  localparam int OWED_BITS = BEAT_COUNT_BITS + 3;
  localparam int SELECT_COPIES = 8;

  logic ready_q;
  logic transfer;
  logic transfer_q;
  logic write_sel;
  logic [SELECT_COPIES-1:0] read_sel;
  logic [1:0] count;
  logic [OWED_BITS-1:0] owed;
  logic adding;
  logic [1:0] count_hold;
  logic [1:0] count_take;
  logic ready_hold;
  logic ready_take;
  logic [1:0] entry_clock;
  logic [1:0][511:0] entry;

  assign in_ready = ready_q & ~rst;
  assign transfer = in_valid & in_ready;

  // Precompute both outcomes of the port transfer
  // The source valid arrives late in the cycle, so it only picks between two finished results. The owed count
  // takes each transfer one cycle late for the same reason.
  assign adding = owe_valid && (owe_beats != '0);
  assign count_hold = count - {1'b0, pop};
  assign count_take = count + 2'd1 - {1'b0, pop};
  assign ready_hold = (adding || (owed > OWED_BITS'(transfer_q))) && (count_hold != 2'd2);
  assign ready_take = (adding || (owed > OWED_BITS'(transfer_q) + OWED_BITS'(1))) && (count_take != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      transfer_q <= 1'b0;
      owed <= '0;
      count <= 2'd0;
      write_sel <= 1'b0;
      read_sel <= '0;
    end else begin
      ready_q <= transfer ? ready_take : ready_hold;
      transfer_q <= transfer;
      owed <= owed + (owe_valid ? OWED_BITS'(owe_beats) : '0) - OWED_BITS'(transfer_q);
      count <= transfer ? count_take : count_hold;
      write_sel <= write_sel ^ transfer;
      read_sel <= read_sel ^ {SELECT_COPIES{pop}};
    end
  end

  // Load the free entry whenever ready is up
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [511:0] held;

    pzu_clock_gate u_gate (
      .clk(clk),
      .enable((ready_q && (write_sel == 1'(i))) || rst),
      .test_enable(scan_en),
      .gated_clock(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      held <= in_data;
    end

    assign entry[i] = held;
  end

  assign head_valid = count != 2'd0;

  // Select the head slot by slot
  // Each slot has its own copy of the read select, because one register cannot drive 512 multiplexers in time.
  for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_head
    assign head_data[k*64 +: 64] = entry[read_sel[k]][k*64 +: 64];
  end

endmodule
