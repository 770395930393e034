// ----------------------------------------------------------------------------
// voq_tb_tap.svh    IEEE 1149.1 TAP driver
// ----------------------------------------------------------------------------

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // ==========================================================================
  // TDO enable
  // ==========================================================================

  // The bench follows the TAP controller from TMS. The TDO enable seen at a
  // rising edge of TCK must be high exactly when the controller spent the
  // preceding falling edge in Shift-IR or Shift-DR, and low from TRST on.
  typedef enum int {
    TB_RESET, TB_IDLE, TB_SELECT_DR, TB_CAPTURE_DR, TB_SHIFT_DR, TB_EXIT1_DR,
    TB_PAUSE_DR, TB_EXIT2_DR, TB_UPDATE_DR, TB_SELECT_IR, TB_CAPTURE_IR,
    TB_SHIFT_IR, TB_EXIT1_IR, TB_PAUSE_IR, TB_EXIT2_IR, TB_UPDATE_IR
  } tb_tap_state_t;

  tb_tap_state_t tb_tap_state = TB_RESET;
  bit            tdo_en_expected = 1'b0;
  int            tdo_en_checks = 0;
  int            tdo_en_shift_checks = 0;

  function automatic tb_tap_state_t tb_tap_next(tb_tap_state_t state, logic tms_value);
    case (state)
      TB_RESET:      return tms_value ? TB_RESET     : TB_IDLE;
      TB_IDLE:       return tms_value ? TB_SELECT_DR : TB_IDLE;
      TB_SELECT_DR:  return tms_value ? TB_SELECT_IR : TB_CAPTURE_DR;
      TB_CAPTURE_DR: return tms_value ? TB_EXIT1_DR  : TB_SHIFT_DR;
      TB_SHIFT_DR:   return tms_value ? TB_EXIT1_DR  : TB_SHIFT_DR;
      TB_EXIT1_DR:   return tms_value ? TB_UPDATE_DR : TB_PAUSE_DR;
      TB_PAUSE_DR:   return tms_value ? TB_EXIT2_DR  : TB_PAUSE_DR;
      TB_EXIT2_DR:   return tms_value ? TB_UPDATE_DR : TB_SHIFT_DR;
      TB_UPDATE_DR:  return tms_value ? TB_SELECT_DR : TB_IDLE;
      TB_SELECT_IR:  return tms_value ? TB_RESET     : TB_CAPTURE_IR;
      TB_CAPTURE_IR: return tms_value ? TB_EXIT1_IR  : TB_SHIFT_IR;
      TB_SHIFT_IR:   return tms_value ? TB_EXIT1_IR  : TB_SHIFT_IR;
      TB_EXIT1_IR:   return tms_value ? TB_UPDATE_IR : TB_PAUSE_IR;
      TB_PAUSE_IR:   return tms_value ? TB_EXIT2_IR  : TB_PAUSE_IR;
      TB_EXIT2_IR:   return tms_value ? TB_UPDATE_IR : TB_SHIFT_IR;
      default:       return tms_value ? TB_SELECT_DR : TB_IDLE;
    endcase
  endfunction

  // The TAP's own reset is released on TCK, so the bench state stays in
  // Test-Logic-Reset until TRST has been high at a rising edge
  bit trst_seen_high = 1'b0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tb_tap_state   <= TB_RESET;
      trst_seen_high <= 1'b0;
    end else begin
      trst_seen_high <= 1'b1;
      if (trst_seen_high)
        tb_tap_state <= tb_tap_next(tb_tap_state, tms);
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_en_expected <= 1'b0;
    else
      tdo_en_expected <= (tb_tap_state == TB_SHIFT_DR) || (tb_tap_state == TB_SHIFT_IR);
  end

  // A TRST held low from time zero has no falling edge, so the TAP is
  // reset by the first rising edge of TCK and judged from the next
  bit tdo_en_judge = 1'b0;

  always @(posedge tck) begin
    tdo_en_judge <= 1'b1;
    if (tdo_en_judge && tdo_en !== tdo_en_expected)
      fail($sformatf("tdo_en %b in TAP state %0s, expected %b", tdo_en, tb_tap_state.name(), tdo_en_expected));
    tdo_en_checks <= tdo_en_checks + 1;
    if (tdo_en_expected)
      tdo_en_shift_checks <= tdo_en_shift_checks + 1;
  end

  // Off within a core cycle of TRST, with TCK stopped or running
  always @(negedge trst_n) begin
    #(clk_period_ns * 1ns);
    if (tdo_en !== 1'b0)
      fail($sformatf("tdo_en %b one core cycle after TRST", tdo_en));
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  // TMS and TDI change at the falling edge of TCK, and TDO, which the TAP
  // changes at the falling edge, is read at the rising edge.
  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  // From Test-Logic-Reset or any state to Run-Test/Idle
  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      if ($isunknown(bit_out))
        fail($sformatf("TDO unknown in shift bit %0d", i));
      data_out[i] = bit_out;
    end
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic tap_load_ir(logic [3:0] instruction);
    logic        unused;
    logic [63:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(4, {60'd0, instruction}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR capture value %04b, expected 0001", captured[3:0]));
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-DR
  task automatic tap_scan_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(length, data_in, data_out);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // IDCODE loaded and read in two parts each, through Pause-IR and Pause-DR,
  // both left once for Shift and once for Update
  task automatic tap_check_pauses();
    logic        unused;
    logic [63:0] first;
    logic [63:0] second;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(2, {62'd0, IR_IDCODE[1:0]}, first);
    repeat (2) tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(2, {62'd0, IR_IDCODE[3:2]}, second);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if ({second[1:0], first[1:0]} !== 4'b0001)
      fail($sformatf("IR capture value %04b through Pause-IR, expected 0001", {second[1:0], first[1:0]}));

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(12, {32'd0, random32()}, first);
    repeat (3) tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(20, {32'd0, random32()}, second);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if ({second[19:0], first[11:0]} !== IDCODE_VALUE)
      fail($sformatf("IDCODE read through Pause-DR %08h, expected %08h", {second[19:0], first[11:0]}, IDCODE_VALUE));
  endtask

  task automatic tap_check_idcode(string when);
    logic [63:0] value;
    tap_scan_dr(32, {32'd0, random32()}, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %0s read %08h, expected %08h", when, value[31:0], IDCODE_VALUE));
  endtask

  // BYPASS delays TDI by one bit, and every unused code acts as BYPASS.
  task automatic tap_check_bypass(logic [3:0] instruction);
    logic [63:0] pattern = {random32(), random32()};
    logic [63:0] value;
    tap_load_ir(instruction);
    tap_scan_dr(33, pattern, value);
    if (value[32:1] !== pattern[31:0] || value[0] !== 1'b0)
      fail($sformatf("BYPASS with IR %04b shifted %09h, expected %09h",
                     instruction, value[32:0], {pattern[31:0], 1'b0}));
  endtask

  task automatic tap_read_status(output logic [24:0] status);
    logic [63:0] value;
    tap_load_ir(IR_MBIST_STATUS);
    tap_scan_dr(25, '0, value);
    status = value[24:0];
  endtask

  // BIST mode and a low enq_ready are due by the 16th rising edge of clk
  // after the falling edge of tck in Update-DR, and are checked from the next.
  task automatic tap_start_bist();
    logic        unused;
    logic [63:0] value;
    tap_load_ir(IR_MBIST_START);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(1, 64'd1, value);
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck);
    fork
      begin
        repeat (BIST_ENTRY_CYCLES) @(posedge clk);
        bist_hold = 1'b1;
      end
    join_none
    tms = 1'b0;
    @(posedge tck);
  endtask

  // Asserted at once, released at a falling edge of TCK with TMS high, which
  // stays high for the two rising edges after release.
  task automatic pulse_tap_reset();
    @(negedge tck);
    #(clk_period_ns * 2.3ns);
    tms    = 1'b1;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
  endtask
