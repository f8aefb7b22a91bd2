// Clock gate wrapper around the kit's integrated clock gate cell.
module svm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,        // synchronous reset of the domain, opens the gate
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  // The reset opens the gate so that a synchronous reset reaches the flops behind it.
  logic gate_enable;
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
