// ============================================================================
// voq_secded_decode.sv: (39,32) Hsiao SEC-DED decoder
// ============================================================================

module voq_secded_decode (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Parity-check rows, as in the encoder
  localparam logic [31:0] ROW0 = 32'h44B12CB7;
  localparam logic [31:0] ROW1 = 32'h8952555B;
  localparam logic [31:0] ROW2 = 32'h12649A6D;
  localparam logic [31:0] ROW3 = 32'h2388E38E;
  localparam logic [31:0] ROW4 = 32'h3C0F03F0;
  localparam logic [31:0] ROW5 = 32'hC00FFC00;
  localparam logic [31:0] ROW6 = 32'hFFF00000;

  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;
  logic        any_error;

  // Syndrome
  assign syndrome[0] = ^(codeword[31:0] & ROW0) ^ codeword[32];
  assign syndrome[1] = ^(codeword[31:0] & ROW1) ^ codeword[33];
  assign syndrome[2] = ^(codeword[31:0] & ROW2) ^ codeword[34];
  assign syndrome[3] = ^(codeword[31:0] & ROW3) ^ codeword[35];
  assign syndrome[4] = ^(codeword[31:0] & ROW4) ^ codeword[36];
  assign syndrome[5] = ^(codeword[31:0] & ROW5) ^ codeword[37];
  assign syndrome[6] = ^(codeword[31:0] & ROW6) ^ codeword[38];

  // Column match
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      flip[j] = (syndrome == {ROW6[j], ROW5[j], ROW4[j], ROW3[j], ROW2[j], ROW1[j], ROW0[j]});
    end
  end

  assign check_bit_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign any_error = (syndrome != 7'd0);

  // Correction
  assign data = codeword[31:0] ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = any_error & ~corrected;

endmodule
