// ------------------------------------------------------------------
// voq_bist_controller.sv    Memory BIST start, mode and results
// ------------------------------------------------------------------

module voq_bist_controller #(
  parameter int MACROS = 12
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              tap_reset_n,

  input  logic              start_request,
  output logic              bist_mode,
  output logic              bist_start,

  input  logic [MACROS-1:0] collar_done,
  input  logic [MACROS-1:0] collar_fail,

  output logic [2*MACROS:0] status
);

  // ==============================================================
  // Declarations
  // ==============================================================

  logic              start_synced;
  logic              start_previous;
  logic              start_detected;
  logic              tap_reset_n_synced;
  logic              power_on_clear;
  logic [MACROS-1:0] done_in;
  logic [MACROS-1:0] fail_in;
  logic [MACROS-1:0] done_previous;
  logic [MACROS-1:0] done_rise;
  logic [MACROS-1:0] done_result;
  logic [MACROS-1:0] fail_result;

  // ==============================================================
  // Start from the TAP
  // ==============================================================

  voq_sync u_start_sync (
    .clk      (clk),
    .data_in  (start_request),
    .data_out (start_synced)
  );

  // Under reset the previous value tracks the request, so leaving reset
  // with the request high starts nothing
  always_ff @(posedge clk) begin
    start_previous <= start_synced;
  end

  assign start_detected = start_synced && !start_previous && !core_reset;

  always_ff @(posedge clk) begin
    bist_start <= start_detected;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_mode <= 1'b0;
    end else if (start_detected) begin
      bist_mode <= 1'b1;
    end
  end

  // ==============================================================
  // Results
  // ==============================================================

  voq_sync u_tap_reset_sync (
    .clk      (clk),
    .data_in  (tap_reset_n),
    .data_out (tap_reset_n_synced)
  );

  // Results survive a core reset or a TAP reset alone. Both together, as
  // at power-on, clear them so that the status never reads unknown.
  assign power_on_clear = core_reset && !tap_reset_n_synced;

  always_ff @(posedge clk) begin
    done_in <= collar_done;
    fail_in <= collar_fail;
    done_previous <= done_in;
  end

  // A collar's done can still be high from the last run for a few cycles
  // after a start, so only its rise is taken
  assign done_rise = done_in & ~done_previous;

  // Fail bits change only together with a rising done and are not cleared
  // by a start. The TAP shows them only while done is high.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    always_ff @(posedge clk) begin
      if (power_on_clear || start_detected) begin
        done_result[macro] <= 1'b0;
      end else if (done_rise[macro]) begin
        done_result[macro] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (power_on_clear) begin
        fail_result[macro] <= 1'b0;
      end else if (done_rise[macro]) begin
        fail_result[macro] <= fail_in[macro];
      end
    end
  end

  assign status = {bist_mode, fail_result, done_result};

endmodule
