// ------------------------------------------------------------------
// voq_ahb_slave_tb.sv    AHB slave, crossing and register unit bench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module voq_ahb_slave_tb;

  // ================================================================
  // Clocks, resets and stand-ins
  // ================================================================

  localparam int MEMBERS = 16;
  localparam int QUEUES  = MEMBERS * 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  // The fabric half period can be detuned (+hclk_half_ps=N) so that the
  // phase between the clocks sweeps as it would between unrelated clocks
  realtime hclk_half = 1.25ns;

  initial begin
    int half_ps;
    if ($value$plusargs("hclk_half_ps=%d", half_ps)) begin
      hclk_half = half_ps * 1ps;
    end
  end

  always #0.625 clk = !clk;
  always #(hclk_half) hclk = !hclk;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        core_reset;
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;
  logic        core_in_reset;

  logic [128*16-1:0] quantum_flat;
  logic [128*13-1:0] limit_flat;
  logic [63:0]       class_weight_flat;
  logic [7:0]        credit_limit;
  logic [15:0]       bp_tick;
  logic [5:0]        inject_bit_a;
  logic [5:0]        inject_bit_b;
  logic              inject_flip_a;
  logic              inject_flip_b;
  logic              inject_link;
  logic              inject_flip_used = 1'b0;
  logic              inject_link_used = 1'b0;
  logic [128*13-1:0] pending_flat;
  logic [QUEUES-1:0] xoff_flat;
  logic [7:0]        count_events = '0;

  for (genvar queue = 0; queue < 128; queue++) begin : g_pending
    assign pending_flat[queue*13 +: 13] = 13'(queue * 3 + 1);
  end

  for (genvar member = 0; member < MEMBERS; member++) begin : g_xoff
    assign xoff_flat[member*8 +: 8] = 8'(member * 17 + 5);
  end

  // ================================================================
  // Design
  // ================================================================

  voq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  voq_ahb_slave u_slave (
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .core_in_reset     (core_in_reset)
  );

  voq_registers #(
    .MEMBERS (MEMBERS)
  ) u_registers (
    .clk               (clk),
    .core_reset        (core_reset),
    .ahb_hresetn       (ahb_hresetn),
    .scan_en           (1'b0),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .core_in_reset     (core_in_reset),
    .quantum_flat      (quantum_flat),
    .limit_flat        (limit_flat),
    .class_weight_flat (class_weight_flat),
    .credit_limit      (credit_limit),
    .bp_tick           (bp_tick),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_flip_a     (inject_flip_a),
    .inject_flip_b     (inject_flip_b),
    .inject_link       (inject_link),
    .inject_flip_used  (inject_flip_used),
    .inject_link_used  (inject_link_used),
    .pending_flat      (pending_flat),
    .xoff_flat         (xoff_flat),
    .free_count        (13'd4096),
    .outstanding       (9'd5),
    .free_list_built   (1'b1),
    .link_error        (1'b0),
    .credits_enabled   (1'b1),
    .bist_mode         (1'b0),
    .enq_accept        (count_events[0]),
    .deq_out           (count_events[1]),
    .refuse_limit      (count_events[2]),
    .refuse_empty      (count_events[3]),
    .refuse_queue      (count_events[4]),
    .ecc_corrected     (count_events[5]),
    .ecc_uncorrectable (count_events[6]),
    .credit_error      (count_events[7])
  );

  // ================================================================
  // Checks
  // ================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // No request is raised while the fabric sees the core in reset
  always @(posedge hclk) begin
    if (ahb_hresetn && u_slave.core_reset_synced && !request && u_slave.raise_request) begin
      fail("request raised while the core is in reset");
    end
  end

  // ================================================================
  // AHB-Lite master
  // ================================================================

  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_ABANDONED
  } response_t;

  // Drives on the falling edge and samples what the slave shows in that cycle
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output response_t response);
    int cycles;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 0;
    response = RESPONSE_ABANDONED;
    rdata = 'x;
    while (cycles < 200) begin
      if (!ahb_hresetn) begin
        return;
      end
      if (ahb_hreadyout) begin
        response = ahb_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
        rdata = ahb_hrdata;
        @(negedge hclk);
        return;
      end
      if (ahb_hresp) begin
        @(negedge hclk);
        if (!(ahb_hreadyout && ahb_hresp)) begin
          fail("ERROR response not two cycles long");
        end
        response = RESPONSE_ERROR;
        @(negedge hclk);
        return;
      end
      @(negedge hclk);
      cycles++;
    end
    fail($sformatf("transfer to 0x%03x never completed", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    response_t response;
    transfer(1'b1, address, wdata, 3'b010, rdata, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("write 0x%03x: response %s", address, response.name()));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    response_t response;
    transfer(1'b0, address, '0, 3'b010, rdata, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("read 0x%03x: response %s", address, response.name()));
    end else if (rdata !== expected) begin
      fail($sformatf("read 0x%03x: 0x%08x, expected 0x%08x", address, rdata, expected));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    response_t response;
    transfer(write, address, 32'h0000_0007, size, rdata, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("0x%03x size %0d: response %s, expected ERROR", address, size, response.name()));
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge hclk);
    end
  endtask

  // Core-side stimulus ends on a fabric falling edge, where transfers start
  task automatic pulse_events(input logic [7:0] mask, input int count);
    repeat (count) begin
      @(negedge clk);
      count_events = mask;
      @(negedge clk);
      count_events = '0;
    end
    @(negedge hclk);
  endtask

  // ================================================================
  // Sequences
  // ================================================================

  task automatic check_map();
    $display("map: reset values, writes, read-only and unmapped");
    expect_register(12'h000, 32'd27648);
    expect_register(12'h1FC, 32'd27648);
    expect_register(12'h200, 32'd512);
    expect_register(12'h600, 32'd1);
    expect_register(12'h61C, 32'd1);
    expect_register(12'h620, 32'd16);
    expect_register(12'h624, 32'd1024);
    expect_register(12'h628, 32'h0000_0005);
    expect_register(12'h62C, 32'd4096);
    expect_register(12'h630, 32'd5);
    expect_register(12'h634, 32'd0);
    expect_register(12'h404, 32'd4);
    expect_register(12'h5FC, 32'(127 * 3 + 1));
    expect_register(12'h680, 32'd5);
    expect_register(12'h6BC, 32'((15 * 17 + 5) % 256));
    expect_register(12'h6C0, 32'd0);
    expect_register(12'h800, 32'd0);
    expect_register(12'hFFC, 32'd0);

    write_register(12'h014, 32'hFFFF_1234);
    write_register(12'h3FC, 32'hFFFF_0ABC);
    write_register(12'h608, 32'h0000_0103);
    write_register(12'h620, 32'h0000_0020);
    write_register(12'h624, 32'h0000_0000);
    write_register(12'h404, 32'h0000_0999);
    write_register(12'h62C, 32'h0000_0001);
    write_register(12'h900, 32'h1234_5678);
    expect_register(12'h014, 32'h0000_1234);
    expect_register(12'h010, 32'd27648);
    expect_register(12'h3FC, 32'h0000_0ABC);
    expect_register(12'h608, 32'h0000_0003);
    expect_register(12'h620, 32'h0000_0020);
    expect_register(12'h624, 32'h0000_0000);
    expect_register(12'h404, 32'd4);
    expect_register(12'h62C, 32'd4096);
    expect_register(12'h900, 32'd0);
    if (quantum_flat[5*16 +: 16] !== 16'h1234 || limit_flat[127*13 +: 13] !== 13'h0ABC) begin
      fail("register outputs do not follow the writes");
    end
    if (class_weight_flat[2*8 +: 8] !== 8'd3 || credit_limit !== 8'h20 || bp_tick !== 16'd0) begin
      fail("control outputs do not follow the writes");
    end
  endtask

  task automatic check_transfers();
    logic [31:0] rdata;
    response_t response;
    $display("transfers: sizes, alignment, idle");
    expect_error(1'b0, 12'h000, 3'b000);
    expect_error(1'b1, 12'h000, 3'b001);
    expect_error(1'b1, 12'h002, 3'b010);
    expect_error(1'b0, 12'h001, 3'b010);
    expect_register(12'h000, 32'd27648);

    // IDLE and BUSY get a zero-wait OKAY
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h000;
    @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("IDLE not answered with zero-wait OKAY");
    end
    ahb_htrans = 2'b01;
    @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("BUSY not answered with zero-wait OKAY");
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // A second slave's wait state keeps the address phase out
    transfer(1'b0, 12'h620, '0, 3'b010, rdata, response);
  endtask

  task automatic check_counters();
    $display("counters and injection");
    pulse_events(8'hFF, 3);
    pulse_events(8'h01, 4);
    pulse_events(8'h80, 2);
    expect_register(12'h640, 32'd7);
    expect_register(12'h644, 32'd3);
    expect_register(12'h648, 32'd3);
    expect_register(12'h658, 32'd3);
    expect_register(12'h65C, 32'd5);

    write_register(12'h634, 32'hFFFF_FFFF);
    expect_register(12'h634, 32'h0103_3F3F);
    if (!inject_flip_a || !inject_flip_b || !inject_link || inject_bit_a !== 6'h3F || inject_bit_b !== 6'h3F) begin
      fail("injection outputs do not follow INJECT");
    end
    @(negedge clk);
    inject_flip_used = 1'b1;
    @(negedge clk);
    inject_flip_used = 1'b0;
    @(negedge hclk);
    expect_register(12'h634, 32'h0100_3F3F);
    @(negedge clk);
    inject_link_used = 1'b1;
    @(negedge clk);
    inject_link_used = 1'b0;
    @(negedge hclk);
    expect_register(12'h634, 32'h0000_3F3F);
  endtask

  // Core reset alone, at each point of a transfer in flight
  task automatic check_core_reset(input int offset);
    logic [31:0] rdata;
    response_t response;
    write_register(12'h020, 32'h0000_4444);
    fork
      begin
        transfer(1'b1, 12'h024, 32'h0000_5555, 3'b010, rdata, response);
      end
      begin
        idle_cycles(offset);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge hclk);
      end
    join
    if (response == RESPONSE_ABANDONED) begin
      fail("transfer in flight at a core reset did not end");
    end

    // Access in the first cycle after the reset ends: ERROR until the
    // synchronized flag clears, then normal
    transfer(1'b0, 12'h020, '0, 3'b010, rdata, response);
    if (response == RESPONSE_ABANDONED) begin
      fail("first access after core reset did not end");
    end
    if (response == RESPONSE_OKAY && rdata !== 32'd27648) begin
      fail($sformatf("first access after core reset read 0x%08x", rdata));
    end
    idle_cycles(8);
    expect_register(12'h020, 32'd27648);
    expect_register(12'h024, 32'd27648);
  endtask

  // Core held in reset: every transfer gets ERROR, no request is raised
  task automatic check_core_held_in_reset();
    $display("core held in reset");
    @(negedge clk);
    rst_n = 1'b0;
    idle_cycles(10);
    expect_error(1'b0, 12'h000, 3'b010);
    expect_error(1'b1, 12'h004, 3'b010);
    expect_error(1'b0, 12'h628, 3'b010);
    if (request) begin
      fail("request high while the core is held in reset");
    end

    // Access issued in the first fabric cycle after rst_n rises
    @(negedge hclk);
    rst_n = 1'b1;
    begin
      logic [31:0] rdata;
      response_t response;
      transfer(1'b0, 12'h000, '0, 3'b010, rdata, response);
      if (response == RESPONSE_ABANDONED || (response == RESPONSE_OKAY && rdata !== 32'd27648)) begin
        fail("first access after core reset release");
      end
    end
    idle_cycles(10);
    expect_register(12'h000, 32'd27648);
  endtask

  // Fabric reset alone, at each point of a transfer in flight, then an
  // access in the first cycle after release that must work
  task automatic check_fabric_reset(input int offset, input int length);
    logic [31:0] rdata;
    response_t response;
    logic [11:0] address;
    address = 12'h040 + 12'(4 * (offset % 16));
    write_register(address, 32'(offset + 100));
    write_register(12'h048 + 12'(4 * (offset % 16)), 32'(offset + 300));
    fork
      begin
        transfer(1'b1, 12'h044 + 12'(4 * (offset % 16)), 32'(offset + 200), 3'b010, rdata, response);
      end
      begin
        idle_cycles(offset);
        ahb_hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
    join
    idle_cycles(length - 1);

    // Address phase in the first cycle with ahb_hresetn high
    ahb_hresetn = 1'b1;
    transfer(1'b0, address, '0, 3'b010, rdata, response);
    if (response != RESPONSE_OKAY || rdata !== 32'(offset + 100)) begin
      fail($sformatf("first access after fabric reset (offset %0d, length %0d): %s 0x%08x",
                     offset, length, response.name(), rdata));
    end
    expect_register(12'h048 + 12'(4 * (offset % 16)), 32'(offset + 300));
    expect_register(12'h628, 32'h0000_0005);
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    idle_cycles(4);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    idle_cycles(10);

    check_map();
    check_transfers();
    check_counters();

    $display("fabric reset alone at each point of a transfer");
    for (int offset = 0; offset < 16; offset++) begin
      check_fabric_reset(offset, 1);
      check_fabric_reset(offset, 3);
    end

    $display("core reset alone at each point of a transfer");
    for (int offset = 0; offset < 12; offset++) begin
      check_core_reset(offset);
    end
    check_core_held_in_reset();

    if (errors == 0) begin
      $display("PASS voq_ahb_slave_tb");
    end else begin
      $display("FAIL voq_ahb_slave_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

endmodule
