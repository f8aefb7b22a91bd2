// Zero flags through the normaliser and the write rotation, from the ingest's flags to the queue's input.
module normalizer_zero (
  input logic          clk,
  input logic          reset,
  input logic          in_valid,
  input logic          in_row,
  input logic          in_marker,
  input logic [3:0]    in_antenna,
  input logic [2:0]    in_quad,
  input logic [1151:0] in_data,
  input logic [7:0]    in_zero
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

  // INGEST FLAG CONTRACT
  // The ingest loads a user's flag with the row and sets it only when all 144
  // bits are zero. The bad task lets the top bit through.
`ifdef BAD_INPUT
  localparam int FLAG_BITS = 143;
`else
  localparam int FLAG_BITS = 144;
`endif

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      if (!reset && in_valid && in_row && in_zero[u]) begin
        assume (in_data[144*u +: FLAG_BITS] == '0);
      end
    end
  end

  // NORMALISER AND ROTATION
  logic          in_ready;
  logic          out_valid;
  logic          out_row;
  logic          out_marker;
  logic [3:0]    out_antenna;
  logic [2:0]    out_quad;
  logic [3:0]    out_exponent;
  logic [1023:0] out_data;
  logic [7:0]    out_zero;
  logic          busy;
  logic [1023:0] rotated_data;
  logic [7:0]    rotated_zero;

  svm_normalizer #(
    .NORM_LANES (16)
  ) u_normalizer (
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
    .in_ready     (in_ready),
    .out_valid    (out_valid),
    .out_row      (out_row),
    .out_marker   (out_marker),
    .out_antenna  (out_antenna),
    .out_quad     (out_quad),
    .out_exponent (out_exponent),
    .out_data     (out_data),
    .out_zero     (out_zero),
    .busy         (busy)
  );

  // The slice gives every position of a stage the same key bit on the write side.
  logic [23:0] write_select;

  assign write_select = {{8{out_antenna[2]}}, {8{out_antenna[1]}}, {8{out_antenna[0]}}};

  svm_rotate #(
    .WIDTH       (128),
    .FIRST_STAGE (0),
    .LAST_STAGE  (2)
  ) u_write_rotate (
    .select   (write_select),
    .in_data  (out_data),
    .out_data (rotated_data)
  );

  svm_rotate #(
    .WIDTH       (1),
    .FIRST_STAGE (0),
    .LAST_STAGE  (2)
  ) u_zero_rotate (
    .select   (write_select),
    .in_data  (out_zero),
    .out_data (rotated_zero)
  );

  // FLAGS AT THE QUEUE
  always_comb begin
    if (started) begin
      for (int b = 0; b < 8; b++) begin
        if (rotated_zero[b]) begin
          assert (rotated_data[128*b +: 128] == '0);
        end
      end
    end
  end

  // INDUCTION INVARIANTS
  // Zero flags hold for the row registers and the output registers, and the
  // two passes of a row never overlap. The bad task leaves them out, so that
  // it fails at the queue's input.
`ifndef BAD_INPUT
  always_comb begin
    if (started) begin
      for (int u = 0; u < 8; u++) begin
        assert (u_normalizer.row_nonzero[u] || u_normalizer.row_data[144*u +: 144] == '0);
        assert (!out_zero[u] || out_data[128*u +: 128] == '0);
      end
      assert (!(u_normalizer.stage1_row && u_normalizer.g_two_passes.stage2_row));
    end
  end
`endif

endmodule
