// ------------------------------------------------------------------
// voq_scan_out.sv    Scan output gated by scan mode
// ------------------------------------------------------------------

module voq_scan_out (
  input  logic scan_mode,
  output logic scan_out
);

  logic chain_tail;

  // Scan stitching removes the tie cell and connects the chain's last flip-flop
  TIELOx1_ASAP7_75t_L u_tail (
    .L (chain_tail)
  );

  AND2x2_ASAP7_75t_L u_gate (
    .A (scan_mode),
    .B (chain_tail),
    .Y (scan_out)
  );

endmodule
