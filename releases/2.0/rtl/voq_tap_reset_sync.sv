// ------------------------------------------------------------------
// voq_tap_reset_sync.sv    TAP reset, asynchronous assert
// ------------------------------------------------------------------

module voq_tap_reset_sync (
  input  logic tck,
  input  logic trst_n,
  output logic tap_reset_n
);

  logic stage1;

  // Also sampled as data by the core, where both resets together clear the
  // BIST results
  /* verilator lint_off SYNCASYNCNET */
  logic stage2;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign tap_reset_n = stage2;

endmodule
