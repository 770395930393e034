// ============================================================================
// voq_credits.sv
// Packet credits toward stack-port transmit
// ============================================================================

module voq_credits (
  input  logic       clk,
  input  logic       core_reset,

  input  logic       deq_credit,
  input  logic       deq_tx_empty,

  input  logic       grant_valid,
  input  logic [7:0] credit_limit,

  output logic       credit_available,
  output logic [8:0] outstanding,
  output logic       credits_enabled,
  output logic       credit_error
);

  logic credit_pulse;
  logic tx_empty;
  logic credit_taken;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_pulse <= 1'b0;
      tx_empty <= 1'b0;
    end else begin
      credit_pulse <= deq_credit;
      tx_empty <= deq_tx_empty;
    end
  end

  // ==========================================================================
  // Enable after reset
  // ==========================================================================

  // Transmit may still hold packets granted before the reset, so returns are
  // ignored until its buffer has been seen empty once.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits_enabled <= 1'b0;
    end else if (tx_empty) begin
      credits_enabled <= 1'b1;
    end
  end

  // ==========================================================================
  // Outstanding count
  // ==========================================================================

  assign credit_taken = credit_pulse && credits_enabled && (outstanding != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= '0;
    end else if (grant_valid != credit_taken) begin
      outstanding <= outstanding + {{8{credit_taken}}, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_error <= 1'b0;
    end else begin
      credit_error <= credit_pulse && credits_enabled && (outstanding == '0);
    end
  end

  assign credit_available = credits_enabled && (outstanding < {1'b0, credit_limit});

endmodule
