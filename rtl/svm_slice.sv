// Steering-vector memory slice: eight SRAM banks with ingest, versioning, read port, BIST and control registers.
module svm_slice #(
  parameter int NORM_LANES = 16
) (
  input  logic          clk,
  input  logic          ctrl_clk,
  input  logic          rst_n,
  input  logic          ctrl_rst_n,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [3:0]    in_antenna,
  input  logic [2:0]    in_quad,
  input  logic [1151:0] in_data,

  input  logic          slot_strobe,

  input  logic          rd_req_valid,
  output logic          rd_req_ready,
  input  logic          rd_req_column,
  input  logic [3:0]    rd_req_index,
  input  logic [2:0]    rd_req_quad,
  input  logic [7:0]    rd_req_user_mask,

  output logic          rd_rsp_valid,
  output logic [1023:0] rd_rsp_data,
  output logic [31:0]   rd_rsp_exponent,
  output logic          rd_rsp_commit,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [7:0]    axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [7:0]    axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,   // stitched by the flow
  output logic [15:0]   scan_out
);

  assign scan_out = '0;

  // RESETS
  logic released;
  logic reset;
  logic ctrl_released;
  logic ctrl_sampled;
  logic ctrl_reset;

  svm_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .released   (released),
    .sampled    (),
    .reset      (reset)
  );

  svm_reset_sync u_ctrl_reset_sync (
    .clk        (ctrl_clk),
    .reset_n_in (ctrl_rst_n),
    .released   (ctrl_released),
    .sampled    (ctrl_sampled),
    .reset      (ctrl_reset)
  );

  // INGEST
  logic          bist_busy;
  logic          bist_running;
  logic          bist_done;
  logic          write_issue;
  logic          ingest_valid;
  logic          ingest_row;
  logic          ingest_marker;
  logic [3:0]    ingest_antenna;
  logic [2:0]    ingest_quad;
  logic [1151:0] ingest_data;
  logic [7:0]    ingest_zero;
  logic          ingest_ready;
  logic          ingest_empty;
  logic          ingest_port_ready;

  svm_ingest #(
    .NORM_LANES  (NORM_LANES),
    .QUEUE_DEPTH (4)
  ) u_ingest (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .released     (released),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .ready_state  (ingest_port_ready),
    .in_antenna   (in_antenna),
    .in_quad      (in_quad),
    .in_data      (in_data),
    .slot_strobe  (slot_strobe),
    .bist_busy    (bist_busy),
    .bist_active  (bist_running),
    .bist_done    (bist_done),
    .row_issued   (write_issue),
    .item_valid   (ingest_valid),
    .item_row     (ingest_row),
    .item_marker  (ingest_marker),
    .item_antenna (ingest_antenna),
    .item_quad    (ingest_quad),
    .item_data    (ingest_data),
    .item_zero    (ingest_zero),
    .item_ready   (ingest_ready),
    .empty        (ingest_empty)
  );

  // NORMALISER
  logic          normal_valid;
  logic          normal_row;
  logic          normal_marker;
  logic [3:0]    normal_antenna;
  logic [2:0]    normal_quad;
  logic [3:0]    normal_exponent;
  logic [1023:0] normal_data;
  logic [7:0]    normal_zero;
  logic          normal_busy;

  svm_normalizer #(
    .NORM_LANES (NORM_LANES)
  ) u_normalizer (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .in_valid     (ingest_valid),
    .in_row       (ingest_row),
    .in_marker    (ingest_marker),
    .in_antenna   (ingest_antenna),
    .in_quad      (ingest_quad),
    .in_data      (ingest_data),
    .in_zero      (ingest_zero),
    .in_ready     (ingest_ready),
    .out_valid    (normal_valid),
    .out_row      (normal_row),
    .out_marker   (normal_marker),
    .out_antenna  (normal_antenna),
    .out_quad     (normal_quad),
    .out_exponent (normal_exponent),
    .out_data     (normal_data),
    .out_zero     (normal_zero),
    .busy         (normal_busy)
  );

  // WRITE ROTATION
  // Word of user u goes to bank u ^ antenna[2:0], and its zero flag with it.
  logic [1023:0] rotated_data;
  logic [7:0]    rotated_zero;
  logic [23:0]   write_select;

  assign write_select = {{8{normal_antenna[2]}}, {8{normal_antenna[1]}}, {8{normal_antenna[0]}}};

  svm_rotate #(
    .WIDTH       (128),
    .FIRST_STAGE (0),
    .LAST_STAGE  (2)
  ) u_write_rotate (
    .select   (write_select),
    .in_data  (normal_data),
    .out_data (rotated_data)
  );

  svm_rotate #(
    .WIDTH       (1),
    .FIRST_STAGE (0),
    .LAST_STAGE  (2)
  ) u_zero_rotate (
    .select   (write_select),
    .in_data  (normal_zero),
    .out_data (rotated_zero)
  );

  // WRITE QUEUE
  logic          head_valid;
  logic [3:0]    head_antenna;
  logic [2:0]    head_quad;
  logic [3:0]    head_exponent;
  logic [1023:0] head_data;
  logic [7:0]    head_zero;
  logic          head_overdue;
  logic          commit;
  logic          queue_empty;

  svm_write_queue u_write_queue (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .push             (normal_valid & normal_row),
    .push_marker      (normal_marker),
    .push_antenna     (normal_antenna),
    .push_quad        (normal_quad),
    .push_exponent    (normal_exponent),
    .push_data        (rotated_data),
    .push_zero        (rotated_zero),
    .marker_only      (normal_valid & normal_marker & ~normal_row),
    .pop              (write_issue),
    .head_valid       (head_valid),
    .head_antenna     (head_antenna),
    .head_quad        (head_quad),
    .head_exponent    (head_exponent),
    .head_data        (head_data),
    .head_zero        (head_zero),
    .head_overdue     (head_overdue),
    .commit           (commit),
    .empty            (queue_empty)
  );

  // ARBITER
  logic       request_valid;
  logic       request_column;
  logic [3:0] request_index;
  logic [2:0] request_quad;
  logic [7:0] request_mask;
  logic       read_issue;
  logic       request_port_ready;

  svm_arbiter u_arbiter (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .released         (released),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .ready_state      (request_port_ready),
    .rd_req_column    (rd_req_column),
    .rd_req_index     (rd_req_index),
    .rd_req_quad      (rd_req_quad),
    .rd_req_user_mask (rd_req_user_mask),
    .bist_busy        (bist_busy),
    .head_valid       (head_valid),
    .head_overdue     (head_overdue),
    .request_valid    (request_valid),
    .request_column   (request_column),
    .request_index    (request_index),
    .request_quad     (request_quad),
    .request_mask     (request_mask),
    .read_issue       (read_issue),
    .write_issue      (write_issue)
  );

  // VERSION
  logic       read_copy;
  logic       read_valid;
  logic       read_commit;
  logic       write_copy;
  logic [7:0] incomplete_clear;
  logic [7:0] quad_valid;
  logic [7:0] quad_current;
  logic [7:0] slot_incomplete;
  logic [15:0] commit_count;

  svm_version u_version (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .read_issue       (read_issue),
    .read_quad        (request_quad),
    .read_copy        (read_copy),
    .read_valid       (read_valid),
    .read_commit      (read_commit),
    .write_issue      (write_issue),
    .write_quad       (head_quad),
    .write_antenna    (head_antenna),
    .write_copy       (write_copy),
    .commit           (commit),
    .bist_done        (bist_done),
    .incomplete_clear (incomplete_clear),
    .quad_valid       (quad_valid),
    .quad_current     (quad_current),
    .slot_incomplete  (slot_incomplete),
    .commit_count     (commit_count)
  );

  // ISSUE
  // A row read of antenna a and a column read of user u both read lane l from
  // bank l ^ index[2:0], so the index is the rotation key of either.
  logic [2:0] read_key;
  logic [7:0] lane_enable;
  logic [7:0] bank_read;
  logic [7:0] write_address;

  assign read_key = request_index[2:0];

  for (genvar l = 0; l < 8; l++) begin : g_lane_enable
    assign lane_enable[l] = read_issue & read_valid & (request_column ? request_mask[read_key] : request_mask[l]);
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_read
    assign bank_read[b] = lane_enable[3'(b) ^ read_key];
  end

  assign write_address = {write_copy, head_antenna[3], head_quad, head_antenna[2:0]};

  // BANKS
  logic          bist_enable;
  logic          bist_write;
  logic [7:0]    bist_address;
  logic          bist_data;
  logic          bist_compare;
  logic          bist_expect;
  logic          bist_clear_fail;
  logic [1023:0] capture_data;
  logic [7:0]    bank_busy;
  logic [7:0]    bank_fail;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       traffic_enable;
    logic [2:0] column_antenna;
    logic [7:0] read_address;
    logic [7:0] traffic_address;

    assign column_antenna  = request_column ? (read_key ^ 3'(b)) : read_key;
    assign read_address    = {read_copy, request_index[3], request_quad, column_antenna};
    assign traffic_enable  = read_issue ? bank_read[b] : write_issue;
    assign traffic_address = read_issue ? read_address : write_address;

    svm_bank u_bank (
      .clk             (clk),
      .reset           (reset),
      .test_enable     (scan_en),
      .traffic_enable  (traffic_enable),
      .traffic_write   (write_issue),
      .traffic_address (traffic_address),
      .traffic_data    (head_data[128*b +: 128]),
      .traffic_zero    (head_zero[b]),
      .bist_active     (bist_running),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_data       (bist_data),
      .bist_compare    (bist_compare),
      .bist_expect     (bist_expect),
      .clear_fail      (bist_clear_fail),
      .capture_data    (capture_data[128*b +: 128]),
      .busy            (bank_busy[b]),
      .bank_fail       (bank_fail[b])
    );
  end

  // EXPONENTS
  logic [31:0] store_exponent;

  svm_exponent_store u_exponent_store (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .write_issue      (write_issue),
    .write_copy       (write_copy),
    .write_antenna    (head_antenna),
    .write_quad       (head_quad),
    .write_exponent   (head_exponent),
    .read_issue       (read_issue),
    .read_copy        (read_copy),
    .read_column      (request_column),
    .read_index       (request_index),
    .read_quad        (request_quad),
    .read_lane_enable (lane_enable),
    .read_exponent    (store_exponent)
  );

  // READ PIPELINE CONTROL
  // Stage k holds a read issued k-1 cycles after its request was accepted,
  // so stage 6 drives the response.
  logic [6:2] stage_valid;
  logic [6:2] stage_commit;
  logic [2:0] stage_key   [4:2];
  logic [7:0] stage_lanes [5:2];

  logic read_load;
  logic read_clk;

  assign read_load = read_issue | (|stage_valid);

  svm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      stage_valid  <= '0;
      stage_commit <= '0;
      for (int s = 2; s <= 5; s++) begin
        stage_lanes[s] <= '0;
      end
    end else begin
      stage_valid  <= {stage_valid[5:2], read_issue};
      stage_commit <= {stage_commit[5:2], read_issue & read_commit};
      stage_lanes[2] <= lane_enable;
      for (int s = 3; s <= 5; s++) begin
        stage_lanes[s] <= stage_lanes[s-1];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    stage_key[2] <= read_key;
    for (int s = 3; s <= 4; s++) begin
      stage_key[s] <= stage_key[s-1];
    end
  end

  // ROTATION SELECTS
  // Each butterfly position keeps its own copy of its key bit and loads it
  // only for a read that enables the lane the position reaches. A held copy
  // reaches only lanes zeroed at the output, so the copies have no reset.
  logic [7:0]  channel_select;
  logic [15:0] east_select;

  for (genvar j = 0; j < 8; j++) begin : g_channel_select
    logic key0_load;
    logic key0_select;

    // Carry position j takes lane j ^ {key[2:1], 0} in the next stage.
    assign key0_load = stage_lanes[3][3'(j) ^ {stage_key[3][2:1], 1'b0}];

    always_ff @(posedge read_clk) begin
      if (key0_load) begin
        key0_select <= stage_key[3][0];
      end
    end

    assign channel_select[j] = key0_select;
  end

  for (genvar l = 0; l < 8; l++) begin : g_east_select
    logic key1_load;
    logic key2_load;
    logic key1_select;
    logic key2_select;

    // Position l of the key bit 1 stage feeds output lane l ^ {key[2], 2'b0}.
    assign key1_load = stage_lanes[4][3'(l) ^ {stage_key[4][2], 2'b0}];
    assign key2_load = stage_lanes[4][l];

    always_ff @(posedge read_clk) begin
      if (key1_load) begin
        key1_select <= stage_key[4][1];
      end
    end

    always_ff @(posedge read_clk) begin
      if (key2_load) begin
        key2_select <= stage_key[4][2];
      end
    end

    assign east_select[l]     = key1_select;
    assign east_select[8 + l] = key2_select;
  end

  // EXPONENT DELAY
  // Lanes are gated by their enable, since a masked lane is zeroed at the output.
  logic [31:0] exponent_east;

  for (genvar l = 0; l < 8; l++) begin : g_exponent
    logic       carry_clk;
    logic       east_clk;
    logic [3:0] carry_q;
    logic [3:0] east_q;

    svm_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (stage_lanes[3][l] & read_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    svm_clock_gate u_east_gate (
      .clk         (clk),
      .enable      (stage_lanes[4][l] & read_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (east_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry_q <= store_exponent[4*l +: 4];
    end

    always_ff @(posedge east_clk) begin
      east_q <= carry_q;
    end

    assign exponent_east[4*l +: 4]  = east_q;
  end

  // CHANNEL BUTTERFLY AND CARRY
  // Only the stage on key bit 0 swaps between the two banks of one channel;
  // the stages that cross channels run after the carry register.
  logic [1023:0] channel_data;
  logic [1023:0] carry_data;

  svm_rotate #(
    .WIDTH       (128),
    .FIRST_STAGE (0),
    .LAST_STAGE  (0)
  ) u_channel_rotate (
    .select   (channel_select),
    .in_data  (capture_data),
    .out_data (channel_data)
  );

  for (genvar j = 0; j < 8; j++) begin : g_carry
    logic carry_load;
    logic carry_clk;

    // Position j holds bank j ^ key[0], which serves lane j ^ {key[2:1], 0}.
    assign carry_load = stage_lanes[4][3'(j) ^ {stage_key[4][2:1], 1'b0}];

    svm_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (carry_load & read_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    logic [127:0] carry_q;

    always_ff @(posedge carry_clk) begin
      carry_q <= channel_data[128*j +: 128];
    end

    assign carry_data[128*j +: 128] = carry_q;
  end

  // CROSSING BUTTERFLIES AND OUTPUT
  logic [1023:0] east_data;

  svm_rotate #(
    .WIDTH       (128),
    .FIRST_STAGE (1),
    .LAST_STAGE  (2)
  ) u_east_rotate (
    .select   (east_select),
    .in_data  (carry_data),
    .out_data (east_data)
  );

  logic [7:0] lane_loaded;

  always_ff @(posedge read_clk) begin
    if (reset) begin
      lane_loaded <= '0;
    end else if (stage_valid[5]) begin
      lane_loaded <= stage_lanes[5];
    end
  end

  // A lane is clocked when it takes data or must return to zero, so a masked
  // lane stays gated while it already holds zero.
  for (genvar l = 0; l < 8; l++) begin : g_output
    logic output_load;
    logic lane_keep;
    logic output_clk;

    assign output_load = stage_valid[5] & (stage_lanes[5][l] | lane_loaded[l]);
    assign lane_keep   = stage_lanes[5][l] & ~reset;

    svm_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    logic [127:0] data_q;
    logic [3:0]   exponent_q;

    always_ff @(posedge output_clk) begin
      data_q     <= lane_keep ? east_data[128*l +: 128] : 128'h0;
      exponent_q <= lane_keep ? exponent_east[4*l +: 4] : 4'h0;
    end

    assign rd_rsp_data[128*l +: 128] = data_q;
    assign rd_rsp_exponent[4*l +: 4] = exponent_q;
  end

  assign rd_rsp_valid  = stage_valid[6] & released;
  assign rd_rsp_commit = stage_commit[6] & released;

  // MEMORY BIST
  logic       bist_start;
  logic       drained;
  logic       bist_status_busy;
  logic       bist_status_done;
  logic       bist_status_fail;
  logic       bist_status_cleared;
  logic [7:0] bist_status_bank_fail;

  assign drained = ~ingest_port_ready & ~request_port_ready & ingest_empty & ~normal_busy & queue_empty
                 & ~request_valid & ~(|stage_valid) & ~(|bank_busy);

  svm_mbist u_mbist (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .start            (bist_start),
    .drained          (drained),
    .bank_fail        (bank_fail),
    .busy             (bist_busy),
    .active           (bist_running),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .clear_fail       (bist_clear_fail),
    .done             (bist_done),
    .status_busy      (bist_status_busy),
    .status_done      (bist_status_done),
    .status_fail      (bist_status_fail),
    .status_cleared   (bist_status_cleared),
    .status_bank_fail (bist_status_bank_fail)
  );

  // CONTROL REGISTERS
  svm_axi_regs u_axi_regs (
    .ctrl_clk              (ctrl_clk),
    .ctrl_reset            (ctrl_reset),
    .ctrl_released         (ctrl_released),
    .ctrl_sampled          (ctrl_sampled),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .clk                   (clk),
    .core_reset            (reset),
    .test_enable           (scan_en),
    .bist_busy             (bist_status_busy),
    .bist_done             (bist_status_done),
    .bist_fail             (bist_status_fail),
    .bist_cleared          (bist_status_cleared),
    .bist_bank_fail        (bist_status_bank_fail),
    .slot_incomplete       (slot_incomplete),
    .quad_valid            (quad_valid),
    .quad_current          (quad_current),
    .commit_count          (commit_count),
    .core_bist_start       (bist_start),
    .core_incomplete_clear (incomplete_clear)
  );

endmodule
