// ------------------------------------------------------------------
// xcheck_tb.sv    Unknown control outputs of the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        trst_n = 1'b0;

  logic        enq_valid = 1'b0;
  logic [63:0] enq_data = '0;
  logic        deq_credit = 1'b0;
  logic        deq_tx_empty = 1'b0;
  logic        bp_valid = 1'b0;
  logic [31:0] bp_data = '0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;

  logic        tms = 1'b1;
  logic        tdi = 1'b0;

  wire         enq_ready;
  wire         enq_refuse_valid;
  wire  [38:0] enq_refuse_data;
  wire  [1:0]  enq_refuse_reason;
  wire         deq_valid;
  wire  [47:0] deq_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         tdo;
  wire         tdo_en;
  wire  [15:0] scan_out;

  // Run length limits, in core cycles
  localparam int RESET_CYCLES   = 24;
  localparam int READY_LIMIT    = 2000;
  localparam int TRAFFIC_CYCLES = 1500;

  int  errors = 0;
  real clk_period_ns;
  real hclk_period_ns;
  real tck_period_ns;

  initial $timeformat(-9, 1, " ns", 10);
  int core_cycles = 0;
  int dequeues = 0;
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  bit tap_checked = 1'b0;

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
      $error("XCHECK FAIL: +period_ns, +hclk_period_ns and +tck_period_ns are all needed");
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

  `include "netlist_tap.svh"

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("XCHECK FAIL at %0t: %s", $time, message);
  endfunction

  // ================================================================
  // Checks
  // ================================================================

  // Outputs are sampled just before the edge that would take them
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(enq_ready))
        fail("enq_ready unknown");
      if ($isunknown(deq_valid))
        fail("deq_valid unknown");
      if (deq_valid === 1'b1)
        dequeues++;
      if ($isunknown(enq_refuse_valid))
        fail("enq_refuse_valid unknown");
      if (deq_valid === 1'b1 && $isunknown(deq_data))
        fail($sformatf("deq_data unknown with deq_valid: %h", deq_data));
      if (enq_refuse_valid === 1'b1 && $isunknown({enq_refuse_reason, enq_refuse_data}))
        fail("refusal report unknown with enq_refuse_valid");
      if ($isunknown(scan_out) || scan_out !== 16'h0000)
        fail($sformatf("scan_out %h outside scan mode", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      if ($isunknown(ahb_hreadyout))
        fail("ahb_hreadyout unknown");
      if ($isunknown(ahb_hresp))
        fail("ahb_hresp unknown");
    end
  end

  always @(posedge tck) begin
    if (tap_checked && $isunknown(tdo))
      fail("tdo unknown");
    if (trst_n === 1'b1 && $isunknown(tdo_en))
      fail("tdo_en unknown");
  end

  // ================================================================
  // Stimulus
  // ================================================================

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && waited < 400) begin
      @(posedge hclk);
      #0.1;
      waited++;
    end
    if (waited == 400)
      fail($sformatf("AHB read of %h never ended", address));
    data  = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1 && waited < 400) begin
      @(posedge hclk);
      #0.1;
      waited++;
    end
    if (waited == 400)
      fail($sformatf("AHB write of %h never ended", address));
  endtask

  // Enqueues on a few queues, credits returned as packets leave
  task automatic core_traffic();
    int waited = 0;
    int sent = 0;
    while (enq_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited == READY_LIMIT)
      fail("enq_ready never rose after the core reset");

    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      if (enq_valid && enq_ready === 1'b1)
        sent++;
      enq_valid  = (cycle % 3 == 0) && cycle < TRAFFIC_CYCLES / 2;
      enq_data   = {25'd0, 7'(cycle % 24), 14'(64 + cycle % 200), 18'(cycle)};
      deq_credit = deq_valid === 1'b1;
      bp_valid   = cycle == 300 || cycle == 700;
      bp_data    = {12'd0, (cycle == 300) ? 8'hff : 8'h00, 8'h01, 4'd1};
    end
    enq_valid = 1'b0;
    $display("Core traffic: %0d enqueues accepted, %0d dequeues", sent, dequeues);
  endtask

  task automatic fabric_traffic();
    logic [31:0] data;
    logic        error;
    repeat (200) @(posedge hclk);
    ahb_write(12'h600, 32'd2);
    ahb_read(12'h600, data, error);
    ahb_read(12'h628, data, error);
    ahb_read(12'h62C, data, error);
    ahb_read(12'h7FC, data, error);
  endtask

  task automatic tap_traffic();
    logic [3:0]  captured;
    logic [63:0] value;
    tap_start();
    tap_checked = 1'b1;
    tap_scan_dr(32, 64'd0, value);
    $display("IDCODE %h read, %h expected", value[31:0], IDCODE_VALUE);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE));
    tap_load_ir(IR_MBIST_STATUS, captured);
    tap_scan_dr(25, 64'd0, value);
    if ($isunknown(value[24:0]))
      fail($sformatf("BIST status read %h before any BIST run", value[24:0]));
  endtask

  initial begin
    // Every domain in reset, then released one after another
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    fabric_checked = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
    deq_tx_empty = 1'b1;

    fork
      core_traffic();
      fabric_traffic();
      tap_traffic();
    join

    repeat (50) @(posedge clk);
    $display("Checked %0d core cycles after reset", core_cycles - RESET_CYCLES);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown or missing outputs", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
