// Behavioural model of the 256x128 single-port SRAM macro with an optional stuck bit and coupling fault.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];
  reg [127:0] stuck_mask;
  reg [127:0] stuck_value;
  int         stuck_index;
  int         stuck_level;
  string      stuck_path;
  string      own_path;
  bit         coupled;
  int         aggressor;
  int         victim;
  int         coupling_bit;
  int         coupling_value;
  string      coupling_path;

  // SUBSTRING SEARCH
  function automatic bit path_contains(input string path, input string text);
    path_contains = 1'b0;
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        path_contains = 1'b1;
      end
    end
  endfunction

  // STUCK BIT
  // +sram_stuck_bit=B and +sram_stuck_value=V force bit B of every word read to V, in every
  // instance or, with +sram_stuck_path=TEXT, only where the instance path contains TEXT.
  initial begin
    stuck_mask = '0;
    stuck_value = '0;
    stuck_level = 0;
    stuck_path = "";
    own_path = $sformatf("%m");

    if ($value$plusargs("sram_stuck_bit=%d", stuck_index)) begin
      if ($value$plusargs("sram_stuck_value=%d", stuck_level)) begin
        stuck_level = stuck_level & 1;
      end

      if (!$value$plusargs("sram_stuck_path=%s", stuck_path)) begin
        stuck_path = "";
      end

      if (stuck_index >= 0 && stuck_index < 128 && path_contains(own_path, stuck_path)) begin
        stuck_mask[stuck_index] = 1'b1;
        stuck_value[stuck_index] = stuck_level[0];
        $display("fakeram_256x128: %s bit %0d stuck at %0d", own_path, stuck_index, stuck_level);
      end
    end
  end

  // COUPLING FAULT
  // With +sram_coupling_aggressor=A, +sram_coupling_victim=V and +sram_coupling_bit=B, a write
  // that takes bit B of word A from 0 to 1 also sets bit B of word V to +sram_coupling_value
  // (default 1). It applies to every instance or, with +sram_coupling_path=TEXT, where the path
  // contains TEXT.
  initial begin
    coupled = 1'b0;
    aggressor = -1;
    victim = -1;
    coupling_bit = -1;
    coupling_value = 1;
    coupling_path = "";
    void'($value$plusargs("sram_coupling_aggressor=%d", aggressor));
    void'($value$plusargs("sram_coupling_victim=%d", victim));
    void'($value$plusargs("sram_coupling_bit=%d", coupling_bit));
    void'($value$plusargs("sram_coupling_value=%d", coupling_value));
    void'($value$plusargs("sram_coupling_path=%s", coupling_path));
    coupling_value = coupling_value & 1;

    if (aggressor >= 0 && aggressor < 256 && victim >= 0 && victim < 256 && aggressor != victim
        && coupling_bit >= 0 && coupling_bit < 128 && path_contains(own_path, coupling_path)) begin
      coupled = 1'b1;
      $display("fakeram_256x128: %s bit %0d of word %0d set to %0d when it rises in word %0d",
               own_path, coupling_bit, victim, coupling_value, aggressor);
    end
  end

  // ACCESS
  // A write replaces the word, and the read data of that cycle is the old word. An unknown
  // address or write enable makes the whole array unknown, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
        if (coupled && int'(addr_in) == aggressor && memory[addr_in][coupling_bit] == 1'b0 && wd_in[coupling_bit] == 1'b1) begin
          memory[victim][coupling_bit] <= coupling_value[0];
        end
      end

      rd_out <= (memory[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
