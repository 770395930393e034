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
  localparam logic [11:0] ALL_DONE = 12'hfff;

  int     core_cycles = 0;
  int     errors = 0;
  longint watchdog_cycles = 80000;
  real    clk_period_ns;
  real    hclk_period_ns;
  real    tck_period_ns;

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

  // The periods come from the design description through make, and the
  // fabric clock and TCK start at offsets unrelated to the core clock.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)
        || !$value$plusargs("hclk_period_ns=%f", hclk_period_ns)
        || !$value$plusargs("tck_period_ns=%f", tck_period_ns)) begin
      $error("BIST FAIL: +period_ns, +hclk_period_ns and +tck_period_ns are all needed");
      $finish;
    end
    $display("Clocks: clk %0.3f ns, hclk %0.3f ns, tck %0.3f ns", clk_period_ns, hclk_period_ns, tck_period_ns);
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(clk_period_ns * 0.29);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
      begin
        #(clk_period_ns * 3.7);
        forever #(tck_period_ns / 2.0) tck = ~tck;
      end
    join_none
  end

  always @(posedge clk) core_cycles <= core_cycles + 1;

  initial $timeformat(-9, 1, " ns", 10);

  `include "netlist_tap.svh"
  `include "bist_fault_plan.svh"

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

  // One BIST run from Run-Test/Idle, counted from start_cycle. The run must
  // be seen done by cycle last, and its result must survive a core reset.
  task automatic bist_run(input string label, input logic [11:0] failing, input longint last,
                          input int start_cycle, output int run_cycles);
    logic [3:0]  captured;
    logic [63:0] value;
    logic [24:0] status;
    logic [24:0] expected;

    tap_load_ir(IR_MBIST_START, captured);
    tap_scan_dr(1, 64'd1, value);

    // Status until every macro is done, then once more
    status = '0;
    while (status[MACROS-1:0] !== ALL_DONE && core_cycles - start_cycle < CYCLE_LIMIT) begin
      tap_idle(POLL_TCK);
      read_status(status);
      $display("%0t: status %h after %0d core cycles", $time, status, core_cycles - start_cycle);
    end
    if (core_cycles > last)
      fail($sformatf("%s: fault window ended at cycle %0d, before BIST was seen done at %0d",
                     label, last, core_cycles));
    read_status(status);
    run_cycles = core_cycles - start_cycle;
    expected = {1'b1, failing, ALL_DONE};
    $display("Status %h read after %0d core cycles (limit %0d)%s", status, run_cycles, CYCLE_LIMIT, label);
    if (run_cycles > CYCLE_LIMIT)
      fail("BIST did not finish within the cycle limit");
    if (status !== expected)
      fail($sformatf("status %h, expected %h: done %h, fail %h, mode %b", status, expected,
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
    $display("Status %h after the core reset%s", status, label);
    if (status !== {1'b0, expected[23:0]})
      fail($sformatf("status %h after the core reset, expected %h", status, {1'b0, expected[23:0]}));
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  // With +mem_fault, each fault window of the schedule gets a BIST run
  // that must fail exactly its macros, and a clean run follows.
  initial begin
    logic [3:0]  captured;
    logic [63:0] value;
    string       schedule;
    string       problem;
    bit          faults;
    int          start_cycle;
    int          run_cycles;

    faults = $value$plusargs("mem_fault=%s", schedule);
    if (faults) begin
      problem = plan_read(schedule);
      if (problem != "") begin
        fail(problem);
        faults = 1'b0;
      end else begin
        watchdog_cycles = plan_last[plan_last.size() - 1] + 2 * CYCLE_LIMIT;
      end
    end

    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    start_cycle = core_cycles;

    // Identification
    tap_start();
    tap_scan_dr(32, 64'd0, value);
    $display("IDCODE %h read, %h expected", value[31:0], IDCODE_VALUE);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE));

    // Fault windows
    if (faults) begin
      foreach (plan_first[phase]) begin
        if (core_cycles >= plan_first[phase])
          fail($sformatf("fault window %0d began at cycle %0d, before the bench reached it",
                         phase, plan_first[phase]));
        while (core_cycles < plan_first[phase])
          @(posedge clk);
        bist_run($sformatf(", fault %s", plan_faults[phase]), plan_failing[phase], plan_last[phase],
                 core_cycles, run_cycles);
      end
      while (core_cycles <= plan_last[plan_last.size() - 1])
        @(posedge clk);
      start_cycle = core_cycles;
    end

    // Clean run
    bist_run("", 12'h000, watchdog_cycles, start_cycle, run_cycles);

    if (errors != 0)
      $error("BIST FAIL: %0d errors", errors);
    else if (faults)
      $display("BIST FAULTS PASS: %0d fault windows failed exactly their macros, then %0d macros passed in %0d core cycles",
               plan_first.size(), MACROS, run_cycles);
    else
      $display("BIST PASS: %0d macros done and passing in %0d core cycles", MACROS, run_cycles);
    $finish;
  end

  // Watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (core_cycles > watchdog_cycles) begin
        $error("BIST FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
