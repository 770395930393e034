// ------------------------------------------------------------------
// voq_tap.sv    IEEE 1149.1 test access port
// ------------------------------------------------------------------

module voq_tap #(
  parameter int MACROS = 12
) (
  input  logic                tck,
  input  logic                tap_reset_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output logic                tdo_en,

  output logic                bist_start_request,
  input  logic [2*MACROS:0]   bist_status
);

  // ==============================================================
  // Instructions
  // ==============================================================

  localparam logic [3:0]  INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST_START  = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  INSTRUCTION_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE             = 32'h3B0A6001;

  localparam int STATUS_BITS = 2 * MACROS + 1;

  // ==============================================================
  // Declarations
  // ==============================================================

  typedef enum logic [3:0] {
    TAP_EXIT2_DR         = 4'h0,
    TAP_EXIT1_DR         = 4'h1,
    TAP_SHIFT_DR         = 4'h2,
    TAP_PAUSE_DR         = 4'h3,
    TAP_SELECT_IR_SCAN   = 4'h4,
    TAP_UPDATE_DR        = 4'h5,
    TAP_CAPTURE_DR       = 4'h6,
    TAP_SELECT_DR_SCAN   = 4'h7,
    TAP_EXIT2_IR         = 4'h8,
    TAP_EXIT1_IR         = 4'h9,
    TAP_SHIFT_IR         = 4'hA,
    TAP_PAUSE_IR         = 4'hB,
    TAP_RUN_TEST_IDLE    = 4'hC,
    TAP_UPDATE_IR        = 4'hD,
    TAP_CAPTURE_IR       = 4'hE,
    TAP_TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t             state;
  tap_state_t             state_next;
  logic [3:0]             instruction;
  logic [3:0]             instruction_shift;
  logic [31:0]            data_shift;
  logic [31:0]            data_shifted;
  logic [31:0]            data_capture;
  logic [STATUS_BITS-1:0] status_synced;
  logic [MACROS-1:0]      done_qualified;
  logic [STATUS_BITS-1:0] status_view;

  // ==============================================================
  // Controller
  // ==============================================================

  always_comb begin
    case (state)
      TAP_TEST_LOGIC_RESET: state_next = tms ? TAP_TEST_LOGIC_RESET : TAP_RUN_TEST_IDLE;
      TAP_RUN_TEST_IDLE:    state_next = tms ? TAP_SELECT_DR_SCAN : TAP_RUN_TEST_IDLE;
      TAP_SELECT_DR_SCAN:   state_next = tms ? TAP_SELECT_IR_SCAN : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR:       state_next = tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:         state_next = tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:         state_next = tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:         state_next = tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:         state_next = tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:        state_next = tms ? TAP_SELECT_DR_SCAN : TAP_RUN_TEST_IDLE;
      TAP_SELECT_IR_SCAN:   state_next = tms ? TAP_TEST_LOGIC_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR:       state_next = tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:         state_next = tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:         state_next = tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:         state_next = tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:         state_next = tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:              state_next = tms ? TAP_SELECT_DR_SCAN : TAP_RUN_TEST_IDLE;
    endcase
  end

  // The reset synchronizer holds the controller in Test-Logic-Reset for
  // the first two rising edges after trst_n rises
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TAP_TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==============================================================
  // Instruction register
  // ==============================================================

  always_ff @(posedge tck) begin
    if (state == TAP_CAPTURE_IR) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
    end else if (state == TAP_SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Updated on the falling edge in Update-IR, as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TAP_TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TAP_UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // ==============================================================
  // BIST status from the core
  // ==============================================================

  voq_sync #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk      (tck),
    .data_in  (bist_status),
    .data_out (status_synced)
  );

  // Done is seen one cycle after the fail bits it qualifies, so a fail
  // bit that resolves a cycle late in its synchronizer is never missed
  always_ff @(posedge tck) begin
    done_qualified <= status_synced[MACROS-1:0];
  end

  assign status_view = {status_synced[2*MACROS], status_synced[2*MACROS-1:MACROS] & done_qualified, done_qualified};

  // ==============================================================
  // Data registers
  // ==============================================================

  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE:       data_capture = IDCODE_VALUE;
      INSTRUCTION_MBIST_STATUS: data_capture = 32'(status_view);
      default:                  data_capture = 32'd0;
    endcase
  end

  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE:       data_shifted = {tdi, data_shift[31:1]};
      INSTRUCTION_MBIST_STATUS: data_shifted = {{(32-STATUS_BITS){1'b0}}, tdi, data_shift[STATUS_BITS-1:1]};
      default:                  data_shifted = {31'd0, tdi};
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == TAP_CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == TAP_SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Held for one TCK period, twenty core clock periods at 1 GHz
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      bist_start_request <= 1'b0;
    end else begin
      bist_start_request <= (state == TAP_UPDATE_DR) && (instruction == INSTRUCTION_MBIST_START) && data_shift[0];
    end
  end

  // ==============================================================
  // Test data output
  // ==============================================================

  always_ff @(negedge tck) begin
    if (state == TAP_SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == TAP_SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // The pad driver is off from the TAP reset on, without waiting for TCK
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == TAP_SHIFT_IR) || (state == TAP_SHIFT_DR);
    end
  end

endmodule
