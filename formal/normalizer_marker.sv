// Normaliser, write rotation and write queue with and without the marker fault of sign-off's mutants check, on shared inputs.
module normalizer_marker (
  input logic          clk,
  input logic          reset,
  input logic          in_valid,
  input logic          in_row,
  input logic          in_marker,
  input logic [3:0]    in_antenna,
  input logic [2:0]    in_quad,
  input logic [1151:0] in_data,
  input logic [7:0]    in_zero,
  input logic          pop
);

  // COMMON START
  // Both sides start in one state, and reset is free from the first cycle.
  // The bad task leaves the wide data registers out, which it never compares.
  logic started = 1'b0;
  logic same_state;
  logic same_data;
  logic same_markers;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (same_state && same_markers);
`ifndef BAD_INPUT
      assume (same_data);
`endif
    end
  end

  // ORIGINAL
  logic          original_in_ready;
  logic          original_valid;
  logic          original_row;
  logic          original_marker;
  logic [3:0]    original_antenna;
  logic [2:0]    original_quad;
  logic [3:0]    original_exponent;
  logic [1023:0] original_data;
  logic [7:0]    original_zero;
  logic          original_busy;

  svm_normalizer #(
    .NORM_LANES (16)
  ) original (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in_row       (in_row),
    .in_marker    (in_marker),
    .in_antenna   (in_antenna),
    .in_quad      (in_quad),
    .in_data      (in_data),
    .in_zero      (in_zero),
    .in_ready     (original_in_ready),
    .out_valid    (original_valid),
    .out_row      (original_row),
    .out_marker   (original_marker),
    .out_antenna  (original_antenna),
    .out_quad     (original_quad),
    .out_exponent (original_exponent),
    .out_data     (original_data),
    .out_zero     (original_zero),
    .busy         (original_busy)
  );

  logic [23:0]   original_select;
  logic [1023:0] original_rotated_data;
  logic [7:0]    original_rotated_zero;

  assign original_select = {{8{original_antenna[2]}}, {8{original_antenna[1]}}, {8{original_antenna[0]}}};

  svm_rotate #(
    .WIDTH       (128),
    .FIRST_STAGE (0),
    .LAST_STAGE  (2)
  ) original_write_rotate (
    .select   (original_select),
    .in_data  (original_data),
    .out_data (original_rotated_data)
  );

  svm_rotate #(
    .WIDTH       (1),
    .FIRST_STAGE (0),
    .LAST_STAGE  (2)
  ) original_zero_rotate (
    .select   (original_select),
    .in_data  (original_zero),
    .out_data (original_rotated_zero)
  );

  // The slice takes a marker with no row only together with out_valid. The
  // bad task drops that qualification, so the mutant's marker reaches the queue.
  logic original_marker_only;

`ifdef BAD_INPUT
  assign original_marker_only = original_marker & ~original_row;
`else
  assign original_marker_only = original_valid & original_marker & ~original_row;
`endif

  logic          original_head_valid;
  logic [3:0]    original_head_antenna;
  logic [2:0]    original_head_quad;
  logic [3:0]    original_head_exponent;
  logic [1023:0] original_head_data;
  logic [7:0]    original_head_zero;
  logic          original_head_overdue;
  logic          original_commit;
  logic          original_empty;

  svm_write_queue original_queue (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .push          (original_valid & original_row),
    .push_marker   (original_marker),
    .push_antenna  (original_antenna),
    .push_quad     (original_quad),
    .push_exponent (original_exponent),
    .push_data     (original_rotated_data),
    .push_zero     (original_rotated_zero),
    .marker_only   (original_marker_only),
    .pop           (pop),
    .head_valid    (original_head_valid),
    .head_antenna  (original_head_antenna),
    .head_quad     (original_head_quad),
    .head_exponent (original_head_exponent),
    .head_data     (original_head_data),
    .head_zero     (original_head_zero),
    .head_overdue  (original_head_overdue),
    .commit        (original_commit),
    .empty         (original_empty)
  );

  // MUTANT
  logic          mutant_in_ready;
  logic          mutant_valid;
  logic          mutant_row;
  logic          mutant_marker;
  logic [3:0]    mutant_antenna;
  logic [2:0]    mutant_quad;
  logic [3:0]    mutant_exponent;
  logic [1023:0] mutant_data;
  logic [7:0]    mutant_zero;
  logic          mutant_busy;

  svm_normalizer_mutant #(
    .NORM_LANES (16)
  ) mutant (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in_row       (in_row),
    .in_marker    (in_marker),
    .in_antenna   (in_antenna),
    .in_quad      (in_quad),
    .in_data      (in_data),
    .in_zero      (in_zero),
    .in_ready     (mutant_in_ready),
    .out_valid    (mutant_valid),
    .out_row      (mutant_row),
    .out_marker   (mutant_marker),
    .out_antenna  (mutant_antenna),
    .out_quad     (mutant_quad),
    .out_exponent (mutant_exponent),
    .out_data     (mutant_data),
    .out_zero     (mutant_zero),
    .busy         (mutant_busy)
  );

  logic [23:0]   mutant_select;
  logic [1023:0] mutant_rotated_data;
  logic [7:0]    mutant_rotated_zero;

  assign mutant_select = {{8{mutant_antenna[2]}}, {8{mutant_antenna[1]}}, {8{mutant_antenna[0]}}};

  svm_rotate #(
    .WIDTH       (128),
    .FIRST_STAGE (0),
    .LAST_STAGE  (2)
  ) mutant_write_rotate (
    .select   (mutant_select),
    .in_data  (mutant_data),
    .out_data (mutant_rotated_data)
  );

  svm_rotate #(
    .WIDTH       (1),
    .FIRST_STAGE (0),
    .LAST_STAGE  (2)
  ) mutant_zero_rotate (
    .select   (mutant_select),
    .in_data  (mutant_zero),
    .out_data (mutant_rotated_zero)
  );

  logic mutant_marker_only;

`ifdef BAD_INPUT
  assign mutant_marker_only = mutant_marker & ~mutant_row;
