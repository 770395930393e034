// ------------------------------------------------------------------
// voq_tap_tb.sv    TAP and BIST controller unit bench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module voq_tap_tb;

  // ================================================================
  // Clocks, resets and collar stand-ins
  // ================================================================

  localparam int MACROS = 12;

  localparam logic [3:0] INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_START  = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_BYPASS       = 4'b1111;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #0.625 clk = !clk;
  always #10 tck = !tck;

  logic              core_reset;
  logic              tap_reset_n;
  logic              bist_start_request;
  logic              bist_mode;
  logic              bist_start;
  logic [2*MACROS:0] bist_status;
  logic [MACROS-1:0] collar_done;
  logic [MACROS-1:0] collar_fail;
  logic [MACROS-1:0] fail_pattern = '0;
  int                start_count = 0;

  // Each stand-in finishes a different number of cycles after the start
  // and, like the real collar, keeps its result over a core reset
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_collar
    int remaining = 0;
    always @(posedge clk) begin
      if (bist_start) begin
        collar_done[macro] <= 1'b0;
        collar_fail[macro] <= 1'b0;
        remaining <= 2000 + 37 * macro;
      end else if (remaining == 1) begin
        collar_done[macro] <= 1'b1;
        collar_fail[macro] <= fail_pattern[macro];
        remaining <= 0;
      end else if (remaining > 1) begin
        remaining <= remaining - 1;
      end
    end
  end

  always @(posedge clk) begin
    if (bist_start) begin
      start_count++;
    end
  end

  // ================================================================
  // Design
  // ================================================================

  voq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  voq_tap_reset_sync u_tap_reset_sync (
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_reset_n (tap_reset_n)
  );

  voq_tap #(
    .MACROS (MACROS)
  ) u_tap (
    .tck                (tck),
    .tap_reset_n        (tap_reset_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_en             (),
    .bist_start_request (bist_start_request),
    .bist_status        (bist_status)
  );

  voq_bist_controller #(
    .MACROS (MACROS)
  ) u_bist_controller (
    .clk           (clk),
    .core_reset    (core_reset),
    .tap_reset_n   (tap_reset_n),
    .start_request (bist_start_request),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .collar_done   (collar_done),
    .collar_fail   (collar_fail),
    .status        (bist_status)
  );

  // ================================================================
  // Checks
  // ================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // ================================================================
  // TAP driver
  // ================================================================

  // TMS and TDI change on the falling edge, TDO is sampled on the rising one
  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock_tap(tms_value, 1'b0, unused);
  endtask

  task automatic reset_controller();
    repeat (5) begin
      move(1'b1);
    end
    move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int position = 0; position < 4; position++) begin
      clock_tap(position == 3, instruction[position], bit_out);
      captured[position] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int position = 0; position < length; position++) begin
      clock_tap(position == length - 1, data_in[position], bit_out);
      data_out[position] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_instruction(instruction, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b", captured));
    end
  endtask

  task automatic expect_idcode();
    logic [63:0] data_out;
    shift_data(32, 64'h0, data_out);
    if (data_out[31:0] !== 32'h1B0A6001) begin
      fail($sformatf("IDCODE read 0x%08x", data_out[31:0]));
    end
  endtask

  task automatic read_status(output logic [2*MACROS:0] status);
    logic [63:0] data_out;
    load_instruction(INSTRUCTION_MBIST_STATUS);
    shift_data(2 * MACROS + 1, 64'h0, data_out);
    status = data_out[2*MACROS:0];
  endtask

  task automatic start_bist(input logic value);
    logic [63:0] data_out;
    load_instruction(INSTRUCTION_MBIST_START);
    shift_data(1, 64'(value), data_out);
  endtask

  task automatic wait_done(output logic [2*MACROS:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while (status[MACROS-1:0] != '1 && polls < 100) begin
      polls++;
      read_status(status);
    end
    if (polls == 100) begin
      fail("BIST never finished");
    end
  endtask

  task automatic expect_status(input logic [2*MACROS:0] status, input logic mode, input logic [MACROS-1:0] done,
                               input logic [MACROS-1:0] failed, input string when);
    if (status !== {mode, failed, done}) begin
      fail($sformatf("%s: status mode %b fail %b done %b, expected mode %b fail %b done %b", when,
                     status[2*MACROS], status[2*MACROS-1:MACROS], status[MACROS-1:0], mode, failed, done));
    end
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    logic [63:0]       data_out;
    logic [2*MACROS:0] status;
    logic [3:0]        captured;

    // Power-on: both resets together clear the results
    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    $display("reset hold: TMS low on the first two edges after trst_n rises");
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    @(posedge tck);
    #1;
    if (u_tap.state !== 4'hF) begin
      fail("controller left Test-Logic-Reset within two edges of trst_n rising");
    end
    @(posedge tck);
    #1;
    if (u_tap.state !== 4'hC) begin
      fail("controller did not follow TMS on the third edge");
    end

    $display("IDCODE after reset, instruction capture, BYPASS");
    expect_idcode();
    shift_instruction(INSTRUCTION_BYPASS, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b", captured));
    end
    shift_data(9, 64'b1_0110_1101, data_out);
    if (data_out[8:0] !== 9'b0_1101_1010) begin
      fail($sformatf("BYPASS shifted %b", data_out[8:0]));
    end
    load_instruction(4'b0101);
    shift_data(5, 64'b10111, data_out);
    if (data_out[4:0] !== 5'b01110) begin
      fail($sformatf("unused instruction did not act as BYPASS: %b", data_out[4:0]));
    end
    load_instruction(INSTRUCTION_IDCODE);
    expect_idcode();
    reset_controller();
    expect_idcode();

    $display("status before any run");
    read_status(status);
    expect_status(status, 1'b0, '0, '0, "power-on");

    $display("MBIST_START with 0 starts nothing");
    start_bist(1'b0);
    repeat (4) @(posedge tck);
    if (start_count != 0 || bist_mode) begin
      fail("MBIST_START with 0 started BIST");
    end

    $display("BIST run with failing macros 3 and 10");
    fail_pattern = 12'b0100_0000_1000;
    start_bist(1'b1);
    repeat (2) @(posedge tck);
    if (start_count != 1 || !bist_mode) begin
      fail($sformatf("start count %0d, mode %b after one start", start_count, bist_mode));
    end
    wait_done(status);
    expect_status(status, 1'b1, '1, 12'b0100_0000_1000, "first run");

    $display("core reset after BIST keeps the results");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge tck);
    if (bist_mode) begin
      fail("core reset did not end BIST mode");
    end
    read_status(status);
    expect_status(status, 1'b0, '1, 12'b0100_0000_1000, "after core reset");

    $display("TAP reset alone keeps the results and starts nothing");
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b1;
    repeat (3) @(posedge tck);
    reset_controller();
    expect_idcode();
    read_status(status);
    expect_status(status, 1'b0, '1, 12'b0100_0000_1000, "after TAP reset");
    if (start_count != 1) begin
      fail("TAP reset started BIST");
    end

    $display("second run clears the results at its start");
    fail_pattern = 12'b0000_0000_0001;
    start_bist(1'b1);
    read_status(status);
    expect_status(status, 1'b1, '0, '0, "second run in progress");
    wait_done(status);
    expect_status(status, 1'b1, '1, 12'b0000_0000_0001, "second run");

    $display("start during a core reset is ignored");
    @(negedge clk);
    rst_n = 1'b0;
    start_bist(1'b1);
    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    repeat (4) @(posedge tck);
    if (start_count != 2 || bist_mode) begin
      fail("start accepted during core reset");
    end

    if (errors == 0) begin
      $display("PASS voq_tap_tb");
    end else begin
      $display("FAIL voq_tap_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
