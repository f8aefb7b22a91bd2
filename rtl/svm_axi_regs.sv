// AXI4-Lite register slave on ctrl_clk with its requests handed over to clk.
module svm_axi_regs (
  input  logic        ctrl_clk,
  input  logic        ctrl_reset,
  input  logic        ctrl_released,
  input  logic        ctrl_sampled,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_cleared,
  input  logic [7:0]  bist_bank_fail,
  input  logic [7:0]  slot_incomplete,
  input  logic [7:0]  quad_valid,
  input  logic [7:0]  quad_current,
  input  logic [15:0] commit_count,
  output logic        core_bist_start,
  output logic [7:0]  core_incomplete_clear
);

  // REGISTER MAP
  localparam logic [7:0]  ADDRESS_ID           = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH      = 8'h04;
  localparam logic [7:0]  ADDRESS_BIST_CONTROL = 8'h08;
  localparam logic [7:0]  ADDRESS_BIST_STATUS  = 8'h0c;
  localparam logic [7:0]  ADDRESS_SLOT_STATUS  = 8'h10;
  localparam logic [7:0]  ADDRESS_QUAD_STATE   = 8'h14;
  localparam logic [7:0]  ADDRESS_COMMIT_COUNT = 8'h18;
  localparam logic [31:0] ID_VALUE             = 32'h5356_0100;
  localparam logic [1:0]  RESPONSE_OKAY        = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR      = 2'b10;

  // HANDSHAKES
  logic aw_ready;
  logic w_ready;
  logic b_valid;
  logic ar_ready;
  logic r_valid;
  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;

  assign axi_awready = aw_ready & ctrl_released;
  assign axi_wready = w_ready & ctrl_released;
  assign axi_bvalid = b_valid & ctrl_released;
  assign axi_arready = ar_ready & ctrl_released;
  assign axi_rvalid = r_valid & ctrl_released;

  // The internal transfer terms come from the registers alone, so every flop and
  // clock gate of a handshake sees the same transfer when ctrl_rst_n asserts just
  // before an edge. A transfer taken here that the port no longer showed is
  // cleared by ctrl_reset, and its write is kept from the core below.
  assign aw_fire = axi_awvalid & aw_ready;
  assign w_fire = axi_wvalid & w_ready;
  assign b_fire = b_valid & axi_bready;
  assign ar_fire = axi_arvalid & ar_ready;
  assign r_fire = r_valid & axi_rready;

  // WRITE ADDRESS AND DATA
  logic        write_address_full;
  logic        write_data_full;
  logic        write_execute;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        b_valid_next;
  logic        write_address_clk;
  logic        write_data_clk;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign write_execute = write_address_full & write_data_full;
  assign write_address_full_next = (write_address_full | aw_fire) & ~write_execute;
  assign write_data_full_next = (write_data_full | w_fire) & ~write_execute;
  assign b_valid_next = write_execute | (b_valid & ~b_fire);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      b_valid <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      b_valid <= b_valid_next;
      aw_ready <= ~write_address_full_next & ~b_valid_next;
      w_ready <= ~write_data_full_next & ~b_valid_next;
    end
  end

  svm_clock_gate u_gate_write_address (
    .clk         (ctrl_clk),
    .enable      (aw_fire),
    .reset       (ctrl_reset),
    .test_enable (test_enable),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= axi_awaddr;
  end

  svm_clock_gate u_gate_write_data (
    .clk         (ctrl_clk),
    .enable      (w_fire),
    .reset       (ctrl_reset),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // WRITE DECODE
  // A write that executes after ctrl_rst_n was sampled low makes no request to
  // the core, since its handshakes may have ended after the assertion.
  logic write_allowed;
  logic write_core;
  logic write_scratch;
  logic write_start;
  logic write_slot_status;

  always_comb begin
    write_allowed = 1'b0;
    if (write_strobe == 4'hf) begin
      case (write_address)
        ADDRESS_SCRATCH: write_allowed = 1'b1;
        ADDRESS_BIST_CONTROL: write_allowed = ~core_reset;
        ADDRESS_SLOT_STATUS: write_allowed = ~core_reset;
        default: write_allowed = 1'b0;
      endcase
    end
  end

  assign write_core = write_execute & write_allowed & ctrl_sampled;
  assign write_scratch = write_execute & write_allowed & (write_address == ADDRESS_SCRATCH);
  assign write_start = write_core & (write_address == ADDRESS_BIST_CONTROL) & write_data[0];
  assign write_slot_status = write_core & (write_address == ADDRESS_SLOT_STATUS);

  // WRITE RESPONSE
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      axi_bresp <= RESPONSE_OKAY;
    end else if (write_execute) begin
      axi_bresp <= write_allowed ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  // SCRATCH
  logic        scratch_clk;
  logic [31:0] scratch;

  svm_clock_gate u_gate_scratch (
    .clk         (ctrl_clk),
    .enable      (write_scratch),
    .reset       (ctrl_reset),
    .test_enable (test_enable),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (ctrl_reset) begin
      scratch <= 32'd0;
    end else begin
      scratch <= write_data;
    end
  end

  // READ
  // The read data is taken straight from the address port at the handshake. The core levels
  // come from clk flops, timed as synchronous paths, since both clocks have aligned edges.
  logic        read_allowed;
  logic [31:0] read_value;
  logic        read_clk;
  logic        r_valid_next;

  assign r_valid_next = ar_fire | (r_valid & ~r_fire);

  always_comb begin
    read_allowed = ~core_reset;
    read_value = 32'd0;
    case (axi_araddr)
      ADDRESS_ID: begin
        read_allowed = 1'b1;
        read_value = ID_VALUE;
      end
      ADDRESS_SCRATCH: begin
        read_allowed = 1'b1;
        read_value = scratch;
      end
      ADDRESS_BIST_CONTROL: begin
        read_value = 32'd0;
      end
      ADDRESS_BIST_STATUS: begin
        read_value = {16'd0, bist_bank_fail, 4'd0, bist_cleared, bist_fail, bist_done, bist_busy};
      end
      ADDRESS_SLOT_STATUS: begin
        read_value = {24'd0, slot_incomplete};
      end
      ADDRESS_QUAD_STATE: begin
        read_value = {16'd0, quad_current, quad_valid};
      end
      ADDRESS_COMMIT_COUNT: begin
        read_value = {16'd0, commit_count};
      end
      default: begin
        read_allowed = 1'b0;
      end
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      r_valid <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      r_valid <= r_valid_next;
      ar_ready <= ~r_valid_next;
    end
  end

  svm_clock_gate u_gate_read (
    .clk         (ctrl_clk),
    .enable      (ar_fire),
    .reset       (ctrl_reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (ctrl_reset) begin
      axi_rdata <= 32'd0;
      axi_rresp <= RESPONSE_OKAY;
    end else if (read_allowed) begin
      axi_rdata <= read_value;
      axi_rresp <= RESPONSE_OKAY;
    end else begin
      axi_rdata <= 32'd0;
      axi_rresp <= RESPONSE_SLVERR;
    end
  end

  // REQUESTS TO CLK
  // Each request is held for exactly one ctrl_clk cycle and is taken by clk only at the
  // aligned edge that ends it, so it gives exactly one clk pulse.
  logic       start_request;
  logic [7:0] clear_request;
  logic       ctrl_toggle;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      start_request <= 1'b0;
      clear_request <= 8'd0;
      ctrl_toggle <= 1'b0;
    end else begin
      start_request <= write_start;
      clear_request <= write_slot_status ? write_data[7:0] : 8'd0;
      ctrl_toggle <= ~ctrl_toggle;
    end
  end

  // ALIGNED EDGE
  // ctrl_toggle changes at every ctrl_clk edge. Its copy on clk lags by one clk cycle, so the
  // two agree exactly in the clk cycle that ends at an aligned edge.
  logic toggle_seen;
  logic aligned_edge;

  assign aligned_edge = ~(ctrl_toggle ^ toggle_seen);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      toggle_seen <= 1'b0;
      core_bist_start <= 1'b0;
      core_incomplete_clear <= 8'd0;
    end else begin
      toggle_seen <= ctrl_toggle;
      core_bist_start <= aligned_edge & start_request;
      core_incomplete_clear <= aligned_edge ? clear_request : 8'd0;
    end
  end

endmodule
