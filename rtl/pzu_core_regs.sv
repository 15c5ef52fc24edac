// Core-domain registers

module pzu_core_regs (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic axi_phase,
  input  logic core_write,
  input  logic [2:0] write_index,
  input  logic [7:0] write_data,
  input  logic write_strobe,
  input  logic [2:0] read_index,
  output logic [31:0] read_data,

  input  logic ev_illegal,
  input  logic ev_disabled,
  input  logic [17:0] ev_fault,
  input  logic stall_half,
  input  logic srca_valid,
  input  logic srca_ready,
  input  logic srcb_valid,
  input  logic srcb_ready,
  input  logic dst_valid,
  input  logic dst_ready
);

  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_FAULT = 3'd3;
  localparam int COUNTERS = 4;

  logic phase_seen;
  logic write_edge;
  logic [1:0] status_clear;
  logic [1:0] status;
  logic fault_load;
  logic fault_clock;
  logic fault_valid;
  logic [16:0] fault_record;
  logic [COUNTERS-1:0] stall;
  logic [COUNTERS-1:0] stall_seen;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_clock;
  logic [COUNTERS-1:0][31:0] counter_value;

  // Sample the AXI phase
  // This flop has no reset, so the first clk edge of an AXI cycle is known even right after a core reset.
  always_ff @(posedge clk) begin
    phase_seen <= axi_phase;
  end

  // Act on the first clk edge of the request
  assign write_edge = core_write & (axi_phase ^ phase_seen);

  // Update STATUS with set over clear
  assign status_clear = (write_edge & write_strobe & (write_index == INDEX_STATUS)) ? write_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~status_clear) | {ev_disabled, ev_illegal};
    end
  end

  // Record the last fault
  // Bit 17 of ev_fault carries no field, so it is not stored.
  assign fault_load = ev_illegal | ev_disabled;

  pzu_clock_gate u_fault_gate (
    .clk(clk),
    .enable(fault_load | rst),
    .test_enable(scan_en),
    .gated_clock(fault_clock)
  );

  always_ff @(posedge fault_clock) begin
    if (rst) begin
      fault_valid <= 1'b0;
      fault_record <= 17'd0;
    end else begin
      fault_valid <= 1'b1;
      fault_record <= ev_fault[16:0];
    end
  end

  // Count stall cycles
  assign stall[0] = srca_valid & ~srca_ready;
  assign stall[1] = srcb_valid & ~srcb_ready;
  assign stall[2] = dst_valid & ~dst_ready;
  assign stall[3] = stall_half;

  // The valid and ready ports land here first, so every counter runs one edge behind its stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_seen <= '0;
    end else begin
      stall_seen <= stall;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] count;

    assign counter_clear[i] = write_edge & (write_index == 3'(4 + i));

    pzu_clock_gate u_gate (
      .clk(clk),
      .enable(stall_seen[i] | counter_clear[i] | rst),
      .test_enable(scan_en),
      .gated_clock(counter_clock[i])
    );

    always_ff @(posedge counter_clock[i]) begin
      if (rst) begin
        count <= 32'd0;
      end else if (counter_clear[i]) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[i] = count;
  end

  // Select the read view
  // Indexes 0 and 1 fall through to STATUS, because the AXI side never takes this view for them.
  always_comb begin
    if (read_index[2]) begin
      read_data = counter_value[read_index[1:0]];
    end else if (read_index == INDEX_FAULT) begin
      read_data = {fault_valid, 14'd0, fault_record};
    end else begin
      read_data = {30'd0, status};
    end
  end

endmodule
