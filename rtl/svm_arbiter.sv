// Read request register, read priority and forced write slots.
module svm_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       released,          // falls with rst_n, before reset

  input  logic       rd_req_valid,
  output logic       rd_req_ready,
  output logic       ready_state,       // ready register, without released
  input  logic       rd_req_column,
  input  logic [3:0] rd_req_index,
  input  logic [2:0] rd_req_quad,
  input  logic [7:0] rd_req_user_mask,

  input  logic       bist_busy,
  input  logic       head_valid,        // a row waits in the queue
  input  logic       head_overdue,      // and has waited long enough to force a slot

  output logic       request_valid,
  output logic       request_column,
  output logic [3:0] request_index,
  output logic [2:0] request_quad,
  output logic [7:0] request_mask,

  output logic       read_issue,
  output logic       write_issue
);

  // HANDSHAKE
  logic ready_q;
  logic accept;

  // accept comes from the register alone, so every flop and clock gate of the
  // handshake sees the same transfer when rst_n asserts just before an edge.
  assign rd_req_ready = ready_q & released;
  assign ready_state  = ready_q;
  assign accept       = rd_req_valid & ready_q;

  // ISSUE
  // A read in the request register always issues, and the head row takes any
  // cycle without one.
  assign read_issue  = request_valid;
  assign write_issue = head_valid & ~request_valid;

  // FORCED SLOT
  // Ready drops for one cycle when the head row is blocked in this cycle and
  // the next one by reads, so the row issues in the cycle after. The gap
  // counter keeps two such drops at least 8 cycles apart.
  logic [2:0] gap;
  logic       gap_full;
  logic       force_slot;

  assign gap_full   = gap == 3'd7;
  assign force_slot = head_valid & head_overdue & request_valid & accept & gap_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q       <= 1'b0;
      gap           <= 3'd7;
      request_valid <= 1'b0;
    end else begin
      ready_q       <= ~bist_busy & ~force_slot;
      request_valid <= accept;
      if (force_slot) begin
        gap <= 3'd0;
      end else if (!gap_full) begin
        gap <= gap + 3'd1;
      end
    end
  end

  // REQUEST REGISTER
  logic request_clk;

  svm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_column <= rd_req_column;
    request_index  <= rd_req_index;
    request_quad   <= rd_req_quad;
    request_mask   <= rd_req_user_mask;
  end

endmodule
