// ------------------------------------------------------------------
// bist_netlist_tb.sv    Memory BIST of the netlist through the TAP
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bist_netlist_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire        enq_ready;
  wire        enq_refuse_valid;
  wire [38:0] enq_refuse_data;
  wire [1:0]  enq_refuse_reason;
  wire        deq_valid;
  wire [47:0] deq_data;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        tdo;
  wire [15:0] scan_out;

  localparam int MACROS       = 12;
  localparam int CYCLE_LIMIT  = 50000;
  localparam int POLL_TCK     = 100;
  localparam logic [24:0] PASSED = {1'b1, 12'h000, 12'hfff};

  int core_cycles = 0;
  int errors = 0;

  boarfish_voq dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .enq_valid         (1'b0),
    .enq_ready         (enq_ready),
    .enq_data          (64'd0),
    .enq_refuse_valid  (enq_refuse_valid),
    .enq_refuse_data   (enq_refuse_data),
    .enq_refuse_reason (enq_refuse_reason),
    .deq_valid         (deq_valid),
    .deq_data          (deq_data),
    .deq_credit        (1'b0),
    .deq_tx_empty      (1'b0),
    .bp_valid          (1'b0),
    .bp_data           (32'd0),
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'b00),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // ================================================================
  // Clocks
  // ================================================================

  always #0.625 clk = ~clk;
  always #1.25  hclk = ~hclk;
  always #10    tck = ~tck;

  always @(posedge clk) core_cycles <= core_cycles + 1;

  initial $timeformat(-9, 1, " ns", 10);

  `include "netlist_tap.svh"

  function automatic void fail(input string message);
    errors++;
    $display("BIST FAIL at %0t: %s", $time, message);
  endfunction

  task automatic read_status(output logic [24:0] status);
    logic [3:0]  captured;
    logic [63:0] value;
    tap_load_ir(IR_MBIST_STATUS, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b", captured));
    tap_scan_dr(25, 64'd0, value);
    status = value[24:0];
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    logic [3:0]  captured;
    logic [63:0] value;
    logic [24:0] status;
    int          start_cycle;
    int          end_cycle;

    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    start_cycle = core_cycles;

    // Identification, then the start
    tap_start();
    tap_scan_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE));
    tap_load_ir(IR_MBIST_START, captured);
    tap_scan_dr(1, 64'd1, value);

    // Status until every macro is done, then once more
    status = '0;
    while (status[MACROS-1:0] !== {MACROS{1'b1}} && core_cycles - start_cycle < CYCLE_LIMIT) begin
      tap_idle(POLL_TCK);
      read_status(status);
      $display("%0t: status %h after %0d core cycles", $time, status, core_cycles - start_cycle);
    end
    read_status(status);
    end_cycle = core_cycles;
    $display("Status %h read after %0d core cycles (limit %0d)", status, end_cycle - start_cycle, CYCLE_LIMIT);
    if (end_cycle - start_cycle > CYCLE_LIMIT)
      fail("BIST did not finish within the cycle limit");
    if (status !== PASSED)
      fail($sformatf("status %h, expected %h: done %h, fail %h, mode %b", status, PASSED,
                     status[11:0], status[23:12], status[24]));
    if (enq_ready !== 1'b0)
      fail("enq_ready not held low in BIST mode");

    // A core reset ends BIST mode and keeps the results
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    read_status(status);
    if (status !== {1'b0, PASSED[23:0]})
      fail($sformatf("status %h after the core reset, expected %h", status, {1'b0, PASSED[23:0]}));

    if (errors == 0)
      $display("BIST PASS: %0d macros done and passing in %0d core cycles", MACROS, end_cycle - start_cycle);
    else
      $error("BIST FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("BIST FAIL: watchdog");
    $finish;
  end

endmodule
