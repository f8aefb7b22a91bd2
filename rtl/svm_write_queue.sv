// Four-entry queue of normalised rows waiting for a bank cycle, with their strobe markers.
module svm_write_queue (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          push,            // a row leaves the normaliser
  input  logic          push_marker,     // with the marker of a strobe behind it
  input  logic [3:0]    push_antenna,
  input  logic [2:0]    push_quad,
  input  logic [3:0]    push_exponent,
  input  logic [1023:0] push_data,       // already in bank order
  input  logic [7:0]    push_zero,       // bank b of push_data is zero
  input  logic          marker_only,     // a marker with no row leaves the normaliser

  input  logic          pop,             // the head row takes its bank cycle
  output logic          head_valid,
  output logic [3:0]    head_antenna,
  output logic [2:0]    head_quad,
  output logic [3:0]    head_exponent,
  output logic [1023:0] head_data,
  output logic [7:0]    head_zero,       // bank b of head_data is zero
  output logic          head_overdue,    // the head has waited long enough to force a slot

  output logic          commit,          // a strobe takes effect at this issue
  output logic          empty
);

  localparam int DEPTH = 4;

  // CONTROL STATE
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] marked;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       age [DEPTH];

  logic [1:0] tail_pointer;
  logic       single;
  logic       attach;
  logic       standalone;

  assign tail_pointer = write_pointer - 2'd1;
  assign empty        = ~|occupied;
  assign single       = (occupied == 4'b0001) | (occupied == 4'b0010) | (occupied == 4'b0100) | (occupied == 4'b1000);

  // A marker with no row joins the youngest row still queued. With no such
  // row it commits at once, together with a head row that leaves in this cycle.
  assign attach     = marker_only & ~empty & ~(pop & single);
  assign standalone = marker_only & ~attach;

  assign head_valid   = occupied[read_pointer];
  assign head_overdue = age[read_pointer] >= 3'd6;

  assign commit = (pop & marked[read_pointer]) | standalone;

  // CLOCK GATES
  logic unit_load;
  logic unit_clk;

  assign unit_load = push | marker_only | ~empty;

  svm_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // HEAD ZERO FLAGS
  // The head's flags are kept in a register of their own, so that the bank
  // data gates do not wait for the read pointer's multiplexer. A row pushed
  // into the entry that becomes the head passes its flags straight in.
  logic [7:0]       entry_nonzero [DEPTH];
  logic [1:0]       read_pointer_next;
  logic [7:0]       head_zero_next;

  assign read_pointer_next = read_pointer + 2'(pop);
  assign head_zero_next    = (push && write_pointer == read_pointer_next) ? push_zero : ~entry_nonzero[read_pointer_next];

  // POINTERS AND MARKERS
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      occupied      <= '0;
      marked        <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      head_zero     <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        age[e] <= '0;
      end
    end else begin
      head_zero <= head_zero_next;

      for (int e = 0; e < DEPTH; e++) begin
        if (age[e] != 3'd7) begin
          age[e] <= age[e] + 3'd1;
        end
      end

      if (pop) begin
        occupied[read_pointer] <= 1'b0;
        read_pointer           <= read_pointer + 2'd1;
      end

      if (push) begin
        occupied[write_pointer] <= 1'b1;
        marked[write_pointer]   <= push_marker;
        age[write_pointer]      <= '0;
        write_pointer           <= write_pointer + 2'd1;
      end

      if (attach) begin
        marked[tail_pointer] <= 1'b1;
      end
    end
  end

  // Only a strobe with a new row ahead of it reaches the queue, so the
  // youngest row never carries a marker already and one commit is enough.
  always_ff @(posedge clk) begin
    if (!reset && attach) begin
      assert (!marked[tail_pointer]);
    end
    if (!reset && standalone && pop) begin
      assert (!marked[read_pointer]);
    end
    if (!reset) begin
      assert (head_zero == ~entry_nonzero[read_pointer]);
    end
  end

  // ENTRIES
  logic [3:0]    entry_antenna  [DEPTH];
  logic [2:0]    entry_quad     [DEPTH];
  logic [3:0]    entry_exponent [DEPTH];
  logic [1023:0] entry_data     [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push & (write_pointer == 2'(e));

    svm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [3:0]    antenna_q;
    logic [2:0]    quad_q;
    logic [3:0]    exponent_q;
    logic [1023:0] data_q;

    always_ff @(posedge entry_clk) begin
      antenna_q  <= push_antenna;
      quad_q     <= push_quad;
      exponent_q <= push_exponent;
    end

    // A bank's slice that holds zero and receives zero is not clocked. Its
    // flag then keeps 0, which is the value a load would give it.
    for (genvar b = 0; b < 8; b++) begin : g_slice
      logic         slice_load;
      logic         slice_clk;
      logic         nonzero;
      logic [127:0] slice_q;

      assign slice_load = entry_load & (~push_zero[b] | nonzero);

      svm_clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (slice_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        if (reset) begin
          nonzero <= 1'b1;
        end else begin
          nonzero <= ~push_zero[b];
        end
      end

      always_ff @(posedge slice_clk) begin
        slice_q <= push_data[128*b +: 128];
      end

      assign data_q[128*b +: 128] = slice_q;
      assign entry_nonzero[e][b]  = nonzero;
    end

    assign entry_antenna[e]  = antenna_q;
    assign entry_quad[e]     = quad_q;
    assign entry_exponent[e] = exponent_q;
    assign entry_data[e]     = data_q;
  end

  // HEAD
  assign head_antenna  = entry_antenna[read_pointer];
  assign head_quad     = entry_quad[read_pointer];
  assign head_exponent = entry_exponent[read_pointer];
  assign head_data     = entry_data[read_pointer];

endmodule
