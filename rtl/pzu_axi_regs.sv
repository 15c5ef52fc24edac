// AXI4-Lite register slave

module pzu_axi_regs (
  input  logic axi_clk,
  input  logic rst,
  input  logic core_rst,
  input  logic scan_en,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  output logic [7:0] kind_disable,
  output logic axi_phase,
  output logic core_write,
  output logic [2:0] write_index,
  output logic [7:0] write_data,
  output logic write_strobe,
  output logic [2:0] read_index,
  input  logic [31:0] read_data
);

  localparam logic [2:0] INDEX_REVISION = 3'd0;
  localparam logic [2:0] INDEX_CONTROL = 3'd1;

  logic aw_ready;
  logic w_ready;
  logic b_valid;
  logic ar_ready;
  logic r_valid;
  logic aw_full;
  logic w_full;
  logic ar_full;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic aw_handshake;
  logic w_handshake;
  logic b_handshake;
  logic ar_handshake;
  logic r_handshake;
  logic write_complete;
  logic write_go;
  logic read_go;
  logic write_mapped;
  logic write_mapped_next;
  logic [2:0] write_index_next;
  logic write_core_next;
  logic write_error;
  logic core_write_request;
  logic read_mapped;
  logic read_core;
  logic read_error_next;
  logic read_error;
  logic [31:0] read_value;
  logic control_load;
  logic write_address_clock;
  logic write_data_clock;
  logic read_address_clock;
  logic read_data_clock;
  logic control_clock;

  // Drive handshakes from registers
  assign axi_awready = aw_ready & ~rst;
  assign axi_wready = w_ready & ~rst;
  assign axi_bvalid = b_valid & ~rst;
  assign axi_arready = ar_ready & ~rst;
  assign axi_rvalid = r_valid & ~rst;

  // Detect transfers
  assign aw_handshake = axi_awvalid & axi_awready;
  assign w_handshake = axi_wvalid & axi_wready;
  assign b_handshake = axi_bvalid & axi_bready;
  assign ar_handshake = axi_arvalid & axi_arready;
  assign r_handshake = axi_rvalid & axi_rready;

  // Track held channels
  assign aw_full_next = aw_handshake | (aw_full & ~b_handshake);
  assign w_full_next = w_handshake | (w_full & ~b_handshake);
  assign ar_full_next = ar_handshake | (ar_full & ~r_handshake);

  // Find the later of the AW and W handshakes
  assign write_complete = aw_full_next & w_full_next & ~(aw_full & w_full);
  assign write_go = aw_full & w_full & ~b_valid;
  assign read_go = ar_full & ~r_valid;

  // Decode the address that the write will hold
  assign write_index_next = aw_full ? write_index : axi_awaddr[4:2];
  assign write_mapped_next = aw_full ? write_mapped : (axi_awaddr[11:5] == 7'd0);
  assign write_core_next = write_mapped_next & (write_index_next[2] | write_index_next[1]);

  // Advance the channel state
  always_ff @(posedge axi_clk) begin
    if (rst) begin
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      b_valid <= 1'b0;
      ar_ready <= 1'b0;
      r_valid <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      write_error <= 1'b0;
      core_write_request <= 1'b0;
    end else begin
      aw_ready <= ~aw_full_next;
      w_ready <= ~w_full_next;
      b_valid <= write_go | (b_valid & ~axi_bready);
      ar_ready <= ~ar_full_next;
      r_valid <= read_go | (r_valid & ~axi_rready);
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      if (write_complete) begin
        write_error <= ~write_mapped_next | (write_core_next & core_rst);
      end
      core_write_request <= write_complete & write_core_next;
    end
  end

  assign axi_bresp = {write_error, 1'b0};

  // Toggle the phase every cycle
  // The core compares it with its own copy to find the first clk edge of an AXI cycle.
  always_ff @(posedge axi_clk) begin
    if (rst) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // A request that the AXI reset catches in flight is dropped before its core edge.
  // A request answered with SLVERR is not stopped here: it can only reach the core on the
  // first edge after a core reset, when every target still holds its reset value.
  assign core_write = core_write_request & ~rst;

  // Hold the write address
  pzu_clock_gate u_write_address_gate (
    .clk(axi_clk),
    .enable(aw_handshake | rst),
    .test_enable(scan_en),
    .gated_clock(write_address_clock)
  );

  always_ff @(posedge write_address_clock) begin
    if (rst) begin
      write_index <= 3'd0;
      write_mapped <= 1'b0;
    end else begin
      write_index <= write_index_next;
      write_mapped <= write_mapped_next;
    end
  end

  // Hold the low write byte
  pzu_clock_gate u_write_data_gate (
    .clk(axi_clk),
    .enable(w_handshake | rst),
    .test_enable(scan_en),
    .gated_clock(write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (rst) begin
      write_data <= 8'd0;
      write_strobe <= 1'b0;
    end else begin
      write_data <= axi_wdata[7:0];
      write_strobe <= axi_wstrb[0];
    end
  end

  // Update CONTROL
  assign control_load = write_go & write_mapped & (write_index == INDEX_CONTROL) & write_strobe;

  pzu_clock_gate u_control_gate (
    .clk(axi_clk),
    .enable(control_load | rst),
    .test_enable(scan_en),
    .gated_clock(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      kind_disable <= 8'd0;
    end else begin
      kind_disable <= write_data;
    end
  end

  // Hold the read address
  pzu_clock_gate u_read_address_gate (
    .clk(axi_clk),
    .enable(ar_handshake | rst),
    .test_enable(scan_en),
    .gated_clock(read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    if (rst) begin
      read_index <= 3'd0;
      read_mapped <= 1'b0;
    end else begin
      read_index <= axi_araddr[4:2];
      read_mapped <= axi_araddr[11:5] == 7'd0;
    end
  end

  // Select the read value
  assign read_core = read_index[2] | read_index[1];
  assign read_error_next = ~read_mapped | (read_core & core_rst);

  always_comb begin
    if (read_error_next) begin
      read_value = 32'd0;
    end else if (read_core) begin
      read_value = read_data;
    end else if (read_index == INDEX_REVISION) begin
      read_value = pzu_pkg::REVISION;
    end else begin
      read_value = {24'd0, kind_disable};
    end
  end

  // Sample the read value one cycle after AR
  pzu_clock_gate u_read_data_gate (
    .clk(axi_clk),
    .enable(read_go | rst),
    .test_enable(scan_en),
    .gated_clock(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (rst) begin
      axi_rdata <= 32'd0;
      read_error <= 1'b0;
    end else begin
      axi_rdata <= read_value;
      read_error <= read_error_next;
    end
  end

  assign axi_rresp = {read_error, 1'b0};

endmodule
