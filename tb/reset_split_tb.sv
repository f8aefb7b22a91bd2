`timescale 1ns/1ps
module reset_split_tb;

  // CONSTANTS
  localparam real LOW_NS = 0.471;
  localparam real HIGH_NS = 0.470;
  localparam real PERIOD_NS = 0.941;
  localparam real CTRL_PERIOD_NS = 1.882;
  localparam real DRIVE_NS = 0.100;        // inputs change this long after an edge
  localparam real SAMPLE_NS = 0.050;       // the masters sample this long before an edge
  localparam real ASSERT_NS = 0.030;       // reset falls this long before the edge
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int CORE_RECOVERY_CYCLES = 6;
  localparam int CTRL_RECOVERY_CYCLES = 5;
  localparam int READY_LOW_LIMIT = 16;     // longer than a forced slot, far shorter than BIST
  localparam int COMMIT_WAIT_CYCLES = 50;
  localparam int BIST_WAIT_CYCLES = 4000;
  localparam int AXI_TIMEOUT_CYCLES = 64;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int MAX_REPORTS = 40;

  localparam logic [7:0] SCRATCH_ADDRESS = 8'h04;
  localparam logic [7:0] BIST_CONTROL_ADDRESS = 8'h08;
  localparam logic [7:0] BIST_STATUS_ADDRESS = 8'h0C;
  localparam logic [7:0] SLOT_STATUS_ADDRESS = 8'h10;
  localparam logic [7:0] QUAD_STATE_ADDRESS = 8'h14;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_CLEARED = 32'h8;
  localparam logic [1:0] OKAY = 2'd0;

  // Phases of the handshake that the reset meets
  localparam int PHASE_AW = 0;             // write data taken a cycle earlier
  localparam int PHASE_W = 1;              // write address taken a cycle earlier
  localparam int PHASE_BOTH = 2;
  localparam int PHASE_B = 3;
  localparam int PHASE_CORE = 4;           // a row and a read request at once

  // Which loads of the synchroniser output see the assertion before the edge
  localparam int SPLIT_GATES_EARLY = 0;    // clock gates before the edge, flops after it
  localparam int SPLIT_GATES_LATE = 1;     // flops before the edge, clock gates after it
  localparam int SPLIT_ALL_LATE = 2;       // every handshake load after the edge
  localparam int SPLIT_NONE = 3;           // every load before the edge

  localparam int MODE_ANY = 0;
  localparam int MODE_RECORD = 1;
  localparam int MODE_GOLDEN = 2;
  localparam int MODE_ZERO = 3;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  // Both clocks come from one process, so every ctrl_clk rising edge is a clk rising edge.
  initial begin
    forever begin
      #(LOW_NS);
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(HIGH_NS);
      clk = 1'b0;
    end
  end

  // PORTS
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [3:0]    in_antenna = '0;
  logic [2:0]    in_quad = '0;
  logic [1151:0] in_data = '0;
  logic          slot_strobe = 1'b0;
  logic          rd_req_valid = 1'b0;
  logic          rd_req_ready;
  logic          rd_req_column = 1'b0;
  logic [3:0]    rd_req_index = '0;
  logic [2:0]    rd_req_quad = '0;
  logic [7:0]    rd_req_user_mask = '0;
  logic          rd_rsp_valid;
  logic [1023:0] rd_rsp_data;
  logic [31:0]   rd_rsp_exponent;
  logic          rd_rsp_commit;
  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [7:0]    axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bvalid;
  logic          axi_bready = 1'b0;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [7:0]    axi_araddr = '0;
  logic          axi_rvalid;
  logic          axi_rready = 1'b0;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic [15:0]   scan_out;

  svm_slice dut (
    .clk              (clk),
    .ctrl_clk         (ctrl_clk),
    .rst_n            (rst_n),
    .ctrl_rst_n       (ctrl_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_antenna       (in_antenna),
    .in_quad          (in_quad),
    .in_data          (in_data),
    .slot_strobe      (slot_strobe),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_column    (rd_req_column),
    .rd_req_index     (rd_req_index),
    .rd_req_quad      (rd_req_quad),
    .rd_req_user_mask (rd_req_user_mask),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .rd_rsp_exponent  (rd_rsp_exponent),
    .rd_rsp_commit    (rd_rsp_commit),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // RUN CONTROL
  int cycle = 0;
  int error_count = 0;
  int case_errors = 0;
  string case_name = "setup";

  function automatic void fail(string message);
    error_count++;
    case_errors++;
    if (error_count <= MAX_REPORTS) $display("RESET SPLIT FAIL %s, cycle %0d: %s", case_name, cycle, message);
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic logic [1151:0] random_row();
    logic [1151:0] row;
    for (int word = 0; word < 36; word++) row[32*word +: 32] = $urandom;
    return row;
  endfunction

  // CORE MONITOR
  // Every port is sampled SAMPLE_NS before each clk edge, the way a master
  // whose capture path is longer than the synchroniser's input path sees it.
  // A request taken at sample k owes a response at sample k+6.
  logic          pending_valid [8];
  int            pending_mode [8];
  logic [2:0]    pending_quad [8];
  logic [3:0]    pending_antenna [8];
  logic [7:0]    pending_mask [8];
  logic [1023:0] golden_data [8][16];
  logic [31:0]   golden_exponent [8][16];
  bit            row_taken = 1'b0;
  bit            request_taken = 1'b0;
  int            request_mode = MODE_ANY;
  int            responses_seen = 0;
  int            golden_misses = 0;
  bit            stream_on = 1'b0;
  bit            ready_watch = 1'b0;
  int            in_ready_low = 0;
  int            rd_req_ready_low = 0;

  initial begin
    for (int slot = 0; slot < 8; slot++) pending_valid[slot] = 1'b0;
  end

  function automatic logic [1023:0] masked_data(logic [1023:0] data, logic [7:0] mask);
    for (int lane = 0; lane < 8; lane++) if (!mask[lane]) data[128*lane +: 128] = '0;
    return data;
  endfunction

  function automatic logic [31:0] masked_exponent(logic [31:0] exponent, logic [7:0] mask);
    for (int lane = 0; lane < 8; lane++) if (!mask[lane]) exponent[4*lane +: 4] = '0;
    return exponent;
  endfunction

  function automatic void check_response(int slot);
    logic [1023:0] data;
    logic [31:0] exponent;
    data = masked_data(golden_data[pending_quad[slot]][pending_antenna[slot]], pending_mask[slot]);
    exponent = masked_exponent(golden_exponent[pending_quad[slot]][pending_antenna[slot]], pending_mask[slot]);
    case (pending_mode[slot])
      MODE_RECORD: begin
        golden_data[pending_quad[slot]][pending_antenna[slot]] = rd_rsp_data;
        golden_exponent[pending_quad[slot]][pending_antenna[slot]] = rd_rsp_exponent;
      end
      MODE_GOLDEN: begin
        if (rd_rsp_data !== data || rd_rsp_exponent !== exponent) begin
          golden_misses++;
          if (golden_misses == 1)
            fail($sformatf("row read of quad %0d antenna %0d mask %02h returned other data than before (%0d of 1024 bits differ)",
                           pending_quad[slot], pending_antenna[slot], pending_mask[slot], $countones(rd_rsp_data ^ data)));
        end
      end
      MODE_ZERO: begin
        if (rd_rsp_data !== '0 || rd_rsp_exponent !== '0)
          fail($sformatf("read of uncommitted quad %0d antenna %0d returned data (exponents %08h)",
                         pending_quad[slot], pending_antenna[slot], rd_rsp_exponent));
      end
      default: ;
    endcase
  endfunction

  always begin
    @(posedge clk);
    #(PERIOD_NS - SAMPLE_NS);
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      $display("RESET SPLIT FAIL");
      $finish;
    end

    // responses
    if (rd_rsp_valid === 1'b1) begin
      if (!pending_valid[cycle % 8]) fail("read response with no request taken six cycles before");
      else check_response(cycle % 8);
      responses_seen++;
    end else if (pending_valid[cycle % 8]) begin
      fail($sformatf("no read response six cycles after the request for quad %0d antenna %0d",
                     pending_quad[cycle % 8], pending_antenna[cycle % 8]));
    end
    pending_valid[cycle % 8] = 1'b0;

    // requests and rows
    request_taken = rd_req_valid && rd_req_ready === 1'b1;
    if (request_taken) begin
      pending_valid[(cycle + 6) % 8] = 1'b1;
      pending_mode[(cycle + 6) % 8] = request_mode;
      pending_quad[(cycle + 6) % 8] = rd_req_quad;
      pending_antenna[(cycle + 6) % 8] = rd_req_index;
      pending_mask[(cycle + 6) % 8] = rd_req_user_mask;
    end
    row_taken = in_valid && in_ready === 1'b1;

    // ready outputs held low
    in_ready_low = (in_ready === 1'b1) ? 0 : in_ready_low + 1;
    rd_req_ready_low = (rd_req_ready === 1'b1) ? 0 : rd_req_ready_low + 1;
    if (ready_watch && (in_ready_low == READY_LOW_LIMIT || rd_req_ready_low == READY_LOW_LIMIT))
      fail($sformatf("in_ready or rd_req_ready low for %0d cycles in a running core", READY_LOW_LIMIT));
  end

  // Rows and reads in flight are dropped with no response when rst_n asserts.
  always @(negedge rst_n) begin
    for (int slot = 0; slot < 8; slot++) pending_valid[slot] = 1'b0;
  end

  // Background row reads of quads 0 and 1, compared with the data read before.
  always begin
    @(posedge clk);
    #(DRIVE_NS);
    if (stream_on) begin
      if (request_taken || !rd_req_valid) begin
        rd_req_valid = 1'b1;
        rd_req_column = 1'b0;
        rd_req_quad = 3'($urandom % 2);
        rd_req_index = 4'($urandom);
        rd_req_user_mask = 8'hFF;
        request_mode = MODE_GOLDEN;
      end
    end
  end

  // CORE PORT TASKS
  task automatic clk_drive();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) clk_drive();
  endtask

  task automatic write_row(input int antenna, input int quad, input logic [1151:0] data);
    in_valid = 1'b1;
    in_antenna = 4'(antenna);
    in_quad = 3'(quad);
    in_data = data;
    do clk_drive(); while (!row_taken);
    in_valid = 1'b0;
  endtask

  task automatic pulse_strobe();
    slot_strobe = 1'b1;
    clk_drive();
    slot_strobe = 1'b0;
  endtask

  task automatic read_row(input int quad, input int antenna, input logic [7:0] mask, input int mode);
    rd_req_valid = 1'b1;
    rd_req_column = 1'b0;
    rd_req_quad = 3'(quad);
    rd_req_index = 4'(antenna);
    rd_req_user_mask = mask;
    request_mode = mode;
    do clk_drive(); while (!request_taken);
    rd_req_valid = 1'b0;
  endtask

  task automatic settle_reads();
    wait_cycles(8);
  endtask

  // AXI MASTER
  // Tasks start and end DRIVE_NS after a ctrl_clk edge.
  task automatic ctrl_drive();
    @(posedge ctrl_clk);
    #(DRIVE_NS);
  endtask

  task automatic ctrl_sample();
    #(CTRL_PERIOD_NS - DRIVE_NS - SAMPLE_NS);
  endtask

  task automatic ctrl_edge();
    @(posedge ctrl_clk);
    #(DRIVE_NS);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    completed = 1'b0;
    response = 2'd3;
    for (int count = 0; count < AXI_TIMEOUT_CYCLES && !completed; count++) begin
      ctrl_sample();
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
      if (axi_bready && axi_bvalid === 1'b1) begin
        completed = 1'b1;
        response = axi_bresp;
      end
      ctrl_edge();
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (completed) axi_bready = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    if (!completed) fail($sformatf("AXI write to %02h timed out", address));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit completed;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    address_done = 1'b0;
    completed = 1'b0;
    data = 'x;
    response = 2'd3;
    for (int count = 0; count < AXI_TIMEOUT_CYCLES && !completed; count++) begin
      ctrl_sample();
      if (axi_arvalid && axi_arready === 1'b1) address_done = 1'b1;
      if (axi_rready && axi_rvalid === 1'b1) begin
        completed = 1'b1;
        data = axi_rdata;
        response = axi_rresp;
      end
      ctrl_edge();
      if (address_done) axi_arvalid = 1'b0;
      if (completed) axi_rready = 1'b0;
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    if (!completed) fail($sformatf("AXI read of %02h timed out", address));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, response, completed);
    if (completed && response !== OKAY) fail($sformatf("AXI write of %08h to %02h gave response %0d", data, address, response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("AXI read of %02h gave response %0d", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s is %08h, expected %08h", name, data, expected));
  endtask

  task automatic wait_bist_idle();
    logic [31:0] status;
    int count;
    count = 0;
    read_register(BIST_STATUS_ADDRESS, status);
    while (status[0] !== 1'b0 && count < BIST_WAIT_CYCLES / 8) begin
      repeat (4) ctrl_drive();
      read_register(BIST_STATUS_ADDRESS, status);
      count++;
    end
    if (status[0] !== 1'b0) fail("BIST still busy");
  endtask

  // SPLIT ASSERTION
  // The reset port falls ASSERT_NS before an edge. Its synchroniser output
  // clears at once, and each group of its loads sees that either before the
  // edge (the value that the RTL now gives) or after it (the value held from
  // just before the assertion). A load that does not depend on the output
  // keeps its value either way, so on such RTL every force below changes
  // nothing. The synchroniser's own third flop always sees the assertion,
  // since its path is the shortest, and the masters never do, since theirs
  // is the longest.
  logic hold_aw_fire;
  logic hold_w_fire;
  logic hold_b_fire;
  logic hold_ar_fire;
  logic hold_r_fire;
  logic hold_gate_address;
  logic hold_gate_data;
  logic hold_gate_read;
  logic hold_ingest_accept;
  logic hold_request_accept;
  logic hold_drained;
  logic hold_gate_ingest;
  logic hold_gate_request;
  logic before_aw_fire;
  logic before_w_fire;
  logic before_b_fire;
  logic before_ar_fire;
  logic before_r_fire;
  logic before_gate_address;
  logic before_gate_data;
  logic before_gate_read;
  logic before_ingest_accept;
  logic before_request_accept;
  logic before_drained;
  logic before_gate_ingest;
  logic before_gate_request;

  task automatic assert_ctrl_split(input int split);
    before_aw_fire = dut.u_axi_regs.aw_fire;
    before_w_fire = dut.u_axi_regs.w_fire;
    before_b_fire = dut.u_axi_regs.b_fire;
    before_ar_fire = dut.u_axi_regs.ar_fire;
    before_r_fire = dut.u_axi_regs.r_fire;
    before_gate_address = dut.u_axi_regs.u_gate_write_address.gate_enable;
    before_gate_data = dut.u_axi_regs.u_gate_write_data.gate_enable;
    before_gate_read = dut.u_axi_regs.u_gate_read.gate_enable;
    ctrl_rst_n = 1'b0;
    #0.001;
    case (split)
      SPLIT_GATES_EARLY: begin
        hold_aw_fire = before_aw_fire;
        hold_w_fire = before_w_fire;
        hold_b_fire = before_b_fire;
        hold_ar_fire = before_ar_fire;
        hold_r_fire = before_r_fire;
        hold_gate_address = dut.u_axi_regs.u_gate_write_address.gate_enable;
        hold_gate_data = dut.u_axi_regs.u_gate_write_data.gate_enable;
        hold_gate_read = dut.u_axi_regs.u_gate_read.gate_enable;
        force dut.u_axi_regs.aw_fire = hold_aw_fire;
        force dut.u_axi_regs.w_fire = hold_w_fire;
        force dut.u_axi_regs.b_fire = hold_b_fire;
        force dut.u_axi_regs.ar_fire = hold_ar_fire;
        force dut.u_axi_regs.r_fire = hold_r_fire;
        force dut.u_axi_regs.u_gate_write_address.gate_enable = hold_gate_address;
        force dut.u_axi_regs.u_gate_write_data.gate_enable = hold_gate_data;
        force dut.u_axi_regs.u_gate_read.gate_enable = hold_gate_read;
      end
      SPLIT_GATES_LATE: begin
        hold_gate_address = before_gate_address;
        hold_gate_data = before_gate_data;
        hold_gate_read = before_gate_read;
        force dut.u_axi_regs.u_gate_write_address.gate_enable = hold_gate_address;
        force dut.u_axi_regs.u_gate_write_data.gate_enable = hold_gate_data;
        force dut.u_axi_regs.u_gate_read.gate_enable = hold_gate_read;
      end
      SPLIT_ALL_LATE: begin
        hold_aw_fire = before_aw_fire;
        hold_w_fire = before_w_fire;
        hold_b_fire = before_b_fire;
        hold_ar_fire = before_ar_fire;
        hold_r_fire = before_r_fire;
        force dut.u_axi_regs.aw_fire = hold_aw_fire;
        force dut.u_axi_regs.w_fire = hold_w_fire;
        force dut.u_axi_regs.b_fire = hold_b_fire;
        force dut.u_axi_regs.ar_fire = hold_ar_fire;
        force dut.u_axi_regs.r_fire = hold_r_fire;
      end
      default: ;
    endcase
  endtask

  task automatic release_ctrl_split();
    release dut.u_axi_regs.aw_fire;
    release dut.u_axi_regs.w_fire;
    release dut.u_axi_regs.b_fire;
    release dut.u_axi_regs.ar_fire;
    release dut.u_axi_regs.r_fire;
    release dut.u_axi_regs.u_gate_write_address.gate_enable;
    release dut.u_axi_regs.u_gate_write_data.gate_enable;
    release dut.u_axi_regs.u_gate_read.gate_enable;
  endtask

  task automatic assert_core_split(input int split);
    before_ingest_accept = dut.u_ingest.accept;
    before_request_accept = dut.u_arbiter.accept;
    before_drained = dut.drained;
    before_gate_ingest = dut.u_ingest.u_data_gate.gate_enable;
    before_gate_request = dut.u_arbiter.u_request_gate.gate_enable;
    rst_n = 1'b0;
    #0.001;
    case (split)
      SPLIT_GATES_EARLY: begin
        hold_ingest_accept = before_ingest_accept;
        hold_request_accept = before_request_accept;
        hold_drained = before_drained;
        hold_gate_ingest = dut.u_ingest.u_data_gate.gate_enable;
        hold_gate_request = dut.u_arbiter.u_request_gate.gate_enable;
        force dut.u_ingest.accept = hold_ingest_accept;
        force dut.u_arbiter.accept = hold_request_accept;
        force dut.drained = hold_drained;
        force dut.u_ingest.u_data_gate.gate_enable = hold_gate_ingest;
        force dut.u_arbiter.u_request_gate.gate_enable = hold_gate_request;
      end
      SPLIT_GATES_LATE: begin
        hold_gate_ingest = before_gate_ingest;
        hold_gate_request = before_gate_request;
        force dut.u_ingest.u_data_gate.gate_enable = hold_gate_ingest;
        force dut.u_arbiter.u_request_gate.gate_enable = hold_gate_request;
      end
      SPLIT_ALL_LATE: begin
        hold_ingest_accept = before_ingest_accept;
        hold_request_accept = before_request_accept;
        hold_drained = before_drained;
        force dut.u_ingest.accept = hold_ingest_accept;
        force dut.u_arbiter.accept = hold_request_accept;
        force dut.drained = hold_drained;
      end
      default: ;
    endcase
  endtask

  task automatic release_core_split();
    release dut.u_ingest.accept;
    release dut.u_arbiter.accept;
    release dut.drained;
    release dut.u_ingest.u_data_gate.gate_enable;
    release dut.u_arbiter.u_request_gate.gate_enable;
  endtask

  function automatic string split_name(int split);
    case (split)
      SPLIT_GATES_EARLY: return "gates early";
      SPLIT_GATES_LATE: return "gates late";
      SPLIT_ALL_LATE: return "all late";
      default: return "no split";
    endcase
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_AW: return "AW after W";
      PHASE_W: return "W after AW";
      PHASE_BOTH: return "AW and W together";
      PHASE_B: return "during B";
      default: return "row and read request";
    endcase
  endfunction

  task automatic report_case();
    if (golden_misses > 1) fail($sformatf("%0d row reads in all returned other data than before", golden_misses));
    golden_misses = 0;
    if (case_errors == 0) $display("reset split: %s: pass", case_name);
    else $display("reset split: %s: %0d errors", case_name, case_errors);
  endtask

  // CORE STATE FOR THE CONTROL RESET
  // Quads 0 and 1 are committed and read back, and quads 2 to 7 get one row
  // each, so the commit sets their INCOMPLETE bits.
  task automatic setup_ctrl_state(output logic [31:0] slot_status, output logic [31:0] quad_state,
                                  output logic [31:0] bist_status);
    wait_bist_idle();
    clk_drive();
    for (int quad = 0; quad < 2; quad++)
      for (int antenna = 0; antenna < 16; antenna++) write_row(antenna, quad, random_row());
    for (int quad = 2; quad < 8; quad++) write_row(0, quad, random_row());
    wait_cycles(2);
    pulse_strobe();
    wait_cycles(COMMIT_WAIT_CYCLES);
    for (int quad = 0; quad < 2; quad++)
      for (int antenna = 0; antenna < 16; antenna++) read_row(quad, antenna, 8'hFF, MODE_RECORD);
    settle_reads();
    ctrl_drive();
    read_register(SLOT_STATUS_ADDRESS, slot_status);
    read_register(QUAD_STATE_ADDRESS, quad_state);
    read_register(BIST_STATUS_ADDRESS, bist_status);
    if (slot_status[7:2] !== 6'h3F) fail($sformatf("SLOT_STATUS %08h after partial quads 2 to 7", slot_status));
    if (quad_state[1:0] !== 2'b11) fail($sformatf("QUAD_STATE %08h after quads 0 and 1 were committed", quad_state));
  endtask

  // CONTROL RESET ALONE
  // The previous write leaves its address and data in the slave's registers.
  // The target write then meets ctrl_rst_n in the given phase.
  task automatic ctrl_episode(input int phase, input int split, input bit write_before,
                              input logic [7:0] previous_address, input logic [31:0] previous_data,
                              input logic [7:0] target_address, input logic [31:0] target_data);
    logic [31:0] slot_status;
    logic [31:0] quad_state;
    logic [31:0] bist_status;
    logic [1:0] response;
    bit completed;
    bit reached;
    bit address_full;
    bit address_loaded;
    bit data_full;
    bit data_loaded;
    real assert_time;
    int edges;
    case_name = $sformatf("ctrl_rst_n alone, %s, %s", phase_name(phase), split_name(split));
    case_errors = 0;
    setup_ctrl_state(slot_status, quad_state, bist_status);
    stream_on = 1'b1;
    ready_watch = 1'b1;
    if (write_before) expect_write(previous_address, previous_data);

    // lead-in
    axi_bready = 1'b1;
    axi_wstrb = 4'hF;
    case (phase)
      PHASE_AW: begin
        axi_wvalid = 1'b1;
        axi_wdata = target_data;
        ctrl_sample();
        if (axi_wready !== 1'b1) fail("write data not ready in the cycle before the reset");
        ctrl_edge();
        axi_wvalid = 1'b0;
        axi_awvalid = 1'b1;
        axi_awaddr = target_address;
      end
      PHASE_W: begin
        axi_awvalid = 1'b1;
        axi_awaddr = target_address;
        ctrl_sample();
        if (axi_awready !== 1'b1) fail("write address not ready in the cycle before the reset");
        ctrl_edge();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b1;
        axi_wdata = target_data;
      end
      PHASE_BOTH: begin
        axi_awvalid = 1'b1;
        axi_awaddr = target_address;
        axi_wvalid = 1'b1;
        axi_wdata = target_data;
      end
      default: begin
        // both handshakes, then the edge at which the response is first offered
        axi_awvalid = 1'b1;
        axi_awaddr = target_address;
        axi_wvalid = 1'b1;
        axi_wdata = target_data;
        ctrl_sample();
        if (axi_awready !== 1'b1 || axi_wready !== 1'b1) fail("write not ready before the response phase");
        ctrl_edge();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        reached = 1'b0;
        for (int count = 0; count < 4 && !reached; count++) begin
          if (count > 0) ctrl_edge();
          ctrl_sample();
          reached = axi_bvalid === 1'b1;
        end
      end
    endcase

    // assertion ASSERT_NS before the edge
    if (phase != PHASE_B) ctrl_sample();
    case (phase)
      PHASE_AW: reached = axi_awready === 1'b1;
      PHASE_W: reached = axi_wready === 1'b1;
      PHASE_BOTH: reached = axi_awready === 1'b1 && axi_wready === 1'b1;
      default: reached = axi_bvalid === 1'b1;
    endcase
    if (!reached) fail("the handshake is not offered at the edge that the reset meets");
    #(SAMPLE_NS - ASSERT_NS);
    assert_time = $realtime;
    assert_ctrl_split(split);
    @(posedge ctrl_clk);
    #(DRIVE_NS);

    // every flop and clock gate of the handshake saw one value
    address_full = dut.u_axi_regs.write_address_full;
    address_loaded = dut.u_axi_regs.write_address === target_address;
    data_full = dut.u_axi_regs.write_data_full;
    data_loaded = dut.u_axi_regs.write_data === target_data;
    if ((phase == PHASE_AW || phase == PHASE_BOTH) && address_full != address_loaded)
      fail($sformatf("write address split: write_address_full %0b but write_address %02h, offered %02h",
                     address_full, dut.u_axi_regs.write_address, target_address));
    if ((phase == PHASE_W || phase == PHASE_BOTH) && data_full != data_loaded)
      fail($sformatf("write data split: write_data_full %0b but write_data %08h, offered %08h",
                     data_full, dut.u_axi_regs.write_data, target_data));
    release_ctrl_split();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;

    // minimum length, then release
    #(assert_time + CTRL_PERIOD_NS * CTRL_RESET_CYCLES - $realtime);
    ctrl_rst_n = 1'b1;
    edges = 0;
    do begin
      ctrl_edge();
      edges++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1) && edges < 3 * CTRL_RECOVERY_CYCLES);
    if (edges > CTRL_RECOVERY_CYCLES)
      fail($sformatf("AXI ready outputs rose %0d ctrl_clk edges after ctrl_rst_n", edges));

    // the core kept running and nothing reached it
    repeat (16) ctrl_drive();
    expect_register(BIST_STATUS_ADDRESS, bist_status, "BIST_STATUS");
    expect_register(SLOT_STATUS_ADDRESS, slot_status, "SLOT_STATUS");
    expect_register(QUAD_STATE_ADDRESS, quad_state, "QUAD_STATE");
    expect_register(SCRATCH_ADDRESS, 32'h0, "SCRATCH");
    expect_write(SCRATCH_ADDRESS, 32'h600D_F00D);
    expect_register(SCRATCH_ADDRESS, 32'h600D_F00D, "SCRATCH after a write");
    stream_on = 1'b0;
    clk_drive();
    rd_req_valid = 1'b0;
    settle_reads();
    ready_watch = 1'b0;

    // no quad became invalid and the stored data was kept
    ctrl_drive();
    wait_bist_idle();
    expect_register(QUAD_STATE_ADDRESS, quad_state, "QUAD_STATE once BIST is idle");
    clk_drive();
    for (int quad = 0; quad < 2; quad++)
      for (int antenna = 0; antenna < 16; antenna++) read_row(quad, antenna, 8'hFF, MODE_GOLDEN);
    settle_reads();
    report_case();
  endtask

  // CORE RESET ALONE
  // A row and a read request meet rst_n in the same cycle.
  logic [1151:0] quad_rows [16];

  task automatic core_episode(input int split);
    logic [1151:0] row;
    logic [3:0] read_antenna;
    logic [7:0] read_mask;
    logic [2:0] rows_before;
    logic issued_before;
    logic row_flops;
    logic row_gate;
    logic [2:0] rows_after;
    logic request_flops;
    logic request_gate;
    real assert_time;
    int in_edges;
    int request_edges;
    case_name = $sformatf("rst_n alone, %s, %s", phase_name(PHASE_CORE), split_name(split));
    case_errors = 0;

    // quad 3 committed and read back
    wait_bist_idle();
    clk_drive();
    for (int antenna = 0; antenna < 16; antenna++) begin
      quad_rows[antenna] = random_row();
      write_row(antenna, 3, quad_rows[antenna]);
    end
    wait_cycles(2);
    pulse_strobe();
    wait_cycles(COMMIT_WAIT_CYCLES);
    for (int antenna = 0; antenna < 16; antenna++) read_row(3, antenna, 8'hFF, MODE_RECORD);
    settle_reads();

    // offers in the cycle that the reset meets
    row = random_row();
    read_antenna = 4'd2;
    read_mask = 8'h5A;
    in_valid = 1'b1;
    in_antenna = 4'd5;
    in_quad = 3'd4;
    in_data = row;
    rd_req_valid = 1'b1;
    rd_req_column = 1'b0;
    rd_req_quad = 3'd3;
    rd_req_index = read_antenna;
    rd_req_user_mask = read_mask;
    request_mode = MODE_ANY;
    #(PERIOD_NS - DRIVE_NS - SAMPLE_NS);
    if (in_ready !== 1'b1 || rd_req_ready !== 1'b1) fail("the handshakes are not offered at the edge that the reset meets");
    rows_before = dut.u_ingest.rows;
    issued_before = dut.u_ingest.row_issued;
    #(SAMPLE_NS - ASSERT_NS);
    assert_time = $realtime;
    assert_core_split(split);
    @(posedge clk);
    #(DRIVE_NS);

    // every flop and clock gate of each handshake saw one value
    row_flops = dut.u_ingest.item_row;
    row_gate = dut.u_ingest.item_data === row && dut.u_ingest.item_antenna === 4'd5 && dut.u_ingest.item_quad === 3'd4;
    rows_after = dut.u_ingest.rows;
    if (row_flops != row_gate || rows_after != 3'(rows_before + 3'(row_flops) - 3'(issued_before)))
      fail($sformatf("row split: item_row %0b, row credit %0d to %0d, offered row in the data register %0b",
                     row_flops, rows_before, rows_after, row_gate));
    request_flops = dut.u_arbiter.request_valid;
    request_gate = dut.u_arbiter.request_quad === 3'd3 && dut.u_arbiter.request_index === read_antenna
                   && dut.u_arbiter.request_mask === read_mask && dut.u_arbiter.request_column === 1'b0;
    if (request_flops != request_gate)
      fail($sformatf("read request split: request_valid %0b but the request register holds quad %0d index %0d mask %02h, offered 3, %0d, %02h",
                     request_flops, dut.u_arbiter.request_quad, dut.u_arbiter.request_index, dut.u_arbiter.request_mask,
                     read_antenna, read_mask));
    release_core_split();
    in_valid = 1'b0;
    rd_req_valid = 1'b0;

    // minimum length, then the first row and read offered at once
    #(assert_time + PERIOD_NS * CORE_RESET_CYCLES - $realtime);
    rst_n = 1'b1;
    in_valid = 1'b1;
    in_antenna = 4'd0;
    in_quad = 3'd3;
    in_data = quad_rows[0];
    rd_req_valid = 1'b1;
    rd_req_quad = 3'd3;
    rd_req_index = 4'd0;
    rd_req_user_mask = 8'hFF;
    request_mode = MODE_ZERO;
    in_edges = 0;
    request_edges = 0;
    while ((in_valid || rd_req_valid) && in_edges < 4 * CORE_RECOVERY_CYCLES) begin
      clk_drive();
      if (in_valid) in_edges++;
      if (rd_req_valid) request_edges++;
      if (row_taken) in_valid = 1'b0;
      if (request_taken) rd_req_valid = 1'b0;
    end
    if (in_edges > CORE_RECOVERY_CYCLES || request_edges > CORE_RECOVERY_CYCLES)
      fail($sformatf("first row and read taken %0d and %0d clk edges after rst_n rose", in_edges, request_edges));
    in_valid = 1'b0;
    rd_req_valid = 1'b0;

    // the same rows commit again and read back as before
    for (int antenna = 1; antenna < 16; antenna++) write_row(antenna, 3, quad_rows[antenna]);
    wait_cycles(2);
    pulse_strobe();
    wait_cycles(COMMIT_WAIT_CYCLES);
    for (int antenna = 0; antenna < 16; antenna++) read_row(3, antenna, 8'hFF, MODE_GOLDEN);
    read_row(3, read_antenna, read_mask, MODE_GOLDEN);
    settle_reads();
    ctrl_drive();
    expect_register(BIST_STATUS_ADDRESS, STATUS_CLEARED, "BIST_STATUS after rst_n");
    expect_register(QUAD_STATE_ADDRESS, 32'h0000_0808, "QUAD_STATE after rst_n and one commit of quad 3");
    report_case();
  endtask

  // MAIN
  initial begin
    logic [31:0] status;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 2) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_cycles(12);

    // A finished START leaves 0x08 and 1 in the slave's address and data registers.
    ctrl_drive();
    expect_write(BIST_CONTROL_ADDRESS, 32'h1);
    wait_bist_idle();

    // ctrl_rst_n alone in each phase of a write
    ctrl_episode(PHASE_BOTH, SPLIT_GATES_EARLY, 1'b0, 8'h00, 32'h0, SCRATCH_ADDRESS, 32'h1234_5678);
    ctrl_episode(PHASE_AW, SPLIT_GATES_EARLY, 1'b1, BIST_CONTROL_ADDRESS, 32'h0, SLOT_STATUS_ADDRESS, 32'h0000_00FF);
    ctrl_episode(PHASE_AW, SPLIT_GATES_EARLY, 1'b1, SLOT_STATUS_ADDRESS, 32'h0, SCRATCH_ADDRESS, 32'hFFFF_FFFF);
    ctrl_episode(PHASE_W, SPLIT_GATES_EARLY, 1'b1, SCRATCH_ADDRESS, 32'h0000_00FF, BIST_CONTROL_ADDRESS, 32'h0);
    ctrl_episode(PHASE_W, SPLIT_GATES_EARLY, 1'b1, SCRATCH_ADDRESS, 32'h0000_00FF, SLOT_STATUS_ADDRESS, 32'h0);
    ctrl_episode(PHASE_BOTH, SPLIT_GATES_LATE, 1'b1, SCRATCH_ADDRESS, 32'h0, SLOT_STATUS_ADDRESS, 32'h0000_00FF);
    ctrl_episode(PHASE_AW, SPLIT_GATES_LATE, 1'b1, SCRATCH_ADDRESS, 32'h0, SLOT_STATUS_ADDRESS, 32'h0000_00FF);
    ctrl_episode(PHASE_W, SPLIT_GATES_LATE, 1'b1, SCRATCH_ADDRESS, 32'h0, SLOT_STATUS_ADDRESS, 32'h0000_00FF);
    ctrl_episode(PHASE_B, SPLIT_ALL_LATE, 1'b1, SCRATCH_ADDRESS, 32'h0, BIST_CONTROL_ADDRESS, 32'h0);
    ctrl_episode(PHASE_B, SPLIT_NONE, 1'b1, SCRATCH_ADDRESS, 32'h0, BIST_CONTROL_ADDRESS, 32'h0);

    // rst_n alone with a row and a read request in the same cycle
    core_episode(SPLIT_GATES_EARLY);
    core_episode(SPLIT_GATES_LATE);
    core_episode(SPLIT_ALL_LATE);

    case_name = "end";
    wait_cycles(4);
    $display("reset split: %0d cycles, %0d read responses, %0d errors", cycle, responses_seen, error_count);
    if (error_count == 0) $display("RESET SPLIT PASS");
    else $display("RESET SPLIT FAIL");
    $finish;
  end

endmodule
