// Reset synchroniser with an early asynchronous output and a late synchronous one.
module svm_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic released,  // falls with the port, only for gating ready and valid outputs
  output logic sampled,   // released as seen at the last edge
  output logic reset      // active high, synchronous, two cycles after released falls
);

  // SYNCHRONISER
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign released = stage2_n;

  // Two more plain flops, so every flop of the domain and every reset sent to the
  // other domain sees the assertion on a clock edge, never asynchronously. The
  // first is the only flop that samples released, and its output also tells the
  // domain from the next edge on that its reset has asserted.
  logic delay1_n;
  logic delay2_n;

  always_ff @(posedge clk) begin
    delay1_n <= stage2_n;
    delay2_n <= delay1_n;
  end

  assign sampled = delay1_n;
  assign reset = ~delay2_n;

endmodule
