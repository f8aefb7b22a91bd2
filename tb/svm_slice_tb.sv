module svm_slice_tb;

  // CONSTANTS
  localparam int LATENCY = 6;
  localparam int MARCH_CYCLES = 2560;
  // March C- has six elements. No port shows them, so the bench prints the specified count.
  localparam int MARCH_ELEMENTS = 6;
  localparam int BIST_TIMEOUT_CYCLES = 4000;
  // A START write whose later address or data handshake is in cycle n holds in_ready and
  // rd_req_ready low from cycle n+7, and not before.
  localparam int START_READY_CYCLES = 7;
  // The interlock check and the strobe model switch to the test this many cycles after the
  // write response, well after the ready outputs have fallen.
  localparam int BIST_GUARD_CYCLES = 12;
  localparam int IDLE_COMMIT_CYCLES = 4;
  localparam int PEAK_COMMIT_CYCLES = 12;
  localparam int BURST_COMMIT_CYCLES = 33;
  localparam int LIVENESS_CYCLES = 400;
  localparam int QUIET_ROW_CYCLES = 200;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int CORE_RECOVERY_CYCLES = 6;
  localparam int CTRL_RECOVERY_CYCLES = 5;
  localparam int MAX_VERSIONS = 256;
  localparam int MAX_ERRORS = 12;
  localparam int AXI_TIMEOUT_CYCLES = 64;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] SCRATCH_ADDRESS = 8'h04;
  localparam logic [7:0] BIST_CONTROL_ADDRESS = 8'h08;
  localparam logic [7:0] BIST_STATUS_ADDRESS = 8'h0C;
  localparam logic [7:0] SLOT_STATUS_ADDRESS = 8'h10;
  localparam logic [7:0] QUAD_STATE_ADDRESS = 8'h14;
  localparam logic [7:0] COMMIT_COUNT_ADDRESS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5356_0100;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_FAIL = 32'h4;
  localparam logic [31:0] STATUS_CLEARED = 32'h8;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int ROWS_OFF = 0;
  localparam int ROWS_PEAK = 1;
  localparam int ROWS_RANDOM = 2;
  localparam int ROWS_STREAM = 3;
  localparam int REQUESTS_OFF = 0;
  localparam int REQUESTS_EVERY = 1;
  localparam int REQUESTS_RANDOM = 2;
  localparam int REQUESTS_SWEEP = 3;
  localparam int REQUESTS_WINDOWS = 4;
  localparam int MIX_ALL = 0;
  localparam int MIX_TWO_USER = 1;
  localparam int MIX_FOCUS = 2;
  localparam int MIX_DIRECT = 3;
  localparam int MIX_ZERO_USERS = 4;
  localparam int MIX_EVERY_USER = 5;
  localparam int DATA_RANDOM = 0;
  localparam int DATA_TWO_USER = 1;
  localparam int DATA_ZERO_USERS = 2;
  localparam int STROBE_NONE = 0;
  localparam int STROBE_ROWS = 1;
  localparam int STROBE_MAIN = 2;
  localparam int STROBE_TAKEN = 3;

  localparam int KIND_CORE = 0;
  localparam int KIND_CTRL = 1;
  localparam int KIND_BOTH = 2;
  localparam int PORT_IN = 0;
  localparam int PORT_REQUEST = 1;
  localparam int PORT_RESPONSE = 2;
  localparam int PORT_AW = 3;
  localparam int PORT_W = 4;
  localparam int PORT_AR = 5;
  localparam int PORT_B = 6;
  localparam int PORT_R = 7;

  // CLOCKS AND RESETS
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;

  // PORTS
  logic in_valid = 1'b0;
  wire in_ready;
  logic [3:0] in_antenna = '0;
  logic [2:0] in_quad = '0;
  logic [1151:0] in_data = '0;
  logic slot_strobe_rows = 1'b0;
  logic slot_strobe_main = 1'b0;
  wire slot_strobe = slot_strobe_rows | slot_strobe_main;
  logic rd_req_valid = 1'b0;
  wire rd_req_ready;
  logic rd_req_column = 1'b0;
  logic [3:0] rd_req_index = '0;
  logic [2:0] rd_req_quad = '0;
  logic [7:0] rd_req_user_mask = '0;
  wire rd_rsp_valid;
  wire [1023:0] rd_rsp_data;
  wire [31:0] rd_rsp_exponent;
  wire rd_rsp_commit;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [7:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks come from one process, so every ctrl_clk rising edge is a clk rising edge.
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // RUN CONTROL
  int seed = 1;
  int cycle = 0;
  int ctrl_edge = 0;
  int watchdog_cycles = 10000;
  int error_count = 0;
  bit finishing = 1'b0;
  bit checks_enabled = 1'b0;
  logic [31:0] random_state = 32'h2545_F491;

  string case_name = "";
  int case_first_error = 0;

  function automatic void fail(string message);
    error_count++;
    if (case_name != "") $display("BENCH FAIL cycle %0d in case %s: %s", cycle, case_name, message);
    else $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) stop_requested = 1'b1;
  endfunction

  bit stop_requested = 1'b0;

  always @(negedge clk) if (stop_requested && !finishing) finish_run();

  function automatic void finish_run();
    finishing = 1'b1;
    void'(close_epoch());
    $display("bench totals: %0d rows, %0d strobes, %0d reads, %0d responses with rd_rsp_commit, %0d cycles",
             total_rows, total_strobes, total_responses, total_flags, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // NORMALISER
  function automatic int redundant_sign_bits(logic [17:0] value);
    int count = 0;
    for (int position = 16; position >= 0; position--) begin
      if (value[position] != value[17]) break;
      count++;
    end
    return count;
  endfunction

  function automatic logic [15:0] scale_component(logic [17:0] value, int exponent);
    logic signed [19:0] wide;
    logic signed [19:0] rounded;
    wide = {{2{value[17]}}, value};
    if (exponent >= 2) begin
      rounded = wide <<< (exponent - 2);
      return rounded[15:0];
    end
    if (exponent == 1) rounded = (wide + 20'sd1) >>> 1;
    else rounded = (wide + 20'sd2) >>> 2;
    if (rounded > 20'sd32767) rounded = 20'sd32767;
    return rounded[15:0];
  endfunction

  // Loops in the row functions stay rolled (unroll_disable), since Verilator inlines every call
  // of them and the unrolled copies made the model slow to compile.
  function automatic void normalise_row(input logic [1151:0] row, output logic [1023:0] words,
                                        output logic [3:0] exponent);
    int smallest = 15;
    int count;
    /*verilator unroll_disable*/
    for (int component = 0; component < 64; component++) begin
      count = redundant_sign_bits(row[18*component +: 18]);
      if (count < smallest) smallest = count;
    end
    exponent = 4'(smallest);
    words = '0;
    /*verilator unroll_disable*/
    for (int value = 0; value < 32; value++) begin
      words[128*(value/4) + 32*(value%4) +: 16] = scale_component(row[36*value +: 18], smallest);
      words[128*(value/4) + 32*(value%4) + 16 +: 16] = scale_component(row[36*value + 18 +: 18], smallest);
    end
  endfunction

  // Hand-worked rows of the normaliser rule
  function automatic void check_normaliser_rule();
    logic [1151:0] row;
    logic [1023:0] words;
    logic [3:0] exponent;

    // zeros and minus one
    row = '0;
    normalise_row(row, words, exponent);
    if (exponent != 4'd15 || words != '0) fail("bench normaliser: zero row");
    row = '1;
    normalise_row(row, words, exponent);
    if (exponent != 4'd15 || words[15:0] != 16'hE000) fail("bench normaliser: row of -1");

    // exponent 0, round half up and saturation
    row = '0;
    row[0 +: 18] = 18'h1FFFF;
    row[18 +: 18] = 18'h20000;
    row[36 +: 18] = 18'd1;
    row[54 +: 18] = 18'h3FFFF;
    row[72 +: 18] = 18'd6;
    row[90 +: 18] = -18'sd6;
    row[108 +: 18] = 18'h1FFFE;
    row[126 +: 18] = 18'd5;
    normalise_row(row, words, exponent);
    if (exponent != 4'd0 || words[127:0] != {16'd1, 16'h7FFF, 16'hFFFF, 16'd2, 16'd0, 16'd0, 16'h8000, 16'h7FFF})
      fail("bench normaliser: exponent 0");

    // exponent 1
    row = '0;
    row[0 +: 18] = 18'h0FFFF;
    row[18 +: 18] = 18'h30000;
    row[36 +: 18] = 18'd3;
    row[54 +: 18] = -18'sd3;
    normalise_row(row, words, exponent);
    if (exponent != 4'd1 || words[63:0] != {16'hFFFF, 16'd2, 16'h8000, 16'h7FFF})
      fail("bench normaliser: exponent 1");

    // exponent 5, exact scaling
    row = '0;
    row[0 +: 18] = 18'h00FFF;
    row[18 +: 18] = 18'h3FFFF;
    normalise_row(row, words, exponent);
    if (exponent != 4'd5 || words[31:0] != {16'hFFF8, 16'd32760}) fail("bench normaliser: exponent 5");
  endfunction

  // SCOREBOARD
  typedef struct packed {
    int cycle;
    logic column;
    logic [3:0] index;
    logic [2:0] quad;
    logic [7:0] mask;
    logic measured;  // accepted in a measured window
  } request_t;

  request_t pending_requests [$];

  // rows of the next slot
  logic [127:0] pending_word [8][16][8];
  logic [3:0] pending_exponent [8][16];
  logic [15:0] pending_mask [8];

  // committed quads, one version per quad commit
  logic [127:0] version_word [MAX_VERSIONS][16][8];
  logic [3:0] version_exponent [MAX_VERSIONS][16];
  int version_quad [MAX_VERSIONS];
  int version_state [MAX_VERSIONS];
  int version_count = 0;
  int state_count = 0;

  // Strobes and responses since the last reset or BIST, for the checks of rd_rsp_commit.
  int strobe_cycle [$];
  int strobe_bound [$];
  int strobe_state [$];
  bit strobe_changes [$];
  int response_cycle [$];
  bit response_flag [$];
  int response_floor [$];
  int candidates [$];
  bit free_flag = 1'b0;

  int commit_cycles [$];
  int commit_bounds [$];
  int row_cycles [$];
  int last_strobe_cycle = -1000;
  int last_refused_cycle = -1000;
  logic [7:0] quad_valid = '0;
  logic [7:0] quad_current = '0;
  logic [7:0] slot_incomplete = '0;
  logic [31:0] bist_status_expected = STATUS_CLEARED;
  logic [31:0] scratch_expected = '0;
  int ctrl_reset_count = 0;
  int total_rows = 0;
  int total_strobes = 0;
  int total_responses = 0;
  int total_flags = 0;
  bit row_since_strobe = 1'b0;

  function automatic int commit_count();
    return commit_cycles.size();
  endfunction

  // A request accepted this many cycles after a strobe, or later, must see its commit. Rows count
  // as spaced when none of the last 200 cycles' rows came within 8 cycles of the one before and
  // none was refused, since a refused row means rows are still queued from a burst.
  function automatic int commit_bound();
    bit recent = 1'b0;
    bit spaced = 1'b1;
    int previous = -1000000;
    foreach (row_cycles[i]) begin
      if (cycle - row_cycles[i] < QUIET_ROW_CYCLES) begin
        recent = 1'b1;
        if (row_cycles[i] - previous < 8) spaced = 1'b0;
      end
      previous = row_cycles[i];
    end
    if (cycle - last_refused_cycle < QUIET_ROW_CYCLES) spaced = 1'b0;
    if (!recent && cycle - last_strobe_cycle >= 8) return IDLE_COMMIT_CYCLES;
    if (spaced) return PEAK_COMMIT_CYCLES;
    return BURST_COMMIT_CYCLES;
  endfunction

  function automatic void take_row();
    logic [1023:0] words;
    logic [3:0] exponent;
    int quad;
    int antenna;
    quad = int'(in_quad);
    antenna = int'(in_antenna);
    normalise_row(in_data, words, exponent);
    for (int user = 0; user < 8; user++) pending_word[quad][antenna][user] = words[128*user +: 128];
    pending_exponent[quad][antenna] = exponent;
    pending_mask[quad][antenna] = 1'b1;
    row_since_strobe = 1'b1;
    total_rows++;
    row_cycles.push_back(cycle);
    if (row_cycles.size() > 64) void'(row_cycles.pop_front());
  endfunction

  function automatic void add_version(int quad);
    if (version_count == MAX_VERSIONS) begin
      fail("bench version store is full");
      return;
    end
    for (int antenna = 0; antenna < 16; antenna++) begin
      for (int user = 0; user < 8; user++) version_word[version_count][antenna][user] = pending_word[quad][antenna][user];
      version_exponent[version_count][antenna] = pending_exponent[quad][antenna];
    end
    version_quad[version_count] = quad;
    version_state[version_count] = state_count;
    version_count++;
    quad_valid[quad] = 1'b1;
    quad_current[quad] = ~quad_current[quad];
  endfunction

  function automatic void take_strobe();
    int bound;
    bit changes = 1'b0;
    // A strobe with no row accepted since the previous one, the reset or the BIST is dropped.
    if (!row_since_strobe) return;
    row_since_strobe = 1'b0;
    bound = commit_bound();
    for (int quad = 0; quad < 8; quad++) if (pending_mask[quad] == 16'hFFFF) changes = 1'b1;
    if (changes) state_count++;
    for (int quad = 0; quad < 8; quad++) begin
      if (pending_mask[quad] == 16'hFFFF) add_version(quad);
      else if (pending_mask[quad] != 16'h0) slot_incomplete[quad] = 1'b1;
      pending_mask[quad] = 16'h0;
    end
    strobe_cycle.push_back(cycle);
    strobe_bound.push_back(bound);
    strobe_state.push_back(state_count);
    strobe_changes.push_back(changes);
    commit_cycles.push_back(cycle);
    commit_bounds.push_back(bound);
    last_strobe_cycle = cycle;
    total_strobes++;
  endfunction

  function automatic int find_version(int quad, int state);
    for (int version = version_count - 1; version >= 0; version--)
      if (version_quad[version] == quad && version_state[version] <= state) return version;
    return -1;
  endfunction

  function automatic void expected_response(input request_t request, input int state,
                                            output logic [1023:0] data, output logic [31:0] exponent);
    int version;
    int antenna;
    int user;
    data = '0;
    exponent = '0;
    version = find_version(int'(request.quad), state);
    if (version < 0) return;
    for (int lane = 0; lane < 8; lane++) begin
      if (request.column) begin
        antenna = 8 * int'(request.index[3]) + lane;
        user = int'(request.index[2:0]);
      end else begin
        antenna = int'(request.index);
        user = lane;
      end
      if (request.mask[user]) begin
        data[128*lane +: 128] = version_word[version][antenna][user];
        exponent[4*lane +: 4] = version_exponent[version][antenna];
      end
    end
  endfunction

  function automatic bit response_matches(request_t request, int state);
    logic [1023:0] data;
    logic [31:0] exponent;
    expected_response(request, state, data, exponent);
    return data == rd_rsp_data && exponent == rd_rsp_exponent;
  endfunction

  // Commits a request must see: every strobe whose bound has passed when it is accepted.
  function automatic int lower_state(int request_cycle);
    int result = 0;
    foreach (strobe_cycle[j]) if (strobe_cycle[j] + strobe_bound[j] <= request_cycle) result = strobe_state[j];
    return result;
  endfunction

  // Commits a request may see: strobes sampled no later than its acceptance.
  function automatic int upper_state(int request_cycle);
    int result = 0;
    foreach (strobe_cycle[j]) if (strobe_cycle[j] <= request_cycle) result = strobe_state[j];
    return result;
  endfunction

  function automatic int strobe_of_state(int state);
    foreach (strobe_state[j]) if (strobe_state[j] == state && strobe_changes[j]) return strobe_cycle[j];
    return -1;
  endfunction

  function automatic void report_mismatch(request_t request, int lower, int upper);
    logic [1023:0] data;
    logic [31:0] exponent;
    int reference;
    int shown = 0;
    string seen;
    string direction;
    direction = request.column ? "column" : "row";
    seen = "no committed view (mixed copies or wrong data)";
    for (int state = state_count; state >= 0; state--) begin
      if (response_matches(request, state)) begin
        seen = $sformatf("the view after the commit of the strobe in cycle %0d", strobe_of_state(state));
        if (state == 0) seen = "the view before any commit";
        break;
      end
    end
    reference = rd_rsp_commit ? upper : candidates[0];
    if (reference < lower) reference = lower;
    if (reference > upper) reference = upper;
    fail($sformatf("%s read index %0d quad %0d mask %02h accepted in cycle %0d: rd_rsp_commit=%0b, data equals %s, expected a view after strobes %0d..%0d",
                   direction, request.index, request.quad, request.mask, request.cycle,
                   rd_rsp_commit, seen, strobe_of_state(lower), strobe_of_state(upper)));
    expected_response(request, reference, data, exponent);
    for (int lane = 0; lane < 8 && shown < 3; lane++) begin
      if (data[128*lane +: 128] != rd_rsp_data[128*lane +: 128] || exponent[4*lane +: 4] != rd_rsp_exponent[4*lane +: 4]) begin
        $display("  lane %0d: expected data %032h exponent %h, actual %032h exponent %h", lane,
                 data[128*lane +: 128], exponent[4*lane +: 4], rd_rsp_data[128*lane +: 128], rd_rsp_exponent[4*lane +: 4]);
        shown++;
      end
    end
  endfunction

  // A response without rd_rsp_commit sees exactly the commits of the previous one. With the flag it
  // may see more. Candidates are the views the slice may have shown so far.
  function automatic void verify_response(request_t request);
    int lower;
    int upper;
    int first;
    int accepted [$];
    lower = lower_state(request.cycle);
    upper = upper_state(request.cycle);
    if (!rd_rsp_commit) begin
      foreach (candidates[i])
        if (candidates[i] >= lower && candidates[i] <= upper && response_matches(request, candidates[i]))
          accepted.push_back(candidates[i]);
    end else begin
      first = (candidates[0] > lower) ? candidates[0] : lower;
      for (int state = first; state <= upper; state++)
        if (response_matches(request, state)) accepted.push_back(state);
    end
    if (accepted.size() == 0) begin
      report_mismatch(request, lower, upper);
      accepted.push_back(upper);
    end
    candidates = accepted;

    // A read of a quad that has not committed enables no macro, so it would understate the
    // power measured over the window.
    if (request.measured && find_version(int'(request.quad), candidates[0]) < 0)
      fail($sformatf("read (column %0b index %0d quad %0d) accepted in cycle %0d in the measured window found the quad not committed",
                     request.column, request.index, request.quad, request.cycle));
    total_responses++;
    if (rd_rsp_commit) total_flags++;
    response_cycle.push_back(request.cycle);
    response_flag.push_back(rd_rsp_commit);
    response_floor.push_back(candidates[0]);
  endfunction

  // At the end of an epoch (reset, BIST or end of run) every rd_rsp_commit must have had a commit to
  // report, and a commit with strobes well apart is reported exactly once. Returns 1 when a strobe
  // was still unreported.
  function automatic bit close_epoch();
    int settle [$];
    int found;
    int flags;
    bit unsettled = 1'b0;
    bit spare;
    bit open;
    bit isolated;
    spare = free_flag;
    for (int j = 0; j < strobe_cycle.size(); j++) begin
      found = -1;
      for (int r = 0; r < response_cycle.size(); r++) begin
        if (response_cycle[r] >= strobe_cycle[j] + strobe_bound[j]
            || (strobe_changes[j] && response_floor[r] >= strobe_state[j])) begin
          found = r;
          break;
        end
      end
      settle.push_back(found);
      if (found < 0) unsettled = 1'b1;
    end

    // flags with nothing to report
    for (int r = 0; r < response_cycle.size(); r++) begin
      if (!response_flag[r]) continue;
      open = 1'b0;
      for (int j = 0; j < strobe_cycle.size(); j++)
        if (strobe_cycle[j] <= response_cycle[r] && (settle[j] < 0 || settle[j] >= r)) open = 1'b1;
      if (!open) begin
        if (spare) spare = 1'b0;
        else fail($sformatf("rd_rsp_commit high on the response to the request of cycle %0d with no unreported commit", response_cycle[r]));
      end
    end

    // isolated commits reported once
    for (int j = 0; j < strobe_cycle.size(); j++) begin
      isolated = strobe_changes[j] && settle[j] >= 0;
      if (j == 0 && free_flag) isolated = 1'b0;
      if (j > 0 && (settle[j-1] < 0 || response_cycle[settle[j-1]] >= strobe_cycle[j])) isolated = 1'b0;
      if (isolated && j + 1 < strobe_cycle.size() && response_cycle[settle[j]] >= strobe_cycle[j+1]) isolated = 1'b0;
      if (!isolated) continue;
      flags = 0;
      for (int r = 0; r <= settle[j]; r++) if (response_flag[r] && response_cycle[r] >= strobe_cycle[j]) flags++;
      if (flags != 1)
        fail($sformatf("the commit of the strobe in cycle %0d was reported by %0d responses (rd_rsp_commit), expected 1", strobe_cycle[j], flags));
    end
    return unsettled;
  endfunction

  function automatic void clear_views();
    version_count = 0;
    state_count = 0;
    strobe_cycle.delete();
    strobe_bound.delete();
    strobe_state.delete();
    strobe_changes.delete();
    response_cycle.delete();
    response_flag.delete();
    response_floor.delete();
    candidates.delete();
    candidates.push_back(0);
    for (int quad = 0; quad < 8; quad++) pending_mask[quad] = 16'h0;
    quad_valid = '0;
    quad_current = '0;
  endfunction

  // CORE MONITOR
  bit core_up = 1'b0;
  int core_edges_after_release = 0;
  int core_reset_cycle = 0;
  bit monitor_in_taken = 1'b0;
  bit monitor_request_taken = 1'b0;
  int last_ready_low_cycle = -100;
  bit bist_requested = 1'b0;
  bit bist_guard = 1'b0;
  int bist_guard_start = 0;
  int bist_reference = 0;
  int bist_end_cycle = -1;
  bit start_watch = 1'b0;
  bit start_quiet = 1'b0;
  int start_address_cycle = -1;
  int start_data_cycle = -1;
  int start_write_cycle = -1;
  int start_ready_cycle = -1;
  bit measure_active = 1'b0;
  bit measured_window = 1'b0;
  int measure_cycles = 0;
  logic [7:0] measure_window = '0;
  int min_reads = 8;
  int max_latency = 0;
  bit ready_low_record = 1'b0;
  int ready_low_cycles [$];
  bit window_record = 1'b0;
  int window_count = 0;
  logic [7:0] window_bits = '0;
  int window_min_reads = 8;
  bit quiet_check = 1'b0;
  bit quiet_valid = 1'b0;
  logic [1023:0] quiet_data = '0;
  logic [31:0] quiet_exponent = '0;
  logic [3:0] quiet_controls = '0;

  function automatic void core_reset_model();
    free_flag = close_epoch();
    clear_views();
    pending_requests.delete();
    commit_cycles.delete();
    commit_bounds.delete();
    row_cycles.delete();
    row_since_strobe = 1'b0;
    slot_incomplete = '0;
    last_strobe_cycle = -1000;
    last_refused_cycle = -1000;
    last_ready_low_cycle = -100;
    bist_guard = 1'b0;
    bist_requested = 1'b0;
    start_watch = 1'b0;
    start_ready_cycle = -1;
    bist_status_expected = STATUS_CLEARED;
    core_up = 1'b0;
    core_edges_after_release = 0;
    core_reset_cycle = cycle;
  endfunction

  function automatic void finish_bist_model();
    row_since_strobe = 1'b0;
    free_flag = close_epoch();
    clear_views();
    bist_guard = 1'b0;
    bist_requested = 1'b0;
  endfunction

  function automatic void check_response_port();
    request_t request;
    int latency;
    while (pending_requests.size() > 0 && pending_requests[0].cycle + LATENCY < cycle) begin
      fail($sformatf("rd_rsp_valid low in cycle %0d, the response cycle of the request accepted in cycle %0d",
                     pending_requests[0].cycle + LATENCY, pending_requests[0].cycle));
      void'(pending_requests.pop_front());
    end
    if (!rd_rsp_valid) return;
    if (pending_requests.size() == 0) begin
      fail("rd_rsp_valid high with no request outstanding");
      return;
    end
    request = pending_requests.pop_front();
    latency = cycle - request.cycle;
    if (latency > max_latency) max_latency = latency;
    if (latency != LATENCY) fail($sformatf("response after %0d cycles to the request accepted in cycle %0d, expected %0d", latency, request.cycle, LATENCY));
    verify_response(request);
  endfunction

  function automatic void core_monitor();
    request_t request;
    if (!rst_n) begin
      if (in_ready) fail("in_ready high at a clk edge while rst_n is asserted");
      if (rd_req_ready) fail("rd_req_ready high at a clk edge while rst_n is asserted");
      if (rd_rsp_valid) fail("rd_rsp_valid high at a clk edge while rst_n is asserted");
      return;
    end

    // recovery after reset
    if (!core_up) begin
      core_edges_after_release++;
      if (in_ready && rd_req_ready) core_up = 1'b1;
      else if (core_edges_after_release == CORE_RECOVERY_CYCLES + 1)
        fail("in_ready and rd_req_ready not both high within 6 cycles after rst_n rose");
    end

    // BIST end at the ports
    // The test is timed to the cycle in which both ready outputs are high again, since the
    // 64-cycle poll of BIST_STATUS is too coarse to time it.
    if (bist_guard && cycle >= bist_guard_start && bist_end_cycle < 0 && in_ready && rd_req_ready) bist_end_cycle = cycle;

    // BIST interlock
    if (bist_guard && cycle >= bist_guard_start && (monitor_in_taken || monitor_request_taken)) begin
      if (cycle < bist_reference + MARCH_CYCLES)
        fail($sformatf("%s accepted %0d cycles after the BIST start, while the test must still hold the ready outputs low",
                       monitor_in_taken ? "row" : "read request", cycle - bist_reference));
      finish_bist_model();
    end

    // ready outputs after a START write
    if (start_ready_cycle >= 0 && cycle > start_ready_cycle) begin
      if (cycle < start_ready_cycle + START_READY_CYCLES) begin
        if (start_quiet && !(in_ready && rd_req_ready))
          fail($sformatf("in_ready %0b rd_req_ready %0b %0d cycles after the START write, expected both high until %0d cycles after it",
                         in_ready, rd_req_ready, cycle - start_ready_cycle, START_READY_CYCLES - 1));
      end else begin
        if (in_ready || rd_req_ready)
          fail($sformatf("in_ready %0b rd_req_ready %0b %0d cycles after the START write, expected both low",
                         in_ready, rd_req_ready, cycle - start_ready_cycle));
        start_ready_cycle = -1;
      end
    end

    check_response_port();
    if (monitor_in_taken) take_row();
    if (in_valid && !in_ready) last_refused_cycle = cycle;
    if (slot_strobe && !(bist_guard && cycle >= bist_guard_start)) take_strobe();
    if (monitor_request_taken) begin
      request.cycle = cycle;
      request.column = rd_req_column;
      request.index = rd_req_index;
      request.quad = rd_req_quad;
      request.mask = rd_req_user_mask;
      request.measured = measured_window;
      pending_requests.push_back(request);
    end

    // forced write slots never twice in 8 cycles
    if (core_up && !bist_requested && !rd_req_ready) begin
      if (cycle - last_ready_low_cycle < 8)
        fail($sformatf("rd_req_ready low in cycles %0d and %0d, twice in 8 cycles", last_ready_low_cycle, cycle));
      last_ready_low_cycle = cycle;
      if (ready_low_record) ready_low_cycles.push_back(cycle);
    end
    if (window_record) begin
      window_bits = {window_bits[6:0], monitor_request_taken};
      window_count++;
      if (window_count >= 8 && $countones(window_bits) < window_min_reads) window_min_reads = $countones(window_bits);
    end

    // throughput
    if (measure_active) begin
      if (!rd_req_valid) fail("bench offered no request during the throughput measurement");
      measure_window = {measure_window[6:0], monitor_request_taken};
      measure_cycles++;
      if (measure_cycles >= 8 && $countones(measure_window) < min_reads) min_reads = $countones(measure_window);
    end

    // idle outputs
    if (quiet_check) begin
      if (quiet_valid && (rd_rsp_data != quiet_data || rd_rsp_exponent != quiet_exponent
                          || {rd_rsp_valid, rd_rsp_commit, in_ready, rd_req_ready} != quiet_controls))
        fail("an output changed in the idle run");
      if (rd_rsp_valid || rd_rsp_commit || !in_ready || !rd_req_ready) fail("outputs not quiet in the idle run");
      quiet_valid = 1'b1;
      quiet_data = rd_rsp_data;
      quiet_exponent = rd_rsp_exponent;
      quiet_controls = {rd_rsp_valid, rd_rsp_commit, in_ready, rd_req_ready};
    end else begin
      quiet_valid = 1'b0;
    end
  endfunction

  // The clock process toggles ctrl_clk before this block runs, so ctrl_clk is high here only
  // at an aligned edge, the only edge at which an AXI handshake counts.
  function automatic void watch_start_write();
    if (axi_awvalid && axi_awready) start_address_cycle = cycle;
    if (axi_wvalid && axi_wready) start_data_cycle = cycle;
    if (start_address_cycle < 0 || start_data_cycle < 0) return;
    start_write_cycle = (start_address_cycle > start_data_cycle) ? start_address_cycle : start_data_cycle;
    start_ready_cycle = start_write_cycle;
    start_watch = 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    monitor_in_taken = in_valid && in_ready;
    monitor_request_taken = rd_req_valid && rd_req_ready;
    if (start_watch && ctrl_clk && rst_n) watch_start_write();
    if (checks_enabled) core_monitor();
    if (cycle >= watchdog_cycles && !finishing) begin
      fail("watchdog: the run did not end in time");
      finish_run();
    end
  end

  always @(negedge rst_n) core_reset_model();

  // AXI MONITOR
  bit axi_aw_taken = 1'b0;
  bit axi_w_taken = 1'b0;
  bit axi_b_taken = 1'b0;
  bit axi_ar_taken = 1'b0;
  bit axi_r_taken = 1'b0;
  logic [1:0] axi_b_response = '0;
  logic [31:0] axi_r_data = '0;
  logic [1:0] axi_r_response = '0;
  int axi_write_addresses = 0;
  int axi_write_data = 0;
  int axi_reads = 0;
  int axi_aw_edge = 0;
  int axi_w_edge = 0;
  int axi_ar_edge = 0;
  bit previous_b_wait = 1'b0;
  logic [1:0] previous_bresp = '0;
  bit previous_r_wait = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic [1:0] previous_rresp = '0;

  function automatic void axi_monitor();
    if (!ctrl_rst_n) begin
      if (axi_awready || axi_wready || axi_arready) fail("an AXI ready output high at a ctrl_clk edge while ctrl_rst_n is asserted");
      if (axi_bvalid || axi_rvalid) fail("an AXI response valid at a ctrl_clk edge while ctrl_rst_n is asserted");
      previous_b_wait = 1'b0;
      previous_r_wait = 1'b0;
      return;
    end
    if (axi_bvalid && !(axi_write_addresses > 0 && axi_write_data > 0)) fail("axi_bvalid high before the write address and data were taken");
    if (axi_rvalid && axi_reads == 0) fail("axi_rvalid high with no read outstanding");
    if (previous_b_wait && (!axi_bvalid || axi_bresp != previous_bresp)) fail("write response dropped or changed before axi_bready");
    if (previous_r_wait && (!axi_rvalid || axi_rdata != previous_rdata || axi_rresp != previous_rresp))
      fail("read response dropped or changed before axi_rready");
    if (axi_aw_taken) begin
      axi_write_addresses++;
      axi_aw_edge = ctrl_edge;
    end
    if (axi_w_taken) begin
      axi_write_data++;
      axi_w_edge = ctrl_edge;
    end
    if (axi_ar_taken) begin
      axi_reads++;
      axi_ar_edge = ctrl_edge;
    end
    if (axi_b_taken) begin
      axi_b_response = axi_bresp;
      axi_write_addresses--;
      axi_write_data--;
    end
    if (axi_r_taken) begin
      axi_r_data = axi_rdata;
      axi_r_response = axi_rresp;
      axi_reads--;
    end
    previous_b_wait = axi_bvalid && !axi_bready;
    previous_bresp = axi_bresp;
    previous_r_wait = axi_rvalid && !axi_rready;
    previous_rdata = axi_rdata;
    previous_rresp = axi_rresp;
  endfunction

  always @(posedge ctrl_clk) begin
    ctrl_edge = ctrl_edge + 1;
    axi_aw_taken = axi_awvalid && axi_awready;
    axi_w_taken = axi_wvalid && axi_wready;
    axi_b_taken = axi_bvalid && axi_bready;
    axi_ar_taken = axi_arvalid && axi_arready;
    axi_r_taken = axi_rvalid && axi_rready;
    if (checks_enabled) axi_monitor();
  end

  always @(negedge ctrl_rst_n) begin
    scratch_expected = '0;
    axi_write_addresses = 0;
    axi_write_data = 0;
    axi_reads = 0;
    ctrl_reset_count++;
  end

  // READ REQUESTS
  int request_mode = REQUESTS_OFF;
  int request_mix = MIX_ALL;
  int request_rate = 100;
  int focus_quad = 0;
  int focus_first = 0;
  int focus_second = 0;
  int sweep_position = 0;
  int held_reads = 0;
  logic [7:0] previous_mask = '0;
  int window_first [$];
  int window_last [$];

  // A request in every cycle of the windows, given in cycles as the monitor counts them.
  function automatic bit in_window(int request_cycle);
    foreach (window_first[i]) if (request_cycle >= window_first[i] && request_cycle <= window_last[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void request_windows_clear();
    window_first.delete();
    window_last.delete();
  endfunction

  function automatic void request_window(int first, int last);
    window_first.push_back(first);
    window_last.push_back(last);
  endfunction

  function automatic bit offer_request();
    case (request_mode)
      REQUESTS_EVERY: return 1'b1;
      REQUESTS_RANDOM: return random_below(100) < request_rate;
      REQUESTS_SWEEP: return sweep_position < 128;
      REQUESTS_WINDOWS: return in_window(cycle + 1);
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [7:0] random_mask();
    logic [31:0] word;
    word = random_word();
    case (word[2:0])
      3'd0: return 8'hFF;
      3'd1: return 8'h00;
      3'd2: return 8'h01 << word[5:3];
      3'd3: return ~(8'h01 << word[5:3]);
      3'd4: return ~previous_mask;
      default: return word[15:8];
    endcase
  endfunction

  // The user whose column in one tile holds the most zero words in the newest copy of the quad.
  function automatic int zero_column_user(int quad, int tile);
    int version;
    int first;
    int user;
    int count;
    int most = -1;
    int best = 0;
    first = random_below(8);
    version = find_version(quad, state_count);
    if (version < 0) return first;
    for (int step = 0; step < 8; step++) begin
      user = (first + step) % 8;
      count = 0;
      for (int lane = 0; lane < 8; lane++) if (version_word[version][8*tile + lane][user] == '0) count++;
      if (count > most) begin
        most = count;
        best = user;
      end
    end
    return best;
  endfunction

  function automatic void choose_request();
    logic [31:0] word;
    int antenna;
    word = random_word();
    if (request_mode == REQUESTS_SWEEP) begin
      rd_req_column = 1'b0;
      rd_req_index = 4'(sweep_position % 16);
      rd_req_quad = 3'(sweep_position / 16);
      rd_req_user_mask = 8'hFF;
      sweep_position++;
      return;
    end
    case (request_mix)
      MIX_TWO_USER: begin
        rd_req_column = 1'b0;
        rd_req_index = word[3:0];
        rd_req_quad = word[6:4];
        rd_req_user_mask = 8'h03;
      end
      MIX_DIRECT: begin
        antenna = word[7] ? focus_second : focus_first;
        rd_req_quad = 3'(focus_quad);
        rd_req_column = word[8];
        rd_req_index = word[8] ? {4'(antenna) >> 3, word[11:9]} : 4'(antenna);
        rd_req_user_mask = 8'hFF;
      end
      MIX_FOCUS: begin
        antenna = word[7] ? focus_second : focus_first;
        rd_req_quad = (word[31:28] < 4'd13) ? 3'(focus_quad) : word[6:4];
        rd_req_column = ~word[8];
        rd_req_index = word[8] ? 4'(antenna) : {4'(antenna) >> 3, word[11:9]};
        rd_req_user_mask = word[12] ? 8'hFF : word[20:13];
      end
      // A target is held for up to four reads with a new mask on each, so that lanes turn
      // on and off and zero words follow nonzero ones in the same lane.
      MIX_ZERO_USERS: begin
        if (held_reads > 0) begin
          held_reads--;
        end else begin
          held_reads = random_below(4);
          rd_req_column = word[0];
          rd_req_index = word[4:1];
          rd_req_quad = word[7:5];
          if (word[9:8] == 2'd0) begin
            rd_req_column = 1'b1;
            rd_req_index = {word[4], 3'(zero_column_user(int'(word[7:5]), int'(word[4])))};
          end
        end
        rd_req_user_mask = random_mask();
        previous_mask = rd_req_user_mask;
      end
      // Full load: rows and columns at random, every user read.
      MIX_EVERY_USER: begin
        rd_req_column = word[0];
        rd_req_index = word[4:1];
        rd_req_quad = word[7:5];
        rd_req_user_mask = 8'hFF;
      end
      default: begin
        rd_req_column = word[0];
        rd_req_index = word[4:1];
        rd_req_quad = word[7:5];
        rd_req_user_mask = (word[9:8] == 2'd0) ? 8'hFF : word[17:10];
      end
    endcase
  endfunction

  always @(negedge clk) begin
    if (request_mode == REQUESTS_OFF || (request_mode == REQUESTS_WINDOWS && !in_window(cycle + 1))) begin
      rd_req_valid = 1'b0;
    end else if (monitor_request_taken || !rd_req_valid) begin
      if (offer_request()) begin
        rd_req_valid = 1'b1;
        choose_request();
      end else begin
        rd_req_valid = 1'b0;
      end
    end
  end

  // ROWS
  int row_mode = ROWS_OFF;
  int row_data_kind = DATA_RANDOM;
  bit rows_expect_ready = 1'b0;
  bit rows_idle = 1'b1;
  bit rows_pause_after_slot = 1'b0;
  bit rows_paused = 1'b0;
  int peak_slots_left = 0;
  int peak_next_quad = 0;
  int peak_incomplete_every = 0;
  int slot_count = 0;

  // ZERO USERS
  // A register slice that is not clocked when its new data is zero keeps stale data. These
  // rows zero random sets of users, swing one user between zero and full scale from row to
  // row, and hold one user at zero over a run of rows.
  int swing_user = 0;
  int swing_rows = 0;
  bit swing_zero = 1'b0;
  int zero_run_user = 0;
  int zero_run_rows = 0;

  function automatic logic [1151:0] zero_users(logic [1151:0] row);
    logic [7:0] zero;
    logic [7:0] full;
    logic [31:0] word;
    int pick;
    bit run;
    pick = random_below(16);
    word = random_word();
    full = '0;
    case (pick)
      0: zero = 8'hFF;
      1: zero = 8'h00;
      2, 3: zero = 8'h01 << word[2:0];
      4, 5: zero = ~(8'h01 << word[2:0]);
      default: zero = word[15:8];
    endcase

    // zero run and swing, left out of the rows with all or no users zero
    if (pick > 1) begin
      if (zero_run_rows == 0 && random_below(6) == 0) begin
        zero_run_user = random_below(8);
        zero_run_rows = (random_below(3) == 0) ? 16 : 2 + random_below(4);
      end
      run = zero_run_rows > 0;
      if (run) begin
        zero[zero_run_user] = 1'b1;
        zero_run_rows--;
      end
      if (swing_rows == 0) begin
        swing_user = random_below(8);
        swing_rows = 8 + random_below(24);
      end
      swing_rows--;
      swing_zero = ~swing_zero;
      if (!(run && swing_user == zero_run_user)) begin
        zero[swing_user] = swing_zero;
        full[swing_user] = ~swing_zero;
      end
    end

    /*verilator unroll_disable*/
    for (int user = 0; user < 8; user++) begin
      if (zero[user]) row[144*user +: 144] = '0;
      if (full[user]) begin
        /*verilator unroll_disable*/
        for (int component = 0; component < 8; component++) begin
          word = random_word();
          row[144*user + 18*component +: 18] = word[0] ? 18'h1FFFF : 18'h20000;
        end
      end
    end
    return row;
  endfunction

  function automatic logic [1151:0] random_row(int kind);
    logic [1151:0] row;
    logic [31:0] word;
    logic signed [17:0] value;
    int style;
    int shift;
    row = '0;
    style = random_below(20);
    shift = random_below(18);
    if (style == 1) row = '1;
    if (style >= 2) begin
      /*verilator unroll_disable*/
      for (int component = 0; component < 64; component++) begin
        word = random_word();
        value = $signed(word[17:0]) >>> shift;
        if (style == 2) value = (word[19:18] == 2'd0) ? 18'sh1FFFF : (word[19:18] == 2'd1) ? -18'sh20000 : $signed(word[17:0]);
        row[18*component +: 18] = value;
      end
    end
    if (kind == DATA_TWO_USER) row[1151:288] = '0;
    return row;
  endfunction

  function automatic void shuffle(ref int order [16]);
    int other;
    int swap;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) order[i] = i;
    /*verilator unroll_disable*/
    for (int i = 15; i > 0; i--) begin
      other = random_below(i + 1);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
  endfunction

  // Offers one row from a clk falling edge and returns at the falling edge after it was taken. A
  // strobe requested with the row is driven for exactly the row's first cycle, or with
  // STROBE_TAKEN in the cycle that takes the row.
  task automatic row_offer(input int antenna, input int quad, input logic [1151:0] data,
                           input bit expect_ready, input int strobe_source);
    bit complained = 1'b0;
    in_valid = 1'b1;
    in_antenna = 4'(antenna);
    in_quad = 3'(quad);
    in_data = data;
    if (strobe_source == STROBE_ROWS) slot_strobe_rows = core_up;
    if (strobe_source == STROBE_MAIN) slot_strobe_main = core_up;
    if (strobe_source == STROBE_TAKEN) slot_strobe_main = core_up && in_ready;
    forever begin
      @(negedge clk);
      if (strobe_source == STROBE_ROWS) slot_strobe_rows = 1'b0;
      if (strobe_source == STROBE_MAIN || strobe_source == STROBE_TAKEN) slot_strobe_main = 1'b0;
      if (monitor_in_taken) break;
      if (strobe_source == STROBE_TAKEN) slot_strobe_main = core_up && in_ready;
      if (expect_ready && rows_expect_ready && !complained) begin
        fail($sformatf("in_ready low when a row is offered at the peak rate (antenna %0d quad %0d)", antenna, quad));
        complained = 1'b1;
      end
    end
    in_valid = 1'b0;
  endtask

  task automatic pulse_strobe_rows();
    slot_strobe_rows = core_up;
    @(negedge clk);
    slot_strobe_rows = 1'b0;
  endtask

  task automatic pulse_strobe_main();
    slot_strobe_main = core_up;
    @(negedge clk);
    slot_strobe_main = 1'b0;
  endtask

  // One slot of one quad at one row every 8 cycles, closed by a strobe 0 to 7 cycles after the last row.
  task automatic peak_slot();
    int order [16];
    int quad;
    int rows;
    int delay;
    quad = peak_next_quad;
    peak_next_quad = (peak_next_quad + 1) % 8;
    slot_count++;
    rows = (peak_incomplete_every > 0 && slot_count % peak_incomplete_every == 0) ? 15 : 16;
    delay = random_below(8);
    shuffle(order);
    for (int i = 0; i < rows; i++) begin
      if (i == rows - 1 && delay == 0) begin
        row_offer(order[i], quad, random_row(row_data_kind), 1'b1, STROBE_ROWS);
        wait_cycles(7);
      end else if (i == rows - 1) begin
        row_offer(order[i], quad, random_row(row_data_kind), 1'b1, STROBE_NONE);
        wait_cycles(delay - 1);
        pulse_strobe_rows();
        wait_cycles(7 - delay);
      end else begin
        row_offer(order[i], quad, random_row(row_data_kind), 1'b1, STROBE_NONE);
        wait_cycles(7);
      end
    end
    peak_slots_left--;
    if (peak_slots_left <= 0) row_mode = ROWS_OFF;
  endtask

  function automatic int random_gap();
    int pick;
    pick = random_below(10);
    if (pick < 4) return 0;
    if (pick < 7) return 1 + random_below(3);
    if (pick < 9) return 6 + random_below(8);
    return 20 + random_below(30);
  endfunction

  // Rows in bursts and gaps, with missing, repeated and stray rows and strobes at random places.
  task automatic random_slot();
    int order [16];
    int quad;
    int stray_quad;
    int rows;
    int style;
    int closing;
    int antenna;
    int row_quad;
    logic [1151:0] row;
    quad = random_below(8);
    stray_quad = random_below(8);
    style = random_below(10);
    closing = random_below(10);
    rows = (style == 0) ? 8 + random_below(8) : 16;
    shuffle(order);
    slot_count++;
    for (int i = 0; i < rows; i++) begin
      antenna = order[i];
      row_quad = quad;
      if (style == 1 && random_below(4) == 0) antenna = order[random_below(i + 1)];
      if (style == 2 && random_below(3) == 0) row_quad = stray_quad;
      wait_cycles(random_gap());
      if (row_mode != ROWS_RANDOM) return;
      row = random_row(row_data_kind);
      if (row_data_kind == DATA_ZERO_USERS) row = zero_users(row);
      row_offer(antenna, row_quad, row, 1'b0, (i == rows - 1 && closing == 7) ? STROBE_ROWS : STROBE_NONE);
    end
    if (closing < 6) begin
      wait_cycles(random_below(20));
      pulse_strobe_rows();
    end else if (closing == 6) begin
      pulse_strobe_rows();
      wait_cycles(random_below(3));
      pulse_strobe_rows();
    end
  endtask

  task automatic row_engine();
    forever begin
      if (rows_pause_after_slot) begin
        rows_paused = 1'b1;
        rows_idle = 1'b1;
        @(negedge clk);
        continue;
      end
      rows_paused = 1'b0;
      case (row_mode)
        ROWS_PEAK: begin
          rows_idle = 1'b0;
          peak_slot();
        end
        ROWS_RANDOM: begin
          rows_idle = 1'b0;
          random_slot();
        end
        ROWS_STREAM: begin
          rows_idle = 1'b0;
          row_offer(random_below(16), random_below(8), random_row(row_data_kind), 1'b0, STROBE_NONE);
        end
        default: begin
          rows_idle = 1'b1;
          @(negedge clk);
        end
      endcase
    end
  endtask

  task automatic stop_rows();
    row_mode = ROWS_OFF;
    @(negedge clk);
    while (!rows_idle) @(negedge clk);
  endtask

  // Rows of one quad from the main sequence, in random order.
  task automatic write_quad(int quad, logic [15:0] antennas);
    int order [16];
    shuffle(order);
    for (int i = 0; i < 16; i++)
      if (antennas[order[i]]) row_offer(order[i], quad, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
  endtask

  // Stops the row engine at the end of the current slot and returns right after the slot's strobe.
  // The flag is set just after a row was taken, when the engine is inside a slot.
  task automatic pause_rows_at_strobe();
    int seen;
    seen = last_strobe_cycle;
    @(negedge clk);
    while (!monitor_in_taken) @(negedge clk);
    rows_pause_after_slot = 1'b1;
    while (last_strobe_cycle == seen) @(negedge clk);
  endtask

  task automatic wait_settled();
    while (commit_cycles.size() > 0 && cycle < commit_cycles[commit_cycles.size() - 1] + commit_bounds[commit_bounds.size() - 1] + 8)
      @(negedge clk);
  endtask

  // Returns at the clk falling edge before the given cycle, so inputs driven then are sampled in it.
  task automatic wait_until(int target);
    if (cycle >= target) fail($sformatf("bench: case timing, cycle %0d has passed", target));
    while (cycle < target - 1) @(negedge clk);
  endtask

  // A row offered from the given cycle on. Returns the cycle in which it was taken.
  task automatic row_at(input int target, input int antenna, input int quad, input logic [1151:0] data,
                        input bit strobe, output int taken);
    wait_until(target);
    row_offer(antenna, quad, data, 1'b0, strobe ? STROBE_MAIN : STROBE_NONE);
    taken = cycle;
  endtask

  task automatic strobe_at(int target);
    wait_until(target);
    pulse_strobe_main();
  endtask

  // Random components under exactly the given exponent.
  function automatic logic [1151:0] row_with_exponent(int exponent);
    logic [1151:0] row;
    logic [31:0] word;
    logic signed [17:0] value;
    /*verilator unroll_disable*/
    for (int component = 0; component < 64; component++) begin
      word = random_word();
      value = $signed(word[17:0]) >>> exponent;
      row[18*component +: 18] = value;
    end
    if (exponent < 15) row[18*random_below(64) +: 18] = 18'd1 << (16 - exponent);
    return row;
  endfunction

  // Rows of one quad back to back with no requests, then time to drain.
  task automatic fill_quad(int quad, logic [15:0] antennas);
    request_mode = REQUESTS_OFF;
    write_quad(quad, antennas);
    wait_cycles(16);
  endtask

  // Every quad written back to back and committed by one strobe, before a measured window opens.
  task automatic fill_every_quad();
    request_mode = REQUESTS_OFF;
    for (int quad = 0; quad < 8; quad++) write_quad(quad, 16'hFFFF);
    pulse_strobe_main();
    wait_settled();
    check_core_registers();
  endtask

  // AXI MASTER
  // Inputs change at the clk falling edge in the first half of a ctrl_clk cycle.
  task automatic ctrl_step();
    @(negedge clk);
    while (!ctrl_clk) @(negedge clk);
  endtask

  task automatic axi_address_phase(input logic [7:0] address, input int delay, output bit done);
    done = 1'b0;
    repeat (delay) ctrl_step();
    if (!ctrl_rst_n) return;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    for (int count = 0; count < AXI_TIMEOUT_CYCLES; count++) begin
      ctrl_step();
      if (!ctrl_rst_n) break;
      if (axi_aw_taken) begin
        done = 1'b1;
        break;
      end
    end
    axi_awvalid = 1'b0;
    if (!done && ctrl_rst_n) fail($sformatf("AXI write address %02h not taken", address));
  endtask

  task automatic axi_data_phase(input logic [31:0] data, input logic [3:0] strobe, input int delay, output bit done);
    done = 1'b0;
    repeat (delay) ctrl_step();
    if (!ctrl_rst_n) return;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    for (int count = 0; count < AXI_TIMEOUT_CYCLES; count++) begin
      ctrl_step();
      if (!ctrl_rst_n) break;
      if (axi_w_taken) begin
        done = 1'b1;
        break;
      end
    end
    axi_wvalid = 1'b0;
    if (!done && ctrl_rst_n) fail("AXI write data not taken");
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    int resets;
    resets = ctrl_reset_count;
    address_delay = (order == 2) ? 1 + random_below(3) : 0;
    data_delay = (order == 1) ? 1 + random_below(3) : 0;
    completed = 1'b0;
    response = 2'b11;
    ctrl_step();
    fork
      axi_address_phase(address, address_delay, address_done);
      axi_data_phase(data, strobe, data_delay, data_done);
    join
    if (!(address_done && data_done)) return;
    repeat (random_below(3)) ctrl_step();
    axi_bready = 1'b1;
    for (int count = 0; count < AXI_TIMEOUT_CYCLES; count++) begin
      ctrl_step();
      if (!ctrl_rst_n) break;
      if (axi_b_taken) begin
        completed = (resets == ctrl_reset_count);
        response = axi_b_response;
        break;
      end
    end
    axi_bready = 1'b0;
    if (!completed && ctrl_rst_n && resets == ctrl_reset_count) fail($sformatf("no AXI write response for address %02h", address));
    if (completed && address == SCRATCH_ADDRESS && strobe == 4'hF && response == OKAY) scratch_expected = data;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    bit address_done;
    int resets;
    resets = ctrl_reset_count;
    completed = 1'b0;
    address_done = 1'b0;
    response = 2'b11;
    data = '0;
    ctrl_step();
    if (!ctrl_rst_n) return;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    for (int count = 0; count < AXI_TIMEOUT_CYCLES; count++) begin
      ctrl_step();
      if (!ctrl_rst_n) break;
      if (axi_ar_taken) begin
        address_done = 1'b1;
        break;
      end
    end
    axi_arvalid = 1'b0;
    if (!address_done) begin
      if (ctrl_rst_n) fail($sformatf("AXI read address %02h not taken", address));
      return;
    end
    repeat (random_below(3)) ctrl_step();
    axi_rready = 1'b1;
    for (int count = 0; count < AXI_TIMEOUT_CYCLES; count++) begin
      ctrl_step();
      if (!ctrl_rst_n) break;
      if (axi_r_taken) begin
        completed = (resets == ctrl_reset_count);
        data = axi_r_data;
        response = axi_r_response;
        break;
      end
    end
    axi_rready = 1'b0;
    if (!completed && ctrl_rst_n && resets == ctrl_reset_count) fail($sformatf("no AXI read response for address %02h", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed) return;
    if (response != OKAY || data != expected)
      fail($sformatf("%s read %08h response %0d, expected %08h OKAY", name, data, response, expected));
  endtask

  task automatic expect_read_error(input logic [7:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && (response != SLVERR || data != '0))
      fail($sformatf("read of %02h gave %08h response %0d, expected 0 and SLVERR", address, data, response));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit completed;
    axi_write(address, value, strobe, random_below(3), response, completed);
    if (completed && response != expected)
      fail($sformatf("write of %08h strobe %h to %02h gave response %0d, expected %0d", value, strobe, address, response, expected));
  endtask

  // One call of expect_register in a loop, since each call is an inlined copy of the read. Every
  // expected value is taken just before its own read.
  task automatic check_core_registers();
    logic [7:0] address;
    logic [31:0] expected;
    string name;
    for (int register_index = 0; register_index < 7; register_index++) begin
      case (register_index)
        0: begin
          address = ID_ADDRESS;
          expected = ID_VALUE;
          name = "ID";
        end
        1: begin
          address = SCRATCH_ADDRESS;
          expected = scratch_expected;
          name = "SCRATCH";
        end
        2: begin
          address = BIST_CONTROL_ADDRESS;
          expected = '0;
          name = "BIST_CONTROL";
        end
        3: begin
          address = BIST_STATUS_ADDRESS;
          expected = bist_status_expected;
          name = "BIST_STATUS";
        end
        4: begin
          address = SLOT_STATUS_ADDRESS;
          expected = {24'h0, slot_incomplete};
          name = "SLOT_STATUS";
        end
        5: begin
          address = QUAD_STATE_ADDRESS;
          expected = {16'h0, quad_current, quad_valid};
          name = "QUAD_STATE";
        end
        default: begin
          address = COMMIT_COUNT_ADDRESS;
          expected = 32'(commit_count() % 65536);
          name = "COMMIT_COUNT";
        end
      endcase
      expect_register(address, expected, name);
    end
  endtask

  // COMMIT_COUNT read while strobes may still be committing: between the commits that must have
  // happened and the strobes sampled so far.
  task automatic check_commit_count_range();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int start;
    int lower = 0;
    int upper = 0;
    start = cycle;
    axi_read(COMMIT_COUNT_ADDRESS, data, response, completed);
    if (!completed || !core_up || cycle - core_reset_cycle < 64) return;
    foreach (commit_cycles[j]) begin
      if (commit_cycles[j] + commit_bounds[j] + 4 <= start) lower++;
      if (commit_cycles[j] <= cycle) upper++;
    end
    if (response != OKAY || int'(data) < lower % 65536 || int'(data) > upper % 65536)
      fail($sformatf("COMMIT_COUNT read %0d response %0d, expected %0d to %0d", data, response, lower, upper));
  endtask

  // Polls COMMIT_COUNT until it shows every strobe so far.
  task automatic wait_commit_count();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int start;
    start = cycle;
    forever begin
      axi_read(COMMIT_COUNT_ADDRESS, data, response, completed);
      if (completed && response == OKAY && int'(data) == commit_count() % 65536) break;
      if (completed && (response != OKAY || int'(data) > commit_count() % 65536)) begin
        fail($sformatf("COMMIT_COUNT read %0d response %0d while %0d strobes were sent", data, response, commit_count()));
        break;
      end
      if (cycle - start > LIVENESS_CYCLES) begin
        fail($sformatf("COMMIT_COUNT stayed at %0d, %0d strobes were sent", data, commit_count()));
        break;
      end
    end
  endtask

  bit axi_background_stop = 1'b1;
  bit axi_background_running = 1'b0;

  // Register traffic beside the core traffic.
  task automatic axi_background();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    axi_background_running = 1'b1;
    while (!axi_background_stop) begin
      case (random_below(6))
        0: expect_register(ID_ADDRESS, ID_VALUE, "ID");
        1: begin
          value = random_word();
          axi_write(SCRATCH_ADDRESS, value, 4'hF, random_below(3), response, completed);
          if (completed && response != OKAY) fail("SCRATCH write not OKAY");
        end
        2: expect_register(SCRATCH_ADDRESS, scratch_expected, "SCRATCH");
        3: check_commit_count_range();
        4: begin
          axi_read(BIST_STATUS_ADDRESS, data, response, completed);
          if (completed && core_up && !bist_requested && cycle - core_reset_cycle > 64 && (response != OKAY || data != bist_status_expected))
            fail($sformatf("BIST_STATUS read %08h response %0d, expected %08h", data, response, bist_status_expected));
        end
        default: expect_read_error(8'h20 + 8'(4 * random_below(56)));
      endcase
      repeat (random_below(4)) ctrl_step();
    end
    axi_background_running = 1'b0;
  endtask

  task automatic stop_axi_background();
    axi_background_stop = 1'b1;
    while (axi_background_running) @(negedge clk);
  endtask

  // START CONDITIONS
  task automatic start_run();
    clear_views();
    #(period_ns * 0.25);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    #(period_ns * 0.05);
    checks_enabled = 1'b1;
    wait_cycles(16);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    while (!core_up) @(negedge clk);
    repeat (4) ctrl_step();
  endtask

  // Starts BIST and arms the interlock check. Returns 0 when the write was refused. With quiet
  // set no row is in flight, so both ready outputs must stay high until the test lowers them.
  task automatic start_bist(input bit quiet, output bit started);
    logic [1:0] response;
    bit completed;
    bist_requested = 1'b1;
    start_quiet = quiet;
    start_address_cycle = -1;
    start_data_cycle = -1;
    start_write_cycle = -1;
    start_watch = 1'b1;
    axi_write(BIST_CONTROL_ADDRESS, 32'h1, 4'hF, random_below(3), response, completed);
    started = completed && response == OKAY;
    if (!started) begin
      fail($sformatf("BIST start write gave response %0d", response));
      bist_requested = 1'b0;
      return;
    end
    bist_reference = start_write_cycle;
    bist_end_cycle = -1;
    bist_guard_start = cycle + BIST_GUARD_CYCLES;
    bist_guard = 1'b1;
    bist_status_expected = STATUS_BUSY;
  endtask

  // Polls BIST_STATUS until BUSY falls and checks the end state.
  task automatic finish_bist(input logic [31:0] expected_end, output int done_cycle);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int start;
    start = cycle;
    done_cycle = -1;
    forever begin
      wait_cycles(64);
      axi_read(BIST_STATUS_ADDRESS, data, response, completed);
      if (!completed) continue;
      if (response != OKAY) fail($sformatf("BIST_STATUS read response %0d", response));
      if (data[0] == 1'b0) break;
      if (data != STATUS_BUSY) fail($sformatf("BIST_STATUS %08h while BUSY, expected %08h", data, STATUS_BUSY));
      if (cycle - start > BIST_TIMEOUT_CYCLES) begin
        fail("BIST did not finish");
        return;
      end
    end
    done_cycle = cycle;
    if (data != expected_end) fail($sformatf("BIST_STATUS %08h at the end of the test, expected %08h", data, expected_end));

    // record of the test
    $display("BIST_STATUS %08h read %0d cycles after the START write", data, done_cycle - bist_reference);
    for (int bank = 0; bank < 8; bank++) $display("BIST bank %0d %s", bank, data[8 + bank] ? "fail" : "pass");
    $display("BIST failed banks %s", bank_list(data[15:8]));
    if (bist_end_cycle >= 0) $display("FIGURE bist_cycles %0d", bist_end_cycle - bist_reference);
    $display("FIGURE bist_elements %0d", MARCH_ELEMENTS);

    if (bist_guard) finish_bist_model();
    bist_status_expected = expected_end;
  endtask

  // TESTS
  task automatic test_workload();
    real from_ns;
    real to_ns;
    start_run();
    check_normaliser_rule();
    fill_every_quad();
    request_mix = MIX_EVERY_USER;
    request_mode = REQUESTS_EVERY;
    wait_cycles(16);
    rows_expect_ready = 1'b1;
    row_data_kind = DATA_RANDOM;
    peak_incomplete_every = 7;
    peak_slots_left = 24;
    row_mode = ROWS_PEAK;
    measure_active = 1'b1;
    measured_window = 1'b1;
    from_ns = $realtime;
    while (row_mode != ROWS_OFF) @(negedge clk);
    measure_active = 1'b0;
    measured_window = 1'b0;
    to_ns = $realtime;
    rows_expect_ready = 1'b0;
    wait_settled();
    wait_cycles(8);
    request_mode = REQUESTS_OFF;
    wait_cycles(12);
    check_core_registers();
    $display("FIGURE min_reads_per_8_cycles %0d", min_reads);
    $display("FIGURE read_latency_cycles %0d", max_latency);
    $display("FIGURE steady_from_ns %0d", int'(from_ns));
    $display("FIGURE steady_to_ns %0d", int'(to_ns));
  endtask

  task automatic test_idle();
    real from_ns;
    real to_ns;
    start_run();
    wait_cycles(16);
    quiet_check = 1'b1;
    from_ns = $realtime;
    wait_cycles(2000);
    to_ns = $realtime;
    quiet_check = 1'b0;
    check_core_registers();
    $display("FIGURE steady_from_ns %0d", int'(from_ns));
    $display("FIGURE steady_to_ns %0d", int'(to_ns));
  endtask

  task automatic test_two_user();
    real from_ns;
    real to_ns;
    start_run();
    fill_every_quad();
    request_mix = MIX_TWO_USER;
    request_mode = REQUESTS_EVERY;
    wait_cycles(16);
    rows_expect_ready = 1'b1;
    row_data_kind = DATA_TWO_USER;
    peak_slots_left = 18;
    row_mode = ROWS_PEAK;
    measured_window = 1'b1;
    from_ns = $realtime;
    while (row_mode != ROWS_OFF) @(negedge clk);
    measured_window = 1'b0;
    to_ns = $realtime;
    rows_expect_ready = 1'b0;
    wait_settled();
    wait_cycles(8);
    request_mode = REQUESTS_OFF;
    wait_cycles(12);
    check_core_registers();
    $display("FIGURE steady_from_ns %0d", int'(from_ns));
    $display("FIGURE steady_to_ns %0d", int'(to_ns));
  endtask

  // Ends traffic, commits everything with a strobe that has nothing in flight, and reads every row.
  task automatic final_sweep();
    stop_rows();
    request_mix = MIX_ALL;
    request_mode = REQUESTS_EVERY;
    wait_cycles(QUIET_ROW_CYCLES + 8);
    pulse_strobe_main();
    wait_cycles(IDLE_COMMIT_CYCLES + 8);
    request_mode = REQUESTS_OFF;
    wait_cycles(2);
    sweep_position = 0;
    request_mode = REQUESTS_SWEEP;
    while (sweep_position < 128) @(negedge clk);
    wait_cycles(LATENCY + 4);
    request_mode = REQUESTS_OFF;
    wait_cycles(4);
    check_core_registers();
  endtask

  task automatic test_random();
    int rates [10] = '{100, 95, 70, 100, 40, 10, 85, 100, 90, 100};
    logic [9:0] zero_phases = 10'b11_1100_1100;
    start_run();
    check_normaliser_rule();
    request_mix = MIX_ALL;
    request_mode = REQUESTS_RANDOM;
    row_data_kind = DATA_RANDOM;
    row_mode = ROWS_RANDOM;
    axi_background_stop = 1'b0;
    fork
      axi_background();
    join_none
    for (int phase = 0; phase < 10; phase++) begin
      request_rate = rates[phase];
      row_data_kind = zero_phases[phase] ? DATA_ZERO_USERS : DATA_RANDOM;
      request_mix = zero_phases[phase] ? MIX_ZERO_USERS : MIX_ALL;
      wait_cycles(350);
    end
    stop_axi_background();
    final_sweep();

    // sticky bits clear on a write of one
    expect_write(SLOT_STATUS_ADDRESS, {24'h0, slot_incomplete}, 4'hF, OKAY);
    slot_incomplete = '0;
    expect_register(SLOT_STATUS_ADDRESS, '0, "SLOT_STATUS");
  endtask

  // A read gap of some cycles, some cycles from now, so that queued rows issue back to back.
  task automatic read_gap(int offset, int length);
    if (length == 0) return;
    fork
      begin
        wait_cycles(offset);
        request_mode = REQUESTS_OFF;
        wait_cycles(length);
        request_mode = REQUESTS_EVERY;
      end
    join_none
  endtask

  // PROTOCOL CASES
  // Each case repeats a counterexample of the protocol models at full size, and sweeps the
  // offsets that a pipeline one cycle longer or shorter would move.
  task automatic begin_case(string name);
    case_name = name;
    case_first_error = error_count;
    $display("case %s: from cycle %0d", name, cycle);
  endtask

  task automatic end_case();
    if (error_count == case_first_error) $display("case %s: passed at cycle %0d", case_name, cycle);
    else $display("case %s: %0d errors", case_name, error_count - case_first_error);
    case_name = "";
  endtask

  task automatic clear_slot_status(logic [7:0] bits);
    expect_write(SLOT_STATUS_ADDRESS, {24'h0, bits}, 4'hF, OKAY);
    slot_incomplete = slot_incomplete & ~bits;
  endtask

  // Slot A has every row of quad 2 but antenna 0, slot B antenna 0 alone. Masks kept across the
  // first strobe would make the second commit full and serve rows of two slots.
  task automatic case_keep_partial_mask();
    begin_case("keep_partial_mask");
    pulse_strobe_main();
    wait_commit_count();
    clear_slot_status(8'hFF);
    request_mix = MIX_DIRECT;
    focus_quad = 2;
    focus_first = 0;
    focus_second = 1 + random_below(15);
    request_rate = 60;
    request_mode = REQUESTS_RANDOM;
    write_quad(2, 16'hFFFE);
    pulse_strobe_main();
    wait_commit_count();
    expect_register(SLOT_STATUS_ADDRESS, 32'h04, "SLOT_STATUS after a slot without antenna 0");
    clear_slot_status(8'h04);
    write_quad(2, 16'h0001);
    pulse_strobe_main();
    wait_commit_count();
    expect_register(SLOT_STATUS_ADDRESS, 32'h04, "SLOT_STATUS after a slot of antenna 0 alone");
    expect_register(QUAD_STATE_ADDRESS, {16'h0, quad_current, quad_valid}, "QUAD_STATE after two incomplete slots");
    if (quad_valid[2]) fail("bench: quad 2 valid after two incomplete slots");
    clear_slot_status(8'h04);
    request_mode = REQUESTS_EVERY;
    wait_cycles(40);

    // Two slots of quad 5, each missing a different row, keep the committed data and set the
    // sticky bit.
    request_mix = MIX_FOCUS;
    focus_quad = 5;
    focus_first = 7;
    focus_second = 15;
    request_mode = REQUESTS_RANDOM;
    request_rate = 60;
    write_quad(5, 16'hFFFF);
    pulse_strobe_main();
    wait_commit_count();
    expect_register(SLOT_STATUS_ADDRESS, 32'h0, "SLOT_STATUS");
    request_mode = REQUESTS_EVERY;
    write_quad(5, 16'h7FFF);
    pulse_strobe_main();
    wait_commit_count();
    expect_register(SLOT_STATUS_ADDRESS, 32'h20, "SLOT_STATUS");
    expect_write(SLOT_STATUS_ADDRESS, 32'h0, 4'hF, OKAY);
    expect_write(SLOT_STATUS_ADDRESS, 32'hDF, 4'hF, OKAY);
    expect_register(SLOT_STATUS_ADDRESS, 32'h20, "SLOT_STATUS");
    clear_slot_status(8'h20);
    expect_register(SLOT_STATUS_ADDRESS, 32'h0, "SLOT_STATUS");
    write_quad(5, 16'hFF7F);
    pulse_strobe_main();
    wait_commit_count();
    expect_register(SLOT_STATUS_ADDRESS, 32'h20, "SLOT_STATUS");
    wait_cycles(40);

    // a repeated row replaces the earlier one
    write_quad(5, 16'hFFFF);
    row_offer(3, 5, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
    pulse_strobe_main();
    wait_cycles(60);
    clear_slot_status(8'hFF);
    end_case();
  endtask

  // Row A completes quad 4, a strobe, row B of the same antenna, a strobe, all inside the write
  // path behind reads. The second strobe must close B alone, so B and the following slot C (every
  // row but that antenna) are both incomplete and quad 4 keeps A.
  task automatic case_mark_oldest_row();
    int antenna;
    int start;
    int taken;
    int first_gap;
    int second_gap;
    begin_case("mark_oldest_row");
    pulse_strobe_main();
    wait_commit_count();
    clear_slot_status(8'hFF);
    request_mix = MIX_DIRECT;
    focus_quad = 4;
    for (int round = 0; round < 6; round++) begin
      first_gap = round % 3;
      second_gap = 1 + round / 3;
      antenna = random_below(16);
      focus_first = antenna;
      focus_second = random_below(16);
      fill_quad(4, ~(16'd1 << antenna));
      start = cycle + 4;
      request_windows_clear();
      request_window(start - 2, start + 11);
      request_window(start + 24, start + 60);
      request_mode = REQUESTS_WINDOWS;
      row_at(start, antenna, 4, random_row(DATA_RANDOM), first_gap == 0, taken);
      if (first_gap > 0) strobe_at(taken + first_gap);
      row_at(taken + 3, antenna, 4, random_row(DATA_RANDOM), 1'b0, taken);
      strobe_at(taken + second_gap);
      wait_until(start + 62);
      write_quad(4, ~(16'd1 << antenna));
      pulse_strobe_main();
      wait_commit_count();
      expect_register(SLOT_STATUS_ADDRESS, 32'h10, "SLOT_STATUS after the second slot and the slot after it");
      request_windows_clear();
      request_window(cycle + 2, cycle + 30);
      wait_cycles(36);
      clear_slot_status(8'h10);
    end
    end_case();
  endtask

  // Quad 1 holds slot A. Slot B's last row comes with the strobe, reads hold it in the queue,
  // and the next slot's row follows 3 to 8 cycles later. A gap in the reads lets both rows issue
  // back to back. The next slot's row must not reach the copy that B commits.
  task automatic case_commit_late();
    int marker_antenna;
    int next_antenna;
    int row_gap;
    int last_read;
    int start;
    int taken;
    begin_case("commit_late");
    request_mix = MIX_DIRECT;
    focus_quad = 1;
    fill_quad(1, 16'hFFFF);
    pulse_strobe_main();
    wait_commit_count();
    for (int round = 0; round < 12; round++) begin
      row_gap = 3 + round / 2;
      last_read = row_gap + 2 + round % 2;
      marker_antenna = random_below(16);
      next_antenna = (round % 4 < 2) ? marker_antenna : (marker_antenna + 1 + random_below(15)) % 16;
      focus_first = marker_antenna;
      focus_second = next_antenna;
      fill_quad(1, ~(16'd1 << marker_antenna));
      start = cycle + 4;
      request_windows_clear();
      request_window(start + 3, start + last_read);
      request_window(start + last_read + 3, start + last_read + 40);
      request_mode = REQUESTS_WINDOWS;
      row_at(start, marker_antenna, 1, random_row(DATA_RANDOM), 1'b1, taken);
      row_at(start + row_gap, next_antenna, 1, random_row(DATA_RANDOM), 1'b0, taken);
      wait_until(start + last_read + 44);
    end
    pulse_strobe_main();
    wait_commit_count();
    clear_slot_status(8'hFF);
    end_case();
  endtask

  // Quad 0 holds a slot and every row of the next slot has another exponent. The strobe commits
  // with no row ahead of it, beside a read in every cycle, once with nothing in flight and then 1
  // to 8 cycles after the slot's last row has issued. Data and exponents of every response must
  // come from one slot.
  task automatic case_exponent_late_pointer();
    int exponents [16];
    int marker;
    int start;
    int taken;
    int order [16];
    begin_case("exponent_late_pointer");
    request_mix = MIX_DIRECT;
    focus_quad = 0;
    request_mode = REQUESTS_OFF;
    foreach (exponents[a]) exponents[a] = random_below(16);
    for (int a = 0; a < 16; a++) row_offer(a, 0, row_with_exponent(exponents[a]), 1'b0, STROBE_NONE);
    pulse_strobe_main();
    wait_commit_count();
    for (int round = 0; round < 9; round++) begin
      marker = random_below(16);
      focus_first = marker;
      focus_second = random_below(16);
      foreach (exponents[a]) exponents[a] = (exponents[a] + 1 + random_below(15)) % 16;
      shuffle(order);
      request_mode = REQUESTS_OFF;
      for (int i = 0; i < 16; i++)
        if (round == 0 || order[i] != marker) row_offer(order[i], 0, row_with_exponent(exponents[order[i]]), 1'b0, STROBE_NONE);
      request_windows_clear();
      if (round == 0) begin
        wait_cycles(QUIET_ROW_CYCLES + 8);
        start = cycle + 8;
        request_window(start - 4, start + 10);
        request_mode = REQUESTS_WINDOWS;
        strobe_at(start);
        wait_until(start + 20);
      end else begin
        wait_cycles(16);
        start = cycle + 6;
        request_window(start - 3, start + 3);
        request_window(start + 5, start + round + 14);
        request_mode = REQUESTS_WINDOWS;
        row_at(start, marker, 0, row_with_exponent(exponents[marker]), 1'b0, taken);
        strobe_at(start + round);
        wait_until(start + round + 20);
      end
    end
    end_case();
  endtask

  // Quad 3 has rows 0 to 14 of a slot. Row 15 follows, reads hold it in the queue, a lone strobe
  // comes 1 to 9 cycles later and the next slot's row 15 after it. The reads stop so that row 15
  // issues just as the marker reaches the queue. The slot must commit, and the next slot's row
  // must wait for its own strobe.
  task automatic case_merge_before_pop();
    int start;
    int taken;
    int last_read;
    begin_case("merge_before_pop");
    request_mix = MIX_DIRECT;
    focus_quad = 3;
    focus_first = 15;
    for (int strobe_gap = 1; strobe_gap <= 9; strobe_gap++) begin
      for (int shift = -1; shift <= 1; shift++) begin
        last_read = strobe_gap + 2 + shift;
        if (last_read < 3) continue;
        focus_second = random_below(15);
        fill_quad(3, 16'h7FFF);
        start = cycle + 4;
        request_windows_clear();
        request_window(start + 3, start + last_read);
        request_window(start + last_read + 4, start + last_read + 40);
        request_mode = REQUESTS_WINDOWS;
        row_at(start, 15, 3, random_row(DATA_RANDOM), 1'b0, taken);
        strobe_at(start + strobe_gap);
        row_at((strobe_gap < 3) ? start + 3 : start + strobe_gap + 1, 15, 3, random_row(DATA_RANDOM), 1'b0, taken);
        wait_until(start + last_read + 44);
        expect_register(COMMIT_COUNT_ADDRESS, 32'(commit_count()), "COMMIT_COUNT after a lone marker met the issue of its row");
      end
    end
    pulse_strobe_main();
    wait_commit_count();
    clear_slot_status(8'hFF);
    end_case();
  endtask

  // Rows offered in every cycle with a request in every cycle, so the queue stays full. A full
  // queue must never force a write slot.
  task automatic case_force_on_full();
    int order [16];
    begin_case("force_on_full");
    request_mix = MIX_ALL;
    request_mode = REQUESTS_EVERY;
    wait_cycles(8);
    window_count = 0;
    window_min_reads = 8;
    window_record = 1'b1;
    for (int quad = 5; quad <= 6; quad++) begin
      shuffle(order);
      for (int i = 0; i < 16; i++)
        row_offer(order[i], quad, random_row(DATA_RANDOM), 1'b0, (i == 15 || i == 7) ? STROBE_TAKEN : STROBE_NONE);
    end
    wait_cycles(40);
    window_record = 1'b0;
    if (window_min_reads < 7) fail($sformatf("%0d requests accepted in an 8-cycle window of a row burst, expected at least 7", window_min_reads));
    $display("case force_on_full: at least %0d requests accepted in every 8-cycle window", window_min_reads);
    request_mode = REQUESTS_OFF;
    wait_cycles(10);
    clear_slot_status(8'hFF);
    end_case();
  endtask

  // Two rows 8 cycles apart with a request in every cycle. Each row forces one write slot when it
  // has waited 8 cycles, so the two forced cycles are exactly 8 apart, and the strobe with the
  // second row commits within 12 cycles.
  task automatic case_gap_nine();
    int start;
    int first;
    int second;
    begin_case("gap_nine");
    request_mode = REQUESTS_OFF;
    fill_quad(6, 16'h3FFF);
    wait_cycles(QUIET_ROW_CYCLES);
    request_mix = MIX_DIRECT;
    focus_quad = 6;
    focus_first = 14;
    focus_second = 15;
    start = cycle + 12;
    request_windows_clear();
    request_window(start - 8, start + 60);
    request_mode = REQUESTS_WINDOWS;
    ready_low_cycles.delete();
    ready_low_record = 1'b1;
    row_at(start, 14, 6, random_row(DATA_RANDOM), 1'b0, first);
    row_at(start + 8, 15, 6, random_row(DATA_RANDOM), 1'b1, second);
    wait_until(start + 64);
    ready_low_record = 1'b0;
    if (ready_low_cycles.size() != 2)
      fail($sformatf("%0d cycles with rd_req_ready low for two rows, expected 2", ready_low_cycles.size()));
    else if (ready_low_cycles[1] - ready_low_cycles[0] != second - first)
      fail($sformatf("rd_req_ready low in cycles %0d and %0d for rows taken in cycles %0d and %0d, expected the rows' spacing",
                     ready_low_cycles[0], ready_low_cycles[1], first, second));
    else
      $display("case gap_nine: rows in cycles %0d and %0d, rd_req_ready low in cycles %0d and %0d", first, second,
               ready_low_cycles[0], ready_low_cycles[1]);
    end_case();
  endtask

  // Slots of quad 7 at one row every 8 cycles with a request of that quad in every cycle, the
  // strobe 0 to 7 cycles after the last row. Every request accepted 12 cycles after the strobe
  // or later must see the commit.
  task automatic case_bound_peak();
    int order [16];
    begin_case("bound_peak");
    request_mix = MIX_DIRECT;
    focus_quad = 7;
    request_mode = REQUESTS_EVERY;
    rows_expect_ready = 1'b1;
    for (int delay = 0; delay < 8; delay++) begin
      shuffle(order);
      focus_first = order[15];
      focus_second = order[random_below(15)];
      for (int i = 0; i < 16; i++) begin
        row_offer(order[i], 7, random_row(DATA_RANDOM), 1'b1, (i == 15 && delay == 0) ? STROBE_MAIN : STROBE_NONE);
        if (i == 15 && delay > 0) begin
          wait_cycles(delay - 1);
          pulse_strobe_main();
          wait_cycles(7 - delay);
        end else begin
          wait_cycles(7);
        end
      end
    end
    rows_expect_ready = 1'b0;
    wait_cycles(20);
    end_case();
  endtask

  // Quad 5 in slots of 16 rows offered in every cycle, the strobe with each slot's last row and
  // the next slot right behind, with a request of that row in every cycle. Every request accepted
  // 33 cycles after the strobe or later must see the commit.
  task automatic case_bound_burst();
    int order [16];
    begin_case("bound_burst");
    request_mix = MIX_DIRECT;
    focus_quad = 5;
    request_mode = REQUESTS_EVERY;
    for (int round = 0; round < 4; round++) begin
      shuffle(order);
      for (int i = 0; i < 16; i++) begin
        row_offer(order[i], 5, random_row(DATA_RANDOM), 1'b0, (i == 15) ? STROBE_TAKEN : STROBE_NONE);
        if (i == 15) begin
          focus_first = order[15];
          focus_second = order[14];
        end
      end
    end
    wait_cycles(60);
    request_mode = REQUESTS_OFF;
    wait_cycles(10);
    end_case();
  endtask

  // The last row of quad 0, its strobe and the next slot's row of the same quad in consecutive
  // cycles, with reads of both rows in every cycle and read gaps that let the rows issue back to back.
  task automatic case_next_slot_random();
    logic [15:0] written;
    int last;
    int next;
    int variant;
    begin_case("next_slot_random");
    request_mix = MIX_FOCUS;
    focus_quad = 0;
    written = '0;
    for (int round = 0; round < 12; round++) begin
      last = random_below(16);
      while (written[last]) last = random_below(16);
      next = (last + 1 + random_below(15)) % 16;
      request_mode = REQUESTS_OFF;
      for (int antenna = 0; antenna < 16; antenna++)
        if (antenna != last && !written[antenna]) row_offer(antenna, 0, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
      wait_cycles(12);
      focus_first = last;
      focus_second = next;
      request_mode = REQUESTS_EVERY;
      wait_cycles(3);
      variant = round % 3;
      read_gap(random_below(8), (round < 3) ? 0 : 1 + random_below(4));
      case (variant)
        0: begin
          row_offer(last, 0, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
          pulse_strobe_main();
          row_offer(next, 0, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
          written = 16'(1) << next;
        end
        1: begin
          row_offer(last, 0, random_row(DATA_RANDOM), 1'b0, STROBE_MAIN);
          row_offer(next, 0, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
          written = 16'(1) << next;
        end
        default: begin
          row_offer(last, 0, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
          row_offer(next, 0, random_row(DATA_RANDOM), 1'b0, STROBE_MAIN);
          written = '0;
        end
      endcase
      wait_cycles(48);
    end
    pulse_strobe_main();
    wait_commit_count();
    expect_register(SLOT_STATUS_ADDRESS, {24'h0, slot_incomplete}, "SLOT_STATUS");
    clear_slot_status(8'hFF);
    end_case();
  endtask

  // The strobe follows the slot's last row by 0 to 12 cycles, so it meets that row in the
  // normaliser, in the queue and as it issues.
  task automatic case_marker_sweep();
    int last;
    begin_case("marker_sweep");
    focus_quad = 3;
    for (int offset = 0; offset <= 12; offset++) begin
      last = random_below(16);
      request_mode = REQUESTS_OFF;
      write_quad(3, ~(16'(1) << last));
      wait_cycles(10);
      focus_first = last;
      focus_second = random_below(16);
      request_rate = 80;
      request_mode = (offset % 2 == 1) ? REQUESTS_EVERY : REQUESTS_RANDOM;
      wait_cycles(2);
      if (offset == 0) begin
        row_offer(last, 3, random_row(DATA_RANDOM), 1'b0, STROBE_MAIN);
      end else begin
        row_offer(last, 3, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
        wait_cycles(offset - 1);
        pulse_strobe_main();
      end
      wait_cycles(50);
    end
    end_case();
  endtask

  // Strobes in consecutive cycles, with a row, and with no row between (counted once).
  task automatic case_close_strobes();
    begin_case("close_strobes");
    request_mix = MIX_ALL;
    request_mode = REQUESTS_RANDOM;
    request_rate = 70;
    write_quad(1, 16'hFFFF);
    pulse_strobe_main();
    pulse_strobe_main();
    write_quad(2, 16'h7FFF);
    row_offer(15, 2, random_row(DATA_RANDOM), 1'b0, STROBE_MAIN);
    row_offer(0, 3, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
    write_quad(3, 16'hFFFE);
    pulse_strobe_main();
    wait_cycles(2);
    row_offer(0, 4, random_row(DATA_RANDOM), 1'b0, STROBE_NONE);
    pulse_strobe_main();
    write_quad(4, 16'hFFFE);
    pulse_strobe_main();
    write_quad(4, 16'hFFFF);
    pulse_strobe_main();
    wait_cycles(1);
    pulse_strobe_main();
    wait_cycles(80);
    end_case();
  endtask

  // No row for longer than any drain, so reads from 4 cycles after the strobe must see quad 6.
  task automatic case_idle_strobe();
    begin_case("idle_strobe");
    write_quad(6, 16'hFFFF);
    request_mix = MIX_FOCUS;
    focus_quad = 6;
    focus_first = random_below(16);
    focus_second = random_below(16);
    request_mode = REQUESTS_EVERY;
    wait_cycles(QUIET_ROW_CYCLES + 8);
    pulse_strobe_main();
    wait_cycles(40);
    end_case();
  endtask

  // Quad 7 has never committed and gets every row but no strobe. It must stay invalid and read
  // zero through the first read after a commit and through a SLOT_STATUS write, which both
  // update the quad state without a commit.
  task automatic case_full_before_strobe();
    begin_case("full_before_strobe");
    request_mode = REQUESTS_OFF;
    wait_cycles(LATENCY + 4);
    row_offer(random_below(16), 6, random_row(DATA_RANDOM), 1'b0, STROBE_MAIN);
    wait_commit_count();
    focus_quad = 7;
    write_quad(7, 16'hFFFF);
    wait_cycles(40);
    request_mode = REQUESTS_EVERY;
    wait_cycles(60);
    expect_register(QUAD_STATE_ADDRESS, {16'h0, quad_current, quad_valid}, "QUAD_STATE with quad 7 full before its strobe");
    clear_slot_status(8'hFF);
    wait_cycles(20);
    request_mode = REQUESTS_OFF;
    wait_cycles(8);
    wait_commit_count();
    check_core_registers();

    // sweep with quad 7 still uncommitted, then its strobe
    sweep_position = 0;
    request_mode = REQUESTS_SWEEP;
    while (sweep_position < 128) @(negedge clk);
    wait_cycles(LATENCY + 4);
    request_mode = REQUESTS_OFF;
    wait_cycles(4);
    pulse_strobe_main();
    wait_commit_count();
    end_case();
  endtask

  // A run of every case, or with +case=NAME of one. The cases are forked and joined like the
  // tests, so that each becomes a separate C++ function.
  task automatic test_versioning();
    string only_case;
    only_case = "";
    void'($value$plusargs("case=%s", only_case));
    start_run();
    if (only_case == "" || only_case == "next_slot_random") fork case_next_slot_random(); join
    if (only_case == "" || only_case == "marker_sweep") fork case_marker_sweep(); join
    if (only_case == "" || only_case == "keep_partial_mask") fork case_keep_partial_mask(); join
    if (only_case == "" || only_case == "close_strobes") fork case_close_strobes(); join
    if (only_case == "" || only_case == "idle_strobe") fork case_idle_strobe(); join
    if (only_case == "" || only_case == "full_before_strobe") fork case_full_before_strobe(); join
    if (only_case == "" || only_case == "mark_oldest_row") fork case_mark_oldest_row(); join
    if (only_case == "" || only_case == "commit_late") fork case_commit_late(); join
    if (only_case == "" || only_case == "exponent_late_pointer") fork case_exponent_late_pointer(); join
    if (only_case == "" || only_case == "merge_before_pop") fork case_merge_before_pop(); join
    if (only_case == "" || only_case == "gap_nine") fork case_gap_nine(); join
    if (only_case == "" || only_case == "bound_peak") fork case_bound_peak(); join
    if (only_case == "" || only_case == "force_on_full") fork case_force_on_full(); join
    if (only_case == "" || only_case == "bound_burst") fork case_bound_burst(); join
    final_sweep();
  endtask

  // RESETS
  bit axi_stream_stop = 1'b1;
  bit axi_stream_running = 1'b0;
  bit side_read_running = 1'b0;
  int reset_targets_reached [8];
  int reset_targets_tried [8];

  // Back-to-back register accesses, so that AXI handshakes are pending when a reset asserts.
  task automatic axi_stream();
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_completed;
    bit write_completed;
    axi_stream_running = 1'b1;
    while (!axi_stream_stop && ctrl_rst_n) begin
      fork
        axi_write(SCRATCH_ADDRESS, random_word(), 4'hF, random_below(3), write_response, write_completed);
        axi_read(ID_ADDRESS, data, read_response, read_completed);
      join
      if (write_completed && write_response != OKAY) fail("SCRATCH write not OKAY");
      if (read_completed && (read_response != OKAY || data != ID_VALUE)) fail($sformatf("ID read %08h response %0d", data, read_response));
    end
    axi_stream_running = 1'b0;
  endtask

  function automatic bit target_pending(int port, bit during);
    if (!during) begin
      case (port)
        PORT_IN, PORT_REQUEST, PORT_RESPONSE: return !in_valid && !rd_req_valid && in_ready && rd_req_ready;
        default: return !axi_awvalid && !axi_wvalid && !axi_arvalid && !axi_bvalid && !axi_rvalid;
      endcase
    end
    case (port)
      PORT_IN: return in_valid && in_ready;
      PORT_REQUEST: return rd_req_valid && rd_req_ready;
      PORT_RESPONSE: return rd_rsp_valid;
      PORT_AW: return axi_awvalid && axi_awready;
      PORT_W: return axi_wvalid && axi_wready;
      PORT_AR: return axi_arvalid && axi_arready;
      PORT_B: return axi_bvalid;
      default: return axi_rvalid;
    endcase
  endfunction

  function automatic string port_name(int port);
    case (port)
      PORT_IN: return "ingest";
      PORT_REQUEST: return "read request";
      PORT_RESPONSE: return "read response";
      PORT_AW: return "AXI write address";
      PORT_W: return "AXI write data";
      PORT_AR: return "AXI read address";
      PORT_B: return "AXI write response";
      default: return "AXI read data";
    endcase
  endfunction

  // One reset at its minimum length, asserted at a quarter point of a ctrl_clk cycle (phase 0 to 3)
  // either while a handshake is pending on the target port or in the cycle before the bench offers one.
  task automatic reset_episode(int kind, int phase, int port, bit during);
    logic [31:0] data;
    logic [31:0] before_scratch;
    logic [1:0] response;
    logic [1:0] write_response;
    bit completed;
    bit write_completed;
    bit core_part;
    bit ctrl_part;
    bit reached;
    real assert_time;
    int release_edge;
    string reset_name;
    string outcome;
    string moment;
    core_part = (kind != KIND_CTRL);
    ctrl_part = (kind != KIND_CORE);

    // random start state
    row_mode = ROWS_RANDOM;
    request_mix = MIX_ALL;
    request_mode = REQUESTS_RANDOM;
    request_rate = 85;
    axi_background_stop = 1'b0;
    fork
      axi_background();
    join_none
    wait_cycles(40 + random_below(200));
    stop_axi_background();
    stop_rows();

    // offers on every port
    if (during) begin
      row_mode = ROWS_STREAM;
      request_mode = REQUESTS_EVERY;
      axi_stream_stop = 1'b0;
      fork
        axi_stream();
      join_none
    end else begin
      request_mode = REQUESTS_OFF;
      wait_cycles(3);
    end

    // assertion point
    reached = 1'b0;
    for (int attempt = 0; attempt < 60 && !reached; attempt++) begin
      @(posedge ctrl_clk);
      #(period_ns * (0.25 + 0.5 * phase));
      reached = target_pending(port, during);
    end
    reset_targets_tried[port]++;
    if (reached) reset_targets_reached[port]++;
    before_scratch = scratch_expected;
    assert_time = $realtime;
    if (core_part) rst_n = 1'b0;
    if (ctrl_part) ctrl_rst_n = 1'b0;
    if (ctrl_part) axi_stream_stop = 1'b1;

    // ready and valid outputs fall at once
    #(period_ns * 0.05);
    if (core_part && (in_ready || rd_req_ready || rd_rsp_valid))
      fail($sformatf("in_ready %0b rd_req_ready %0b rd_rsp_valid %0b just after rst_n fell", in_ready, rd_req_ready, rd_rsp_valid));
    if (ctrl_part && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("AXI awready %0b wready %0b arready %0b bvalid %0b rvalid %0b just after ctrl_rst_n fell",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));

    // offers right after the assertion in the cycle-before case
    if (!during && core_part) begin
      @(negedge clk);
      row_mode = ROWS_STREAM;
      request_mode = REQUESTS_EVERY;
    end

    // The control side keeps working during a core reset: the access stream runs on, or one read
    // is started beside the reset.
    if (kind == KIND_CORE && !during) begin
      side_read_running = 1'b1;
      fork
        begin
          expect_register(SCRATCH_ADDRESS, before_scratch, "SCRATCH during rst_n");
          side_read_running = 1'b0;
        end
      join_none
    end

    // minimum length
    #(assert_time + period_ns * CORE_RESET_CYCLES - $realtime);
    release_edge = ctrl_edge;
    if (core_part) rst_n = 1'b1;
    if (ctrl_part) ctrl_rst_n = 1'b1;
    if (!during && !core_part) begin
      row_mode = ROWS_STREAM;
      request_mode = REQUESTS_EVERY;
    end

    // first accesses after the release
    axi_stream_stop = 1'b1;
    while (axi_stream_running || side_read_running) @(negedge clk);
    if (ctrl_part) begin
      fork
        axi_read(SCRATCH_ADDRESS, data, response, completed);
        axi_write(ID_ADDRESS, random_word(), 4'hF, 0, write_response, write_completed);
      join
      if (axi_ar_edge - release_edge > CTRL_RECOVERY_CYCLES + 1 || axi_aw_edge - release_edge > CTRL_RECOVERY_CYCLES + 1
          || axi_w_edge - release_edge > CTRL_RECOVERY_CYCLES + 1)
        fail($sformatf("AXI read address, write address and write data taken %0d, %0d and %0d ctrl_clk edges after ctrl_rst_n rose",
                       axi_ar_edge - release_edge, axi_aw_edge - release_edge, axi_w_edge - release_edge));
      if (completed && (response != OKAY || data != '0)) fail($sformatf("SCRATCH %08h response %0d after ctrl_rst_n, expected 0", data, response));
      if (write_completed && write_response != SLVERR) fail($sformatf("write to ID after ctrl_rst_n gave response %0d", write_response));
    end else begin
      wait_cycles(12);
      axi_read(COMMIT_COUNT_ADDRESS, data, response, completed);
      if (completed && !(response == SLVERR && data == '0) && !(response == OKAY && data == 32'(commit_count())))
        fail($sformatf("COMMIT_COUNT %08h response %0d just after rst_n", data, response));
    end
    while (!core_up) @(negedge clk);
    wait_cycles(4);
    stop_rows();
    if (core_part) expect_register(BIST_STATUS_ADDRESS, STATUS_CLEARED, "BIST_STATUS after rst_n");
    reset_name = "rst_n";
    if (kind == KIND_CTRL) reset_name = "ctrl_rst_n";
    if (kind == KIND_BOTH) reset_name = "both resets";
    outcome = reached ? "reached" : "not reached";
    moment = during ? "during" : "before";
    $display("reset episode: %s phase %0d %s the %s handshake: %s", reset_name, phase, moment, port_name(port), outcome);
  endtask

  task automatic test_resets(bit during);
    int ports [12] = '{PORT_IN, PORT_AW, PORT_R, PORT_REQUEST, PORT_W, PORT_REQUEST,
                       PORT_RESPONSE, PORT_AR, PORT_AW, PORT_IN, PORT_B, PORT_IN};
    start_run();
    foreach (reset_targets_reached[port]) begin
      reset_targets_reached[port] = 0;
      reset_targets_tried[port] = 0;
    end
    for (int episode = 0; episode < 12; episode++) begin
      if (!during) ports[episode] = (episode % 3 == KIND_CTRL) ? PORT_AW : PORT_IN;
      reset_episode(episode % 3, episode / 3, ports[episode], during);
    end
    for (int port = 0; port < 8; port++)
      if (reset_targets_tried[port] > 0 && reset_targets_reached[port] == 0)
        fail($sformatf("coverage: no reset asserted %s a handshake on the %s port", during ? "during" : "before", port_name(port)));
    final_sweep();
  endtask

  // BIST
  task automatic test_bist();
    logic [1:0] response;
    bit completed;
    bit started;
    int done_cycle;
    int second_start;
    int commits;
    start_run();

    // full traffic, then a start right behind a strobe while its rows are in flight
    request_mix = MIX_ALL;
    request_mode = REQUESTS_EVERY;
    rows_expect_ready = 1'b1;
    row_data_kind = DATA_RANDOM;
    peak_slots_left = 1000;
    row_mode = ROWS_PEAK;
    while (slot_count < 4) @(negedge clk);
    pause_rows_at_strobe();
    rows_expect_ready = 1'b0;

    // A burst fills the normaliser and the queue, so the drain has rows and a marker to finish.
    write_quad(peak_next_quad, 16'h7FFF);
    row_offer(15, peak_next_quad, random_row(DATA_RANDOM), 1'b0, STROBE_MAIN);
    peak_next_quad = (peak_next_quad + 1) % 8;
    start_bist(1'b0, started);
    wait_cycles(BIST_GUARD_CYCLES);
    while (!rows_paused) @(negedge clk);
    rows_pause_after_slot = 1'b0;
    wait_cycles(100);
    expect_register(BIST_STATUS_ADDRESS, STATUS_BUSY, "BIST_STATUS");
    commits = commit_count();
    expect_register(COMMIT_COUNT_ADDRESS, 32'(commits), "COMMIT_COUNT after the drain");

    // a strobe during the test commits nothing
    pulse_strobe_main();
    wait_cycles(40);
    expect_register(COMMIT_COUNT_ADDRESS, 32'(commits), "COMMIT_COUNT after a strobe during BIST");
    expect_register(SLOT_STATUS_ADDRESS, {24'h0, slot_incomplete}, "SLOT_STATUS after a strobe during BIST");

    // a second start is ignored
    wait_cycles(300);
    axi_write(BIST_CONTROL_ADDRESS, 32'h1, 4'hF, 0, response, completed);
    second_start = cycle;

    // a control reset does not stop the test
    wait_cycles(200 + random_below(200));
    @(posedge ctrl_clk);
    #(period_ns * (0.25 + 0.5 * random_below(4)));
    ctrl_rst_n = 1'b0;
    #(period_ns * 2 * CTRL_RESET_CYCLES);
    ctrl_rst_n = 1'b1;
    expect_register(SCRATCH_ADDRESS, '0, "SCRATCH after ctrl_rst_n");
    expect_register(BIST_STATUS_ADDRESS, STATUS_BUSY, "BIST_STATUS after ctrl_rst_n");

    finish_bist(STATUS_DONE | STATUS_CLEARED, done_cycle);
    if (done_cycle >= second_start + MARCH_CYCLES) fail("a START write during BIST restarted the test");
    if (done_cycle - bist_reference < MARCH_CYCLES) fail($sformatf("BIST finished %0d cycles after its start", done_cycle - bist_reference));
    expect_register(QUAD_STATE_ADDRESS, {16'h0, quad_current, quad_valid}, "QUAD_STATE after BIST");

    // traffic again, never-committed quads read zero until their slots commit
    rows_expect_ready = 1'b1;
    while (slot_count < 8) @(negedge clk);
    wait_settled();
    expect_register(COMMIT_COUNT_ADDRESS, 32'(commit_count()), "COMMIT_COUNT");

    // a core reset in mid-test
    pause_rows_at_strobe();
    rows_expect_ready = 1'b0;
    start_bist(1'b0, started);
    wait_cycles(BIST_GUARD_CYCLES);
    while (!rows_paused) @(negedge clk);
    rows_pause_after_slot = 1'b0;
    wait_cycles(400 + random_below(400));
    expect_register(BIST_STATUS_ADDRESS, STATUS_BUSY, "BIST_STATUS");
    @(posedge ctrl_clk);
    #(period_ns * (0.25 + 0.5 * random_below(4)));
    rst_n = 1'b0;
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    while (!core_up) @(negedge clk);
    wait_cycles(2);
    rows_expect_ready = 1'b1;
    expect_register(BIST_STATUS_ADDRESS, STATUS_CLEARED, "BIST_STATUS after rst_n in mid-test");
    expect_register(QUAD_STATE_ADDRESS, 32'h0, "QUAD_STATE after rst_n in mid-test");
    while (slot_count < 11) @(negedge clk);
    rows_expect_ready = 1'b0;
    final_sweep();
  endtask

  function automatic string bank_list(logic [7:0] banks);
    string text;
    text = "";
    for (int bank = 0; bank < 8; bank++) if (banks[bank]) text = (text == "") ? $sformatf("%0d", bank) : $sformatf("%s %0d", text, bank);
    return (text == "") ? "none" : text;
  endfunction

  // Banks whose macro path contains the text given to the macro model, all eight for none.
  function automatic logic [7:0] banks_of_path(string path);
    for (int i = 0; i + 7 < path.len(); i++) if (path.substr(i, i + 6) == "g_bank[") return 8'(1) << (path.getc(i + 7) - "0");
    return 8'hFF;
  endfunction

  // March C- finds every coupling fault between two words, in either address order, only because
  // its descending elements run from the top address down. A bank with a coupling fault must fail.
  // The banks' compare pipeline has no case of its own: the sequencer waits 8 cycles after its last
  // read, so the pipeline is empty whenever the test is not active, and its term in the bank's
  // clock-gate enable never decides an edge that loads anything read later.
  task automatic test_bist_fault();
    string path;
    string coupling_path;
    int stuck_bit;
    int stuck_value;
    int aggressor;
    int victim;
    int coupling_bit;
    int coupling_value;
    logic [7:0] expected_banks;
    bit started;
    int done_cycle;
    path = "";
    coupling_path = "";
    stuck_bit = -1;
    stuck_value = 0;
    aggressor = -1;
    victim = -1;
    coupling_bit = -1;
    coupling_value = 1;
    void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
    void'($value$plusargs("sram_stuck_value=%d", stuck_value));
    void'($value$plusargs("sram_stuck_path=%s", path));
    void'($value$plusargs("sram_coupling_aggressor=%d", aggressor));
    void'($value$plusargs("sram_coupling_victim=%d", victim));
    void'($value$plusargs("sram_coupling_bit=%d", coupling_bit));
    void'($value$plusargs("sram_coupling_path=%s", coupling_path));
    void'($value$plusargs("sram_coupling_value=%d", coupling_value));
    if (stuck_bit < 0) fail("bench: test=bist_fault needs +sram_stuck_bit");
    expected_banks = banks_of_path(path);
    $display("BIST fault stuck bit: banks %s, every word, bit %0d, value %0d", bank_list(expected_banks), stuck_bit, stuck_value & 1);
    if (aggressor >= 0 || victim >= 0 || coupling_bit >= 0) begin
      if (aggressor < 0 || aggressor > 255 || victim < 0 || victim > 255 || aggressor == victim || coupling_bit < 0 || coupling_bit > 127)
        fail("bench: a coupling fault needs +sram_coupling_aggressor, +sram_coupling_victim and +sram_coupling_bit");
      expected_banks = expected_banks | banks_of_path(coupling_path);
      $display("bist_fault: coupling fault from word %0d to word %0d, expected BANK_FAIL %02h", aggressor, victim, expected_banks);
      $display("BIST fault coupling: banks %s, word %0d, bit %0d, value %0d, when the bit rises in word %0d",
               bank_list(banks_of_path(coupling_path)), victim, coupling_bit, coupling_value & 1, aggressor);
    end
    start_run();

    // reads of never-committed quads leave the banks deselected
    request_mix = MIX_ALL;
    request_mode = REQUESTS_RANDOM;
    request_rate = 50;
    wait_cycles(40);
    start_bist(1'b1, started);
    finish_bist(STATUS_DONE | STATUS_FAIL | STATUS_CLEARED | {16'h0, expected_banks, 8'h0}, done_cycle);

    // A new start clears the result, and a reset stops it. The resets release the core in either
    // clk cycle of a ctrl_clk period, so the next start meets the aligned edge in both phases.
    for (int trial = 0; trial < 3; trial++) begin
      start_bist(1'b1, started);
      wait_cycles(200);
      expect_register(BIST_STATUS_ADDRESS, STATUS_BUSY, "BIST_STATUS in a restarted test");
      @(posedge ctrl_clk);
      #(period_ns * (0.75 + 0.5 * trial));
      rst_n = 1'b0;
      #(period_ns * CORE_RESET_CYCLES);
      rst_n = 1'b1;
      while (!core_up) @(negedge clk);
      wait_cycles(4 + random_below(3));
    end
    request_mode = REQUESTS_OFF;
    wait_cycles(10);
    check_core_registers();
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] other;
    logic [1:0] response;
    logic [1:0] read_response;
    bit completed;
    bit read_completed;
    logic [7:0] unmapped [7] = '{8'h1C, 8'h20, 8'h24, 8'h40, 8'h7C, 8'h80, 8'hFC};
    logic [7:0] misaligned [8] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h0A, 8'h13, 8'h1B};
    logic [3:0] partial [6] = '{4'h0, 4'h1, 4'h3, 4'h7, 4'hE, 4'h8};
    logic [7:0] read_only [4] = '{ID_ADDRESS, BIST_STATUS_ADDRESS, QUAD_STATE_ADDRESS, COMMIT_COUNT_ADDRESS};
    start_run();

    // reset values
    check_core_registers();

    // SCRATCH in every order
    for (int order = 0; order < 3; order++) begin
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        value = random_word();
        expect_write(SCRATCH_ADDRESS, value, 4'hF, OKAY);
        expect_register(SCRATCH_ADDRESS, value, "SCRATCH");
      end
    end
    for (int order = 0; order < 3; order++) begin
      value = random_word();
      axi_write(SCRATCH_ADDRESS, value, 4'hF, order, response, completed);
      if (!completed || response != OKAY) fail($sformatf("SCRATCH write in order %0d response %0d", order, response));
      expect_register(SCRATCH_ADDRESS, value, "SCRATCH");
    end

    // errors
    foreach (partial[i]) begin
      axi_write(SCRATCH_ADDRESS, random_word(), partial[i], random_below(3), response, completed);
      if (!completed || response != SLVERR) fail($sformatf("SCRATCH write with strobe %h gave response %0d", partial[i], response));
      expect_register(SCRATCH_ADDRESS, scratch_expected, "SCRATCH after a partial write");
    end
    foreach (read_only[i]) begin
      expect_write(read_only[i], random_word(), 4'hF, SLVERR);
    end
    foreach (unmapped[i]) begin
      expect_read_error(unmapped[i]);
      expect_write(unmapped[i], random_word(), 4'hF, SLVERR);
    end
    foreach (misaligned[i]) begin
      expect_read_error(misaligned[i]);
      expect_write(misaligned[i], random_word(), 4'hF, SLVERR);
    end
    expect_write(SLOT_STATUS_ADDRESS, 32'hFF, 4'h3, SLVERR);
    expect_write(BIST_CONTROL_ADDRESS, 32'h0, 4'hF, OKAY);
    check_core_registers();

    // status registers from traffic
    request_mix = MIX_ALL;
    request_mode = REQUESTS_RANDOM;
    request_rate = 50;
    write_quad(3, 16'hFFFF);
    write_quad(4, 16'hEFFF);
    pulse_strobe_main();
    wait_commit_count();
    check_core_registers();
    expect_write(SLOT_STATUS_ADDRESS, 32'hEF, 4'hF, OKAY);
    expect_register(SLOT_STATUS_ADDRESS, 32'h10, "SLOT_STATUS after clearing other bits");
    expect_write(SLOT_STATUS_ADDRESS, 32'h10, 4'hF, OKAY);
    slot_incomplete = '0;
    expect_register(SLOT_STATUS_ADDRESS, 32'h0, "SLOT_STATUS after clearing");
    request_mode = REQUESTS_OFF;

    // a write and a read at once
    for (int trial = 0; trial < 4; trial++) begin
      value = random_word();
      other = scratch_expected;
      fork
        axi_write(SCRATCH_ADDRESS, value, 4'hF, trial % 3, response, completed);
        axi_read((trial < 2) ? SCRATCH_ADDRESS : ID_ADDRESS, data, read_response, read_completed);
      join
      if (!completed || response != OKAY) fail("SCRATCH write beside a read failed");
      if (!read_completed || read_response != OKAY) fail("read beside a write failed");
      else if (trial < 2 && data != value && data != other) fail($sformatf("SCRATCH read %08h beside a write, expected %08h or %08h", data, other, value));
      else if (trial >= 2 && data != ID_VALUE) fail($sformatf("ID read %08h beside a write", data));
      expect_register(SCRATCH_ADDRESS, value, "SCRATCH");
    end

    // control reset clears SCRATCH and keeps the core registers
    @(posedge ctrl_clk);
    #(period_ns * 1.25);
    ctrl_rst_n = 1'b0;
    #(period_ns * 2 * CTRL_RESET_CYCLES);
    ctrl_rst_n = 1'b1;
    check_core_registers();

    // core registers answer SLVERR while the core is in reset, SCRATCH and ID still work
    value = random_word();
    expect_write(SCRATCH_ADDRESS, value, 4'hF, OKAY);
    @(negedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b0;
    wait_cycles(6);
    expect_register(ID_ADDRESS, ID_VALUE, "ID during rst_n");
    expect_register(SCRATCH_ADDRESS, value, "SCRATCH during rst_n");
    value = random_word();
    expect_write(SCRATCH_ADDRESS, value, 4'hF, OKAY);
    expect_register(SCRATCH_ADDRESS, value, "SCRATCH during rst_n");
    for (logic [7:0] address = BIST_CONTROL_ADDRESS; address <= COMMIT_COUNT_ADDRESS; address += 4) begin
      expect_read_error(address);
    end
    expect_write(BIST_CONTROL_ADDRESS, 32'h1, 4'hF, SLVERR);
    expect_write(SLOT_STATUS_ADDRESS, 32'hFF, 4'hF, SLVERR);
    rst_n = 1'b1;
    while (!core_up) @(negedge clk);
    wait_cycles(4);
    check_core_registers();
    wait_cycles(MARCH_CYCLES / 8);
    expect_register(BIST_STATUS_ADDRESS, STATUS_CLEARED, "BIST_STATUS after a START write during rst_n");
  endtask

  // MAIN
  initial begin
    string test_name;
    bit during;
    string handshake;
    test_name = "workload";
    handshake = "during";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", handshake));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == '0) random_state = 32'h1;
    during = (handshake != "before");
    fork
      row_engine();
    join_none

    // Each test is forked and joined so that it becomes a separate C++ function. Inlined into this
    // block the tests made one function that took over ten minutes to compile.
    case (test_name)
      "workload": begin
        watchdog_cycles = 4200;
        fork test_workload(); join
      end
      "idle": begin
        watchdog_cycles = 2400;
        fork test_idle(); join
      end
      "two_user": begin
        watchdog_cycles = 3400;
        fork test_two_user(); join
      end
      "random": begin
        watchdog_cycles = 5500;
        fork test_random(); join
      end
      "versioning": begin
        watchdog_cycles = 40000;
        fork test_versioning(); join
      end
      "resets": begin
        watchdog_cycles = 6000;
        fork test_resets(during); join
      end
      "bist": begin
        watchdog_cycles = 9000;
        fork test_bist(); join
      end
      "bist_fault": begin
        watchdog_cycles = 4500;
        fork test_bist_fault(); join
      end
      "axi": begin
        watchdog_cycles = 6000;
        fork test_axi(); join
      end
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(2);
    finish_run();
  end

endmodule
