// ============================================================================
// voq_backpressure.sv
// XOFF state per member and class with refresh timeout
// ============================================================================

module voq_backpressure #(
  parameter int MEMBERS = 16
) (
  input  logic                   clk,
  input  logic                   core_reset,

  input  logic                   bp_valid,
  input  logic [31:0]            bp_data,

  input  logic [15:0]            bp_tick,
  input  logic [7:0]             class_enable,

  output logic [MEMBERS*8-1:0]   xoff
);

  localparam int QUEUES = MEMBERS * 8;
  localparam logic [3:0] REFRESH = 4'd8;

  logic        message_valid;
  logic [3:0]  message_member;
  logic [7:0]  message_select;
  logic [7:0]  message_state;
  logic [15:0] prescaler;
  logic        tick;
  logic [3:0]  timer [QUEUES];
  logic [QUEUES-1:0] addressed;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= bp_valid;
    end
  end

  // A disabled class takes XON alone. Its XOFF addresses no queue, so
  // it neither sets a flag nor reloads a refresh timer.
  always_ff @(posedge clk) begin
    message_member <= bp_data[3:0];
    message_select <= bp_data[11:4] & (class_enable | ~bp_data[19:12]);
    message_state <= bp_data[19:12];
  end

  // ==========================================================================
  // Refresh prescaler
  // ==========================================================================

  // The count restarts whenever it reaches BP_TICK, and a period of zero
  // stops the ticks, so XOFF then never times out.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      prescaler <= '0;
      tick <= 1'b0;
    end else if (bp_tick == '0) begin
      prescaler <= '0;
      tick <= 1'b0;
    end else if (prescaler + 16'd1 >= bp_tick) begin
      prescaler <= '0;
      tick <= 1'b1;
    end else begin
      prescaler <= prescaler + 16'd1;
      tick <= 1'b0;
    end
  end

  // ==========================================================================
  // XOFF flags and timers
  // ==========================================================================

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      addressed[q] = message_valid && (message_member == 4'(q / 8)) && message_select[q % 8];
    end
  end

  // A message wins over a tick in the same cycle. The timer of a queue in
  // XON is never read, so it needs no reset.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        xoff[q] <= 1'b0;
      end else if (addressed[q]) begin
        xoff[q] <= message_state[q % 8];
      end else if (tick && (timer[q] == 4'd1)) begin
        xoff[q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (addressed[q]) begin
        timer[q] <= REFRESH;
      end else if (tick && xoff[q]) begin
        timer[q] <= timer[q] - 4'd1;
      end
    end
  end

endmodule
