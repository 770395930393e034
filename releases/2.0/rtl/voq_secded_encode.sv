// ============================================================================
// voq_secded_encode.sv: (39,32) Hsiao SEC-DED encoder
// ============================================================================

module voq_secded_encode (
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  // Parity-check rows
  // Data column j is the j-th 7-bit value of weight three in ascending order,
  // and check bit r is column 32 + r.
  localparam logic [31:0] ROW0 = 32'h44B12CB7;
  localparam logic [31:0] ROW1 = 32'h8952555B;
  localparam logic [31:0] ROW2 = 32'h12649A6D;
  localparam logic [31:0] ROW3 = 32'h2388E38E;
  localparam logic [31:0] ROW4 = 32'h3C0F03F0;
  localparam logic [31:0] ROW5 = 32'hC00FFC00;
  localparam logic [31:0] ROW6 = 32'hFFF00000;

  assign codeword[31:0] = data;
  assign codeword[32] = ^(data & ROW0);
  assign codeword[33] = ^(data & ROW1);
  assign codeword[34] = ^(data & ROW2);
  assign codeword[35] = ^(data & ROW3);
  assign codeword[36] = ^(data & ROW4);
  assign codeword[37] = ^(data & ROW5);
  assign codeword[38] = ^(data & ROW6);

endmodule
