// Bank with and without the BIST clock-gate enable stuck at 1, on shared inputs.
module bank_bist_load (
  input logic         clk,
  input logic         reset,
  input logic         traffic_enable,
  input logic         traffic_write,
  input logic [7:0]   traffic_address,
  input logic [127:0] traffic_data,
  input logic         traffic_zero,
  input logic         bist_active,
  input logic         bist_enable,
  input logic         bist_write,
  input logic [7:0]   bist_address,
  input logic         bist_data,
  input logic         bist_compare,
  input logic         bist_expect,
  input logic         clear_fail
);

  // RESET AT START
  logic [1:0] cycles = '0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  // The bad task starts without reset, and the banks must then differ.
`ifndef BAD_INPUT
  always_comb begin
    if (cycles != 2'd3) begin
      assume (reset);
    end
  end
`endif

  // ZERO FLAG CONTRACT
  always_comb begin
    if (!reset && traffic_zero) begin
      assume (traffic_data == '0);
    end
  end

  // A write-data register whose flag is clear holds zero, which the induction needs.
  always_comb begin
    if (cycles == 2'd3) begin
      assert (original.write_data_nonzero || original.write_data_q == '0);
      assert (mutant.write_data_nonzero || mutant.write_data_q == '0);
    end
  end

  // A compare stage in flight saw the same expected bit in both banks, since
  // the original's gate opens with bist_active, three cycles before a compare
  // reaches the last stage.
  always_comb begin
    if (cycles == 2'd3) begin
      assert (original.compare_pipe == mutant.compare_pipe);
      assert (original.write_data_nonzero == mutant.write_data_nonzero);
      for (int stage = 0; stage < 3; stage++) begin
        assert (!original.compare_pipe[stage] || original.expect_pipe[stage] == mutant.expect_pipe[stage]);
      end
    end
  end

  // BANKS
  logic [127:0] original_capture;
  logic [127:0] mutant_capture;
  logic         original_busy;
  logic         mutant_busy;
  logic         original_fail;
  logic         mutant_fail;

  svm_bank original (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .traffic_enable  (traffic_enable),
    .traffic_write   (traffic_write),
    .traffic_address (traffic_address),
    .traffic_data    (traffic_data),
    .traffic_zero    (traffic_zero),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .clear_fail      (clear_fail),
    .capture_data    (original_capture),
    .busy            (original_busy),
    .bank_fail       (original_fail)
  );

  svm_bank_mutant mutant (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .traffic_enable  (traffic_enable),
    .traffic_write   (traffic_write),
    .traffic_address (traffic_address),
    .traffic_data    (traffic_data),
    .traffic_zero    (traffic_zero),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .clear_fail      (clear_fail),
    .capture_data    (mutant_capture),
    .busy            (mutant_busy),
    .bank_fail       (mutant_fail)
  );

  // MACRO PINS AND OUTPUTS
  always_comb begin
    if (cycles == 2'd3) begin
      assert (original.enable_q == mutant.enable_q);
      assert (original.write_q == mutant.write_q);
      assert (original.address_q == mutant.address_q);
      assert (original.write_data_q == mutant.write_data_q);
      assert (original.read_pending == mutant.read_pending);
      assert (original.read_data == mutant.read_data);
      assert (original_capture == mutant_capture);
      assert (original_busy == mutant_busy);
      assert (original_fail == mutant_fail);
    end
  end

endmodule
