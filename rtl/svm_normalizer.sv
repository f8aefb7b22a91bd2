// Block floating point normaliser from 18-bit to 16-bit I/Q under one exponent per row.
module svm_normalizer #(
  parameter int NORM_LANES = 16
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic          in_valid,
  input  logic          in_row,
  input  logic          in_marker,
  input  logic [3:0]    in_antenna,
  input  logic [2:0]    in_quad,
  input  logic [1151:0] in_data,
  input  logic [7:0]    in_zero,
  output logic          in_ready,
  output logic          out_valid,
  output logic          out_row,
  output logic          out_marker,
  output logic [3:0]    out_antenna,
  output logic [2:0]    out_quad,
  output logic [3:0]    out_exponent,
  output logic [1023:0] out_data,
  output logic [7:0]    out_zero,
  output logic          busy
);

  // Any lane count below 32 needs two passes per row, and a pass never takes more than 16 values.
  localparam int PASSES = (NORM_LANES >= 32) ? 1 : 2;
  localparam int LANES = 32 / PASSES;

  // SCALING RULE
  function automatic logic [15:0] scale_component(input logic [17:0] component, input logic [3:0] exponent);
    logic [17:1] shifted;
    logic        round_up;

    // The shift cannot overflow, since every component has at least exponent redundant sign
    // bits. Dropping two bits and adding back the higher one rounds half up. At the positive
    // maximum that would overflow, and the value is kept, which is the saturated result.
    shifted = 17'((component << exponent) >> 1);
    round_up = shifted[1] & (shifted[17:2] != 16'h7fff);
    scale_component = shifted[17:2] + {15'd0, round_up};
  endfunction

  // LEADING SIGN COUNT
  // Bit k of a component ends its redundant sign bits when it differs from bit 17, so the
  // row exponent is the number of positions from bit 16 down at which no component differs.
  logic [16:2] row_differs;
  logic [3:0]  exponent_next;

  for (genvar position = 2; position <= 16; position++) begin : g_position
    logic [63:0] component_differs;

    for (genvar component = 0; component < 64; component++) begin : g_component
      assign component_differs[component] = in_data[18*component + position] ^ in_data[18*component + 17];
    end

    assign row_differs[position] = |component_differs;
  end

  always_comb begin
    exponent_next = 4'd15;
    for (int position = 2; position <= 16; position++) begin
      if (row_differs[position]) begin
        exponent_next = 4'(16 - position);
      end
    end
  end

  // STAGE 1 CONTROL
  logic take;
  logic take_row;
  logic stage1_valid;
  logic stage1_row;
  logic stage1_marker;

  assign take = in_valid & in_ready;
  assign take_row = take & in_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_row <= 1'b0;
      stage1_marker <= 1'b0;
    end else begin
      stage1_valid <= take;
      stage1_row <= take_row;
      stage1_marker <= take & in_marker;
    end
  end

  // STAGE 1 ROW REGISTERS
  logic          stage1_clk;
  logic [1151:0] row_data;
  logic [7:0]    row_nonzero;
  logic [3:0]    row_exponent;
  logic [3:0]    row_antenna;
  logic [2:0]    row_quad;

  svm_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (take_row),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    row_exponent <= exponent_next;
    row_antenna <= in_antenna;
    row_quad <= in_quad;
  end

  // A user's slice that holds zero and receives zero is not clocked. Its flag
  // then keeps 0, which is the value a load would give it.
  for (genvar u = 0; u < 8; u++) begin : g_row_user
    logic         user_load;
    logic         user_clk;
    logic         nonzero;
    logic [143:0] data_q;

    assign user_load = take_row & (~in_zero[u] | nonzero);

    svm_clock_gate u_gate_row (
      .clk         (clk),
      .enable      (user_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (user_clk)
    );

    always_ff @(posedge user_clk) begin
      if (reset) begin
        nonzero <= 1'b1;
      end else begin
        nonzero <= ~in_zero[u];
      end
    end

    always_ff @(posedge user_clk) begin
      data_q <= in_data[144*u +: 144];
    end

    assign row_data[144*u +: 144] = data_q;
    assign row_nonzero[u] = nonzero;
  end

  // STAGE 2 LANES
  logic [36*LANES-1:0] lane_input;
  logic [32*LANES-1:0] lane_output;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar part = 0; part < 2; part++) begin : g_part
      assign lane_output[32*lane + 16*part +: 16] = scale_component(lane_input[36*lane + 18*part +: 18], row_exponent);
    end
  end

  // OUTPUT REGISTERS
  logic [PASSES-1:0] pass_row;
  logic [7:0]        output_load;

  if (PASSES == 1) begin : g_one_pass
    logic output_clk;

    assign in_ready = 1'b1;
    assign lane_input = row_data;
    assign busy = stage1_valid | out_valid;
    assign pass_row = stage1_row;

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid <= 1'b0;
        out_row <= 1'b0;
        out_marker <= 1'b0;
      end else begin
        out_valid <= stage1_valid;
        out_row <= stage1_row;
        out_marker <= stage1_marker;
      end
    end

    svm_clock_gate u_gate_output (
      .clk         (clk),
      .enable      (stage1_row),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      out_exponent <= row_exponent;
      out_antenna <= row_antenna;
      out_quad <= row_quad;
    end
  end else begin : g_two_passes
    logic stage2_valid;
    logic stage2_row;
    logic stage2_marker;
    logic output_clk;
    logic [3:0] second_select;
    logic [3:0] second_held;

    // The row registers hold a row for two cycles, users 0-3 in the first and 4-7 in the second.
    assign in_ready = ~stage1_row;
    assign busy = stage1_valid | stage2_valid | out_valid;
    assign pass_row = {stage2_row, stage1_row};

    // Lane slot s serves user s in the first pass and user s + 4 in the second.
    // It turns to a user only when that user's output register loads, so the
    // lanes of zero users hold still.
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign second_select[slot] = output_load[slot+4] | (second_held[slot] & ~output_load[slot]);
      assign lane_input[144*slot +: 144] = second_select[slot] ? row_data[144*(slot+4) +: 144]
                                                               : row_data[144*slot +: 144];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stage2_valid <= 1'b0;
        stage2_row <= 1'b0;
        stage2_marker <= 1'b0;
        out_valid <= 1'b0;
        out_row <= 1'b0;
        out_marker <= 1'b0;
        second_held <= '0;
      end else begin
        stage2_valid <= stage1_valid;
        stage2_row <= stage1_row;
        stage2_marker <= stage1_marker;
        out_valid <= stage2_valid;
        out_row <= stage2_row;
        out_marker <= stage2_marker;
        second_held <= second_select;
      end
    end

    svm_clock_gate u_gate_output (
      .clk         (clk),
      .enable      (stage2_row),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      out_exponent <= row_exponent;
      out_antenna <= row_antenna;
      out_quad <= row_quad;
    end
  end

  // OUTPUT DATA REGISTERS
  // A user's output takes the row flag as its incoming zero, since a zero component scales to zero.
  for (genvar u = 0; u < 8; u++) begin : g_output_user
    localparam int PASS = u / (8 / PASSES);
    localparam int SLOT = u % (8 / PASSES);

    logic         user_load;
    logic         user_clk;
    logic         nonzero;
    logic [127:0] data_q;

    assign user_load = pass_row[PASS] & (row_nonzero[u] | nonzero);

    svm_clock_gate u_gate_output_user (
      .clk         (clk),
      .enable      (user_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (user_clk)
    );

    always_ff @(posedge user_clk) begin
      if (reset) begin
        nonzero <= 1'b1;
      end else begin
        nonzero <= row_nonzero[u];
      end
    end

    always_ff @(posedge user_clk) begin
      data_q <= lane_output[128*SLOT +: 128];
    end

    assign output_load[u] = user_load;
    assign out_data[128*u +: 128] = data_q;
    assign out_zero[u] = ~nonzero;
  end

endmodule
