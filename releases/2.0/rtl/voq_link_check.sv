// ============================================================================
// voq_link_check.sv: check bits of a 12-bit link
// ============================================================================

module voq_link_check (
  input  logic [11:0] link,
  output logic [3:0]  check
);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      check[k] = link[k] ^ link[k + 4] ^ link[k + 8];
    end
  end

endmodule
