// ------------------------------------------------------------------
// voq_reset_sync.sv    Core reset synchronizer
// ------------------------------------------------------------------

module voq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic core_reset
);

  logic rst_n_synced;

  voq_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_synced)
  );

  // Driven from its own register because it fans out to every core flip-flop
  always_ff @(posedge clk) begin
    core_reset <= !rst_n_synced;
  end

endmodule