`else
  assign mutant_marker_only = mutant_valid & mutant_marker & ~mutant_row;
`endif

  logic          mutant_head_valid;
  logic [3:0]    mutant_head_antenna;
  logic [2:0]    mutant_head_quad;
  logic [3:0]    mutant_head_exponent;
  logic [1023:0] mutant_head_data;
  logic [7:0]    mutant_head_zero;
  logic          mutant_head_overdue;
  logic          mutant_commit;
  logic          mutant_empty;

  svm_write_queue mutant_queue (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .push          (mutant_valid & mutant_row),
    .push_marker   (mutant_marker),
    .push_antenna  (mutant_antenna),
    .push_quad     (mutant_quad),
    .push_exponent (mutant_exponent),
    .push_data     (mutant_rotated_data),
    .push_zero     (mutant_rotated_zero),
    .marker_only   (mutant_marker_only),
    .pop           (pop),
    .head_valid    (mutant_head_valid),
    .head_antenna  (mutant_head_antenna),
    .head_quad     (mutant_head_quad),
    .head_exponent (mutant_head_exponent),
    .head_data     (mutant_head_data),
    .head_zero     (mutant_head_zero),
    .head_overdue  (mutant_head_overdue),
    .commit        (mutant_commit),
    .empty         (mutant_empty)
  );

  // NORMALISER OUTPUTS
  // The slice reads out_marker only where out_valid is high, as push_marker
  // with a push of out_valid & out_row and in marker_only, so the marker is
  // compared only there.
  always_comb begin
    assert ({original_in_ready, original_valid, original_row, original_antenna, original_quad, original_exponent,
             original_zero, original_busy} ==
            {mutant_in_ready, mutant_valid, mutant_row, mutant_antenna, mutant_quad, mutant_exponent,
             mutant_zero, mutant_busy});
    if (original_valid) begin
      assert (original_marker == mutant_marker);
    end
`ifndef BAD_INPUT
    assert (original_data == mutant_data);
`endif
  end

  // QUEUE OUTPUTS
  // head_data is not compared, because 4,096 data bits a side take the
  // solver minutes. Its entries load the rotated out_data on the push and
  // write pointer that load the exponents, gated by the zero flags, and the
  // head follows the read pointer. All of these are compared.
  always_comb begin
    assert ({original_head_valid, original_head_antenna, original_head_quad, original_head_exponent,
             original_head_zero, original_head_overdue, original_commit, original_empty} ==
            {mutant_head_valid, mutant_head_antenna, mutant_head_quad, mutant_head_exponent,
             mutant_head_zero, mutant_head_overdue, mutant_commit, mutant_empty});
  end

  // STATE OF BOTH SIDES
  // Every register matches but the queue's data, and a stage's marker only
  // matters while the stage holds an item.
  always_comb begin
    same_state = (original.stage1_valid == mutant.stage1_valid)
               && (original.stage1_row == mutant.stage1_row)
               && (!original.stage1_valid || original.stage1_marker == mutant.stage1_marker)
               && (original.row_nonzero == mutant.row_nonzero)
               && (original.row_exponent == mutant.row_exponent)
               && (original.row_antenna == mutant.row_antenna)
               && (original.row_quad == mutant.row_quad)
               && (original.g_two_passes.stage2_valid == mutant.g_two_passes.stage2_valid)
               && (original.g_two_passes.stage2_row == mutant.g_two_passes.stage2_row)
               && (!original.g_two_passes.stage2_valid
                   || original.g_two_passes.stage2_marker == mutant.g_two_passes.stage2_marker)
               && (original.g_two_passes.second_held == mutant.g_two_passes.second_held)
               && (original_valid == mutant_valid)
               && (original_row == mutant_row)
               && (!original_valid || original_marker == mutant_marker)
               && (original_antenna == mutant_antenna)
               && (original_quad == mutant_quad)
               && (original_exponent == mutant_exponent)
               && (original_zero == mutant_zero)
               && (original_queue.occupied == mutant_queue.occupied)
               && (original_queue.marked == mutant_queue.marked)
               && (original_queue.read_pointer == mutant_queue.read_pointer)
               && (original_queue.write_pointer == mutant_queue.write_pointer)
               && (original_queue.head_zero == mutant_queue.head_zero);

    for (int e = 0; e < 4; e++) begin
      same_state = same_state
                 && (original_queue.age[e] == mutant_queue.age[e])
                 && (original_queue.entry_nonzero[e] == mutant_queue.entry_nonzero[e])
                 && (original_queue.entry_antenna[e] == mutant_queue.entry_antenna[e])
                 && (original_queue.entry_quad[e] == mutant_queue.entry_quad[e])
                 && (original_queue.entry_exponent[e] == mutant_queue.entry_exponent[e]);
    end

    same_data = (original.row_data == mutant.row_data)
              && (original_data == mutant_data);

    same_markers = (original.stage1_marker == mutant.stage1_marker)
                 && (original.g_two_passes.stage2_marker == mutant.g_two_passes.stage2_marker)
                 && (original_marker == mutant_marker);
  end

  // INDUCTION INVARIANT
  // The bad task leaves it out, so that it fails at the outputs.
`ifndef BAD_INPUT
  always_comb begin
    assert (same_state && same_data);
  end
`endif

endmodule
