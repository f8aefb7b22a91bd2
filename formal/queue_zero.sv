// Zero flags through the write queue, from the pushed rows to the head.
module queue_zero (
  input logic          clk,
  input logic          reset,
  input logic          push,
  input logic          push_marker,
  input logic [3:0]    push_antenna,
  input logic [2:0]    push_quad,
  input logic [3:0]    push_exponent,
  input logic [1023:0] push_data,
  input logic [7:0]    push_zero,
  input logic          marker_only,
  input logic          pop
);

  // RESET AT START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // PUSHED FLAG CONTRACT
  // The bad task lets the top bit of a bank's word through.
`ifdef BAD_INPUT
  localparam int FLAG_BITS = 127;
`else
  localparam int FLAG_BITS = 128;
`endif

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (!reset && push && push_zero[b]) begin
        assume (push_data[128*b +: FLAG_BITS] == '0);
      end
    end
  end

  // QUEUE
  logic          head_valid;
  logic [3:0]    head_antenna;
  logic [2:0]    head_quad;
  logic [3:0]    head_exponent;
  logic [1023:0] head_data;
  logic [7:0]    head_zero;
  logic          head_overdue;
  logic          commit;
  logic          empty;

  svm_write_queue u_write_queue (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .push          (push),
    .push_marker   (push_marker),
    .push_antenna  (push_antenna),
    .push_quad     (push_quad),
    .push_exponent (push_exponent),
    .push_data     (push_data),
    .push_zero     (push_zero),
    .marker_only   (marker_only),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_antenna  (head_antenna),
    .head_quad     (head_quad),
    .head_exponent (head_exponent),
    .head_data     (head_data),
    .head_zero     (head_zero),
    .head_overdue  (head_overdue),
    .commit        (commit),
    .empty         (empty)
  );

  // FLAGS AT THE HEAD
  always_comb begin
    if (started) begin
      for (int b = 0; b < 8; b++) begin
        if (head_zero[b]) begin
          assert (head_data[128*b +: 128] == '0);
        end
      end
    end
  end

  // INDUCTION INVARIANTS
  // Every entry's flags hold, and the head's flag register follows the read
  // pointer. The bad task leaves them out, so that it fails at the head.
`ifndef BAD_INPUT
  always_comb begin
    if (started) begin
      for (int e = 0; e < 4; e++) begin
        for (int b = 0; b < 8; b++) begin
          assert (u_write_queue.entry_nonzero[e][b] || u_write_queue.entry_data[e][128*b +: 128] == '0);
        end
      end
      assert (head_zero == ~u_write_queue.entry_nonzero[u_write_queue.read_pointer]);
    end
  end
`endif

endmodule
