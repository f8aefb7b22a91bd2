// March C- sequencer that tests all eight macros at once.
module svm_mbist (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       start,
  input  logic       drained,
  input  logic [7:0] bank_fail,
  output logic       busy,
  output logic       active,
  output logic       bist_enable,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  output logic       clear_fail,
  output logic       done,
  output logic       status_busy,
  output logic       status_done,
  output logic       status_fail,
  output logic       status_cleared,
  output logic [7:0] status_bank_fail
);

  // The core lowers its ready outputs a cycle or two after busy rises, so drained is only
  // trusted after this many cycles, when no transfer taken before busy is still on its way in.
  localparam logic [3:0] DRAIN_WAIT = 4'd4;

  // Cycles without an operation between the last read and done, for the banks' compare pipeline.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    SETTLE,
    FINISH
  } state_t;

  // CLOCK GATE
  logic   sequencer_clk;
  state_t state;

  svm_clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (start | busy),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (sequencer_clk)
  );

  // MARCH ELEMENTS
  // Elements 0-5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic [2:0] element;
  logic [7:0] address;
  logic       second_operation;
  logic [3:0] wait_count;
  logic       single_operation;
  logic       descending;
  logic       operation_write;
  logic       last_operation;

  assign single_operation = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | second_operation;
  assign last_operation = (element == 3'd5) & (address == 8'hff);

  // SEQUENCER
  always_ff @(posedge sequencer_clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      active <= 1'b0;
      clear_fail <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_operation <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      clear_fail <= 1'b0;
      done <= 1'b0;

      case (state)
        DRAIN: begin
          if (wait_count != DRAIN_WAIT) begin
            wait_count <= wait_count + 4'd1;
          end else if (drained) begin
            state <= MARCH;
            active <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            second_operation <= 1'b0;
          end
        end

        MARCH: begin
          if (single_operation | second_operation) begin
            second_operation <= 1'b0;
            address <= address + 8'd1;
            if (address == 8'hff) begin
              element <= element + 3'd1;
            end
          end else begin
            second_operation <= 1'b1;
          end

          if (last_operation) begin
            state <= SETTLE;
            wait_count <= 4'd0;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == SETTLE_CYCLES) begin
            state <= FINISH;
            done <= 1'b1;
          end
        end

        FINISH: begin
          state <= IDLE;
          busy <= 1'b0;
          active <= 1'b0;
        end

        // Idle, and any unused code
        default: begin
          if (start) begin
            state <= DRAIN;
            busy <= 1'b1;
            clear_fail <= 1'b1;
            wait_count <= 4'd0;
          end
        end
      endcase
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge sequencer_clk) begin
    if (reset) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
      bist_address <= 8'd0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_enable <= (state == MARCH);
      bist_write <= (state == MARCH) & operation_write;
      bist_compare <= (state == MARCH) & ~operation_write;
      bist_address <= descending ? ~address : address;
      bist_data <= element[0];
      bist_expect <= ~element[0];
    end
  end

  // STATUS
  always_ff @(posedge sequencer_clk) begin
    if (reset) begin
      status_done <= 1'b0;
      status_fail <= 1'b0;
      status_cleared <= 1'b1;
      status_bank_fail <= 8'd0;
    end else if ((state == IDLE) & start) begin
      status_done <= 1'b0;
      status_fail <= 1'b0;
      status_cleared <= 1'b0;
      status_bank_fail <= 8'd0;
    end else if (state == FINISH) begin
      status_done <= 1'b1;
      status_fail <= |bank_fail;
      status_cleared <= 1'b1;
      status_bank_fail <= bank_fail;
    end
  end

  assign status_busy = busy;

endmodule
