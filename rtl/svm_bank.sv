// One SRAM bank with its access, write-data and capture registers and its BIST compare.
module svm_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         traffic_enable,   // issue-stage access, loaded at the end of the cycle
  input  logic         traffic_write,
  input  logic [7:0]   traffic_address,
  input  logic [127:0] traffic_data,
  input  logic         traffic_zero,     // traffic_data is all zero

  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         clear_fail,

  output logic [127:0] capture_data,
  output logic         busy,
  output logic         bank_fail
);

  // ACCESS SELECT
  logic         select_enable;
  logic         select_write;
  logic [7:0]   select_address;
  logic [127:0] select_data;
  logic         select_zero;

  assign select_enable  = bist_active ? bist_enable : traffic_enable;
  assign select_write   = bist_active ? bist_write : traffic_write;
  assign select_address = bist_active ? bist_address : traffic_address;
  assign select_data    = bist_active ? {128{bist_data}} : traffic_data;
  assign select_zero    = bist_active ? ~bist_data : traffic_zero;

  // CLOCK GATES
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic         read_pending;
  logic         write_data_nonzero;
  logic [2:0]   compare_pipe;
  logic [2:0]   expect_pipe;

  logic control_load;
  logic data_load;
  logic data_clock_load;
  logic bist_load;

  // The write-data register is not clocked while it holds zero and takes zero.
  assign control_load    = select_enable | enable_q | read_pending;
  assign data_load       = select_enable & select_write;
  assign data_clock_load = data_load & (~select_zero | write_data_nonzero);
  assign bist_load       = bist_active | (|compare_pipe) | clear_fail;

  logic control_clk;
  logic data_clk;
  logic capture_clk;
  logic bist_clk;

  svm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  svm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_clock_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  svm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  svm_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (bist_clk)
  );

  // ACCESS REGISTERS
  always_ff @(posedge control_clk) begin
    if (reset) begin
      enable_q           <= 1'b0;
      write_q            <= 1'b0;
      read_pending       <= 1'b0;
      write_data_nonzero <= 1'b1;
    end else begin
      enable_q     <= select_enable;
      write_q      <= select_write;
      read_pending <= enable_q & ~write_q;
      if (data_load) begin
        write_data_nonzero <= ~select_zero;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    address_q <= select_address;
  end

  always_ff @(posedge data_clk) begin
    write_data_q <= select_data;
  end

  // MACRO
  logic [127:0] read_data;

  svm_sram u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (read_data)
  );

  // CAPTURE
  // Only a cycle after an enabled read is captured, because the macro drives
  // unknown data after a cycle without an access.
  always_ff @(posedge capture_clk) begin
    capture_data <= read_data;
  end

  assign busy = enable_q | read_pending;

  // BIST COMPARE
  logic mismatch;

  assign mismatch = |(capture_data ^ {128{expect_pipe[2]}});

  always_ff @(posedge bist_clk) begin
    if (reset) begin
      compare_pipe <= '0;
      expect_pipe  <= '0;
      bank_fail    <= 1'b0;
    end else begin
      compare_pipe <= {compare_pipe[1:0], bist_active & bist_compare};
      expect_pipe  <= {expect_pipe[1:0], bist_expect};
      bank_fail    <= (bank_fail & ~clear_fail) | (compare_pipe[2] & mismatch);
    end
  end

endmodule
