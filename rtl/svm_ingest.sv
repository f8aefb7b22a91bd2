// Ingest port registers, row credit and strobe markers ahead of the normaliser.
module svm_ingest #(
  parameter int NORM_LANES  = 32,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic          released,        // falls with rst_n, before reset

  input  logic          in_valid,
  output logic          in_ready,
  output logic          ready_state,     // ready register, without released
  input  logic [3:0]    in_antenna,
  input  logic [2:0]    in_quad,
  input  logic [1151:0] in_data,
  input  logic          slot_strobe,

  input  logic          bist_busy,
  input  logic          bist_active,     // the March test owns the banks
  input  logic          bist_done,       // every mask has been cleared
  input  logic          row_issued,      // a queued row took its bank cycle

  output logic          item_valid,
  output logic          item_row,
  output logic          item_marker,
  output logic [3:0]    item_antenna,
  output logic [2:0]    item_quad,
  output logic [1151:0] item_data,
  output logic [7:0]    item_zero,       // user u of item_data is zero
  input  logic          item_ready,

  output logic          empty            // no row in ingest, normaliser or queue, no marker here
);

  // HANDSHAKE
  logic ready_q;
  logic accept;

  // accept comes from the register alone, so every flop and clock gate of the
  // handshake sees the same transfer when rst_n asserts just before an edge.
  assign in_ready    = ready_q & released;
  assign ready_state = ready_q;
  assign accept      = in_valid & ready_q;

  // STROBE
  // A strobe with no row accepted since the previous one, or since the masks
  // were last cleared, would commit nothing. It is dropped, so it is neither
  // counted nor reported, and no marker ever meets a marked row. A strobe
  // during the March test is dropped as well.
  logic row_since_strobe;
  logic strobe;

  assign strobe = slot_strobe & ~bist_active & (accept | row_since_strobe);

  always_ff @(posedge clk) begin
    if (reset || bist_done || strobe) begin
      row_since_strobe <= 1'b0;
    end else if (accept) begin
      row_since_strobe <= 1'b1;
    end
  end

  // ROW CREDIT
  // Rows are counted from acceptance to their bank write, so the queue can
  // always take what leaves the normaliser.
  logic [2:0] rows;
  logic [2:0] rows_next;

  assign rows_next = rows + 3'(accept) - 3'(row_issued);

  always_ff @(posedge clk) begin
    if (reset) begin
      rows <= '0;
    end else begin
      rows <= rows_next;
    end
  end

  // DATA REGISTERS
  // The zero flags of the users let the normaliser gate its registers per
  // user. The data stays on one gate, because an OR tree from the port into
  // per-user gate enables would not meet the gating check.
  logic data_clk;

  svm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    item_antenna <= in_antenna;
    item_quad    <= in_quad;
    item_data    <= in_data;
  end

  for (genvar u = 0; u < 8; u++) begin : g_user_zero
    always_ff @(posedge data_clk) begin
      item_zero[u] <= ~|in_data[144*u +: 144];
    end
  end

  // ITEM AND MARKER
  logic ready_next;

  if (NORM_LANES >= 32) begin : g_full_rate
    // The normaliser takes an item in every cycle, so nothing waits here.
    always_ff @(posedge clk) begin
      if (reset) begin
        item_valid  <= 1'b0;
        item_row    <= 1'b0;
        item_marker <= 1'b0;
      end else begin
        item_valid  <= accept | strobe;
        item_row    <= accept;
        item_marker <= strobe;
      end
    end

    assign ready_next = ~bist_busy & (rows_next < 3'(QUEUE_DEPTH));

    always_ff @(posedge clk) begin
      if (!reset && item_valid) begin
        assert (item_ready);
      end
    end

  end else begin : g_half_rate
    // The normaliser is busy in the second cycle of a row. Rows are kept three
    // cycles apart, so only a marker waits here, for one cycle, and a strobe in
    // that cycle has no new row to close.
    logic hold;
    logic accepted_last;

    assign hold = item_valid & ~item_ready;

    always_ff @(posedge clk) begin
      if (reset) begin
        item_valid    <= 1'b0;
        item_row      <= 1'b0;
        item_marker   <= 1'b0;
        accepted_last <= 1'b0;
      end else begin
        if (hold) begin
          item_marker <= item_marker | strobe;
        end else begin
          item_valid  <= accept | strobe;
          item_row    <= accept;
          item_marker <= strobe;
        end
        accepted_last <= accept;
      end
    end

    assign ready_next = ~bist_busy & (rows_next < 3'(QUEUE_DEPTH)) & ~accept & ~accepted_last;

  end

  // READY REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign empty = ~item_valid & (rows == 3'd0);

endmodule
