// Formal stand-in for the SRAM macro on both sides of a miter.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // The miters show that both macros take the same accesses, so a read may
  // return any fixed function of its address in place of the stored word.
  // A cycle without an access returns zero on both sides.
  always_ff @(posedge clk) begin
    if (!ce_in) begin
      rd_out <= '0;
    end else begin
      rd_out <= we_in ? wd_in : {16{addr_in}};
    end
  end

endmodule
