// Row exponents of both copies, with the eight-lane selection for a read.
module svm_exponent_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        write_issue,       // issue-stage row write
  input  logic        write_copy,
  input  logic [3:0]  write_antenna,
  input  logic [2:0]  write_quad,
  input  logic [3:0]  write_exponent,

  input  logic        read_issue,        // issue-stage read
  input  logic        read_copy,
  input  logic        read_column,
  input  logic [3:0]  read_index,
  input  logic [2:0]  read_quad,
  input  logic [7:0]  read_lane_enable,

  output logic [31:0] read_exponent      // two cycles after issue, lane l at [4l +: 4], enabled lanes only
);

  // CLOCK GATES
  logic write_pending;
  logic read_pending;
  logic write_load;
  logic read_load;
  logic write_issue_clk;
  logic read_issue_clk;

  assign write_load = write_issue | write_pending;
  assign read_load  = read_issue | read_pending;

  svm_clock_gate u_write_issue_gate (
    .clk         (clk),
    .enable      (write_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_issue_clk)
  );

  svm_clock_gate u_read_issue_gate (
    .clk         (clk),
    .enable      (read_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (read_issue_clk)
  );

  // ISSUE REGISTERS
  // The address has the bank layout {copy, antenna[3], quad, antenna[2:0]}, so
  // the exponent is written at the same edge as the row's words.
  logic [7:0] write_address;
  logic [3:0] write_value;
  logic       read_row;
  logic [2:0] read_antenna;
  logic [7:0] read_lanes;
  logic       lane_read;
  logic       row_read;

  assign lane_read = |read_lane_enable;
  assign row_read  = lane_read & ~read_column;

  always_ff @(posedge write_issue_clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_issue;
    end
  end

  always_ff @(posedge write_issue_clk) begin
    write_address <= {write_copy, write_antenna[3], write_quad, write_antenna[2:0]};
    write_value   <= write_exponent;
  end

  always_ff @(posedge read_issue_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_lanes   <= '0;
    end else begin
      read_pending <= read_issue;
      read_lanes   <= read_issue ? read_lane_enable : 8'h00;
    end
  end

  // The selects load only for a read with an enabled lane, and otherwise
  // hold, so the read multiplexers stay still. They need no reset, because a
  // lane register takes them only after such a read.
  always_ff @(posedge read_issue_clk) begin
    if (lane_read) begin
      read_row <= ~read_column;
    end
  end

  always_ff @(posedge read_issue_clk) begin
    if (row_read) begin
      read_antenna <= read_index[2:0];
    end
  end

  // EXPONENT FLOPS
  // One gate per quad and copy clocks the group's 16 exponents on a row write,
  // and only the addressed entry takes the new value.
  logic [3:0] exponent [256];
  logic [3:0] write_group;
  logic [3:0] write_entry;

  assign write_group = {write_address[7], write_address[5:3]};
  assign write_entry = {write_address[6], write_address[2:0]};

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic group_load;
    logic group_clk;

    assign group_load = write_pending & (write_group == 4'(g));

    svm_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    for (genvar i = 0; i < 16; i++) begin : g_entry
      localparam int ADDRESS = 128 * (g / 8) + 64 * (i / 8) + 8 * (g % 8) + (i % 8);

      logic       entry_load;
      logic [3:0] value_q;

      assign entry_load = group_load & (write_entry == 4'(i));

      always_ff @(posedge group_clk) begin
        value_q <= entry_load ? write_value : value_q;
      end

      assign exponent[ADDRESS] = value_q;
    end
  end

  // LANE SELECTION
  // Entry i of a group serves lane i of a column read, or every lane of a row
  // read of that antenna. Its group select loads only for such a read.
  logic [3:0] group_exponent [8];
  logic [3:0] row_exponent;

  for (genvar i = 0; i < 8; i++) begin : g_select
    logic       group_read;
    logic [4:0] read_group;

    assign group_read = read_column ? read_lane_enable[i] : row_read & (read_index[2:0] == 3'(i));

    always_ff @(posedge read_issue_clk) begin
      if (group_read) begin
        read_group <= {read_copy, read_index[3], read_quad};
      end
    end

    assign group_exponent[i] = exponent[{read_group, 3'(i)}];
  end

  assign row_exponent = group_exponent[read_antenna];

  // READ REGISTER
  // Each lane is clocked only when its lane is enabled, and a masked lane is
  // zeroed at the output register.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic       lane_load;
    logic       lane_clk;
    logic [3:0] lane_q;

    assign lane_load = read_lanes[l] & (write_load | read_load);

    svm_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (reset) begin
        lane_q <= '0;
      end else begin
        lane_q <= read_row ? row_exponent : group_exponent[l];
      end
    end

    assign read_exponent[4*l +: 4] = lane_q;
  end

endmodule
