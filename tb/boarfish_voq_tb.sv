// ----------------------------------------------------------------------------
// boarfish_voq_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module boarfish_voq_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  // The member count comes from the design description's define, which
  // also sets the design's parameter, so the two can't differ.
  localparam int MEMBERS           = `MEMBERS;
  localparam int QUEUES            = MEMBERS * 8;
  localparam int DESCRIPTORS       = 4096;
  localparam int MAX_ERRORS        = 20;

  // Bounds in core cycles
  localparam int LATENCY_LIMIT     = 11;
  localparam int IN_FLIGHT         = 3;
  localparam int XOFF_TIMER        = 8;
  localparam int REFUSE_WINDOW     = 5;
  localparam int XOFF_STOP         = 9;
  localparam int XOFF_IN_FLIGHT    = 5;
  localparam int RELEASE_CYCLES    = 10;
  localparam int READY_AFTER_RESET = 140;
  localparam int BIST_ENTRY_CYCLES = 16;

  // AHB-Lite transfers are served again from this rising edge of hclk after
  // rst_n rises. The window ends about 16 core cycles and two fabric cycles
  // after the release, so the bound holds for a core clock of up to about
  // 1.3 ns beside the 2.5 ns fabric clock.
  localparam int AHB_SERVED_EDGE   = 12;

  // The reset passes two synchronizer stages and a register, and the outputs
  // are quiet from the fourth rising edge after rst_n falls.
  localparam int RESET_ACT_EDGES   = 4;

  // The part's IDCODE comes from the design description, and a build
  // without it stops here.
  localparam logic [31:0] IDCODE_VALUE = `IDCODE;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_QUANTUM      = 12'h000;
  localparam logic [11:0] ADDR_LIMIT        = 12'h200;
  localparam logic [11:0] ADDR_PENDING      = 12'h400;
  localparam logic [11:0] ADDR_CLASS_WEIGHT = 12'h600;
  localparam logic [11:0] ADDR_CREDIT_LIMIT = 12'h620;
  localparam logic [11:0] ADDR_BP_TICK      = 12'h624;
  localparam logic [11:0] ADDR_STATUS       = 12'h628;
  localparam logic [11:0] ADDR_FREE_COUNT   = 12'h62C;
  localparam logic [11:0] ADDR_OUTSTANDING  = 12'h630;
  localparam logic [11:0] ADDR_INJECT       = 12'h634;
  localparam logic [11:0] ADDR_MEMBERS      = 12'h638;
  localparam logic [11:0] ADDR_MEMBER_ENABLE = 12'h63C;
  localparam logic [11:0] ADDR_ENQ_COUNT    = 12'h640;
  localparam logic [11:0] ADDR_DEQ_COUNT    = 12'h644;
  localparam logic [11:0] ADDR_REFUSE_LIMIT = 12'h648;
  localparam logic [11:0] ADDR_REFUSE_EMPTY = 12'h64C;
  localparam logic [11:0] ADDR_REFUSE_QUEUE = 12'h650;
  localparam logic [11:0] ADDR_ECC_CORR     = 12'h654;
  localparam logic [11:0] ADDR_ECC_UNCORR   = 12'h658;
  localparam logic [11:0] ADDR_CREDIT_ERROR = 12'h65C;
  localparam logic [11:0] ADDR_BP_CLASS_ENABLE = 12'h660;
  localparam logic [11:0] ADDR_XOFF         = 12'h680;

  // One enable bit for each member that the design was built with
  localparam logic [15:0] MEMBER_ENABLE_RESET = 16'((32'd1 << MEMBERS) - 32'd1);

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        enq_valid    = 1'b0;
  logic        enq_ready;
  logic [63:0] enq_data     = '0;
  logic        enq_refuse_valid;
  logic [38:0] enq_refuse_data;
  logic [1:0]  enq_refuse_reason;
  logic        deq_valid;
  logic [47:0] deq_data;
  logic        deq_credit   = 1'b0;
  logic        deq_tx_empty = 1'b0;
  logic        bp_valid     = 1'b0;
  logic [31:0] bp_data      = '0;

  logic        hclk         = 1'b0;
  logic        ahb_hresetn  = 1'b0;
  logic        ahb_hsel     = 1'b0;
  logic [11:0] ahb_haddr    = '0;
  logic [1:0]  ahb_htrans   = 2'b00;
  logic        ahb_hwrite   = 1'b0;
  logic [2:0]  ahb_hsize    = 3'd2;
  logic [31:0] ahb_hwdata   = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        tck          = 1'b0;
  logic        trst_n       = 1'b0;
  logic        tms          = 1'b1;
  logic        tdi          = 1'b0;
  logic        tdo;
  logic        tdo_en;

  logic        scan_en      = 1'b0;
  logic        scan_mode    = 1'b0;
  logic [15:0] scan_in      = '0;
  logic [15:0] scan_out;

  // Single slave on the bus, so the bus ready is the slave's own.
  assign ahb_hready = ahb_hreadyout;

  boarfish_voq dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_data          (enq_data),
    .enq_refuse_valid  (enq_refuse_valid),
    .enq_refuse_data   (enq_refuse_data),
    .enq_refuse_reason (enq_refuse_reason),
    .deq_valid         (deq_valid),
    .deq_data          (deq_data),
    .deq_credit        (deq_credit),
    .deq_tx_empty      (deq_tx_empty),
    .bp_valid          (bp_valid),
    .bp_data           (bp_data),
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Run selection and reporting
  // ==========================================================================

  string       test_name   = "workload";
  int unsigned seed        = 1;
  int          error_count = 0;
  longint      cycle       = 0;
  real         clk_period_ns  = 1.25;
  real         hclk_period_ns = 2.5;
  real         tck_period_ns  = 20.0;
  logic [63:0] random_state  = 64'h9E3779B97F4A7C15;

  // Every run must end well inside this bound of core cycles.
  longint      watchdog_cycles = 400000;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR [%0s] cycle %0d: %0s", test_name, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $error("bench check failed");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0s] cycle %0d: %0s", test_name, cycle, message);
  endfunction

  // xorshift64, so that runs repeat whatever the simulator's own generator does
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int per_ten_thousand);
    return int'(random32() % 10000) < per_ten_thousand;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // +period_ns moves the core clock alone. The fabric clock and TCK keep
  // their own periods, and both start at unrelated offsets because the
  // three clocks are asynchronous.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    void'($value$plusargs("tck_period_ns=%f", tck_period_ns));
    fork
      forever #(clk_period_ns * 0.5ns) clk = ~clk;
      begin
        #(clk_period_ns * 0.29ns);
        forever #(hclk_period_ns * 0.5ns) hclk = ~hclk;
      end
      begin
        #(clk_period_ns * 3.7ns);
        forever #(tck_period_ns * 0.5ns) tck = ~tck;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Bench parts
  // ==========================================================================

  `include "voq_tb_scoreboard.svh"
  `include "voq_tb_traffic.svh"
  `include "voq_tb_ahb.svh"
  `include "voq_tb_tap.svh"
  `include "voq_tb_assertions.svh"
  `include "voq_tb_tests.svh"
  `include "voq_tb_class_enable.svh"
  `include "voq_tb_cases.svh"
  `include "voq_tb_bist_faults.svh"
  `include "voq_tb_directed.svh"
  `include "voq_tb_refill_charge.svh"

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E3779B97F4A7C15 ^ {32'(seed), 32'(seed * 32'h2545F491)};
    if (random_state == 0)
      random_state = 64'h1;
    note($sformatf("seed %0d, core clock %0.3f ns, fabric clock %0.3f ns, TCK %0.3f ns",
                   seed, clk_period_ns, hclk_period_ns, tck_period_ns));

    case (test_name)
      "workload":    run_workload();
      "saturation":  run_saturation();
      "latency":     run_latency();
      "admission":   run_admission();
      "class_xon":   run_class_xon();
      "xoff":        run_xoff();
      "registers":   run_registers();
      "resets":      run_resets();
      "bist":        run_bist();
      "bist_faults": run_bist_faults();
      "dr": begin
        run_design_review();
        run_refill_charge();
      end
      "cases":       run_cases();
      default:       fail($sformatf("unknown test '%0s'", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    repeat (4) @(posedge clk);
    if (error_count == 0) begin
      note($sformatf("%0d enqueues, %0d dequeues, %0d refusals checked",
                     total_accepted_ever, total_outputs_ever, total_refused_ever));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench check failed");
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (cycle > 0);
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH ERROR [%0s] watchdog expired at cycle %0d", test_name, cycle);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
