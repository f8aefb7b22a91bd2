// March sequencer and one bank, with and without the element fault of sign-off's mutants check, on shared inputs.
module mbist_element (
  input logic         clk,
  input logic         reset,
  input logic         start,
  input logic         drained,
  input logic [7:1]   other_fail,     // fail bits of the other seven banks
  input logic         traffic_enable,
  input logic         traffic_write,
  input logic [7:0]   traffic_address,
  input logic [127:0] traffic_data,
  input logic         traffic_zero
);

  // RESET AT START
  logic [1:0] cycles = '0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (cycles != 2'd3) begin
      assume (reset);
    end
  end

  // ORIGINAL
  logic         original_busy;
  logic         original_active;
  logic         original_enable;
  logic         original_write;
  logic [7:0]   original_address;
  logic         original_data;
  logic         original_compare;
  logic         original_expect;
  logic         original_clear;
  logic         original_done;
  logic [3:0]   original_status;            // busy, done, fail, cleared
  logic [7:0]   original_status_bank_fail;
  logic [127:0] original_capture;
  logic         original_bank_busy;
  logic         original_fail;

  svm_mbist original_mbist (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .start            (start),
    .drained          (drained),
    .bank_fail        ({other_fail, original_fail}),
    .busy             (original_busy),
    .active           (original_active),
    .bist_enable      (original_enable),
    .bist_write       (original_write),
    .bist_address     (original_address),
    .bist_data        (original_data),
    .bist_compare     (original_compare),
    .bist_expect      (original_expect),
    .clear_fail       (original_clear),
    .done             (original_done),
    .status_busy      (original_status[0]),
    .status_done      (original_status[1]),
    .status_fail      (original_status[2]),
    .status_cleared   (original_status[3]),
    .status_bank_fail (original_status_bank_fail)
  );

  svm_bank original_bank (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .traffic_enable  (traffic_enable),
    .traffic_write   (traffic_write),
    .traffic_address (traffic_address),
    .traffic_data    (traffic_data),
    .traffic_zero    (traffic_zero),
    .bist_active     (original_active),
    .bist_enable     (original_enable),
    .bist_write      (original_write),
    .bist_address    (original_address),
    .bist_data       (original_data),
    .bist_compare    (original_compare),
    .bist_expect     (original_expect),
    .clear_fail      (original_clear),
    .capture_data    (original_capture),
    .busy            (original_bank_busy),
    .bank_fail       (original_fail)
  );

  // MUTANT
  logic         mutant_busy;
  logic         mutant_active;
  logic         mutant_enable;
  logic         mutant_write;
  logic [7:0]   mutant_address;
  logic         mutant_data;
  logic         mutant_compare;
  logic         mutant_expect;
  logic         mutant_clear;
  logic         mutant_done;
  logic [3:0]   mutant_status;              // busy, done, fail, cleared
  logic [7:0]   mutant_status_bank_fail;
  logic [127:0] mutant_capture;
  logic         mutant_bank_busy;
  logic         mutant_fail;

  svm_mbist_mutant mutant_mbist (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .start            (start),
    .drained          (drained),
    .bank_fail        ({other_fail, mutant_fail}),
    .busy             (mutant_busy),
    .active           (mutant_active),
    .bist_enable      (mutant_enable),
    .bist_write       (mutant_write),
    .bist_address     (mutant_address),
    .bist_data        (mutant_data),
    .bist_compare     (mutant_compare),
    .bist_expect      (mutant_expect),
    .clear_fail       (mutant_clear),
    .done             (mutant_done),
    .status_busy      (mutant_status[0]),
    .status_done      (mutant_status[1]),
    .status_fail      (mutant_status[2]),
    .status_cleared   (mutant_status[3]),
    .status_bank_fail (mutant_status_bank_fail)
  );

  svm_bank mutant_bank (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .traffic_enable  (traffic_enable),
    .traffic_write   (traffic_write),
    .traffic_address (traffic_address),
    .traffic_data    (traffic_data),
    .traffic_zero    (traffic_zero),
    .bist_active     (mutant_active),
    .bist_enable     (mutant_enable),
    .bist_write      (mutant_write),
    .bist_address    (mutant_address),
    .bist_data       (mutant_data),
    .bist_compare    (mutant_compare),
    .bist_expect     (mutant_expect),
    .clear_fail      (mutant_clear),
    .capture_data    (mutant_capture),
    .busy            (mutant_bank_busy),
    .bank_fail       (mutant_fail)
  );

  // SEQUENCER OUTPUTS
  // The address register may differ while no operation is issued.
  always_comb begin
    if (cycles == 2'd3) begin
      assert ({original_busy, original_active, original_enable, original_write, original_data, original_compare,
               original_expect, original_clear, original_done, original_status, original_status_bank_fail} ==
              {mutant_busy, mutant_active, mutant_enable, mutant_write, mutant_data, mutant_compare,
               mutant_expect, mutant_clear, mutant_done, mutant_status, mutant_status_bank_fail});
      if (original_enable) begin
        assert (original_address == mutant_address);
      end
    end
  end

  // MACRO PINS AND BANK OUTPUTS
  // The macro's address pins may differ while its enable is low.
  always_comb begin
    if (cycles == 2'd3) begin
      assert (original_bank.enable_q == mutant_bank.enable_q);
      assert (original_bank.write_q == mutant_bank.write_q);
      if (original_bank.enable_q) begin
        assert (original_bank.address_q == mutant_bank.address_q);
      end
      assert (original_bank.write_data_q == mutant_bank.write_data_q);
      assert (original_bank.read_data == mutant_bank.read_data);
      assert (original_capture == mutant_capture);
      assert (original_bank_busy == mutant_bank_busy);
      assert (original_fail == mutant_fail);
    end
  end

  // INDUCTION INVARIANTS
  // The sequencers keep one state, and the elements differ only outside the
  // March. The bad task leaves them out, so that it fails at the outputs.
`ifndef BAD_INPUT
  localparam logic [2:0] MARCH = 3'd2;  // code of the sequencer's MARCH state

  always_comb begin
    if (cycles == 2'd3) begin
      assert (original_mbist.state == mutant_mbist.state);
      assert (original_mbist.address == mutant_mbist.address);
      assert (original_mbist.second_operation == mutant_mbist.second_operation);
      assert (original_mbist.wait_count == mutant_mbist.wait_count);
      assert (original_mbist.element[0] == mutant_mbist.element[0]);
      if (original_mbist.state == MARCH) begin
        assert (original_mbist.element == mutant_mbist.element);
      end
      assert (original_bank.read_pending == mutant_bank.read_pending);
      assert (original_bank.write_data_nonzero == mutant_bank.write_data_nonzero);
    end
  end
`endif

endmodule
