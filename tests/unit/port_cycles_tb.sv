// ------------------------------------------------------------------
// port_cycles_tb.sv    Cycle bounds at the ports at a fixed phase
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module port_cycles_tb;

  // ================================================================
  // Bounds in core cycles
  // ================================================================

  // A decision comes at h+1 or h+2 and its report one cycle later, and
  // an empty queue's packet leaves 8 or 9 cycles after its handshake
  localparam int REPORT_EARLIEST = 2;
  localparam int REPORT_LATEST   = 3;
  localparam int LATENCY_LATEST  = 9;

  localparam int REFUSED_QUEUE   = 21;
  localparam int EMPTY_QUEUE_A   = 42;
  localparam int EMPTY_QUEUE_B   = 13;
  localparam logic [11:0] ADDR_QUANTUM = 12'h000;
  localparam logic [11:0] ADDR_LIMIT   = 12'h200;

  // Packets of seven and a half quanta, one at a time on a fresh queue,
  // whose every refill beyond the first adds one frame to the latency
  localparam int REFILL_QUANTUM = 100;
  localparam int REFILL_LENGTH  = 750;
  localparam int REFILL_PACKETS = 4;
  localparam int REFILL_QUEUE   = 48;

  // ================================================================
  // Clocks and ports
  // ================================================================

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic trst_n = 1'b0;

  always #0.5 clk = !clk;
  always #1.25 hclk = !hclk;
  always #10 tck = !tck;

  logic        enq_valid = 1'b0;
  logic        enq_ready;
  logic [63:0] enq_data = '0;
  logic        enq_refuse_valid;
  logic [38:0] enq_refuse_data;
  logic [1:0]  enq_refuse_reason;
  logic        deq_valid;
  logic [47:0] deq_data;
  logic        deq_credit = 1'b0;
  logic        deq_tx_empty = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        tdo;
  logic [15:0] scan_out;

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
    .bp_valid          (1'b0),
    .bp_data           (32'd0),
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (1'b1),
    .tdi               (1'b0),
    .tdo               (tdo),
    .tdo_en            (),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  int     errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // ================================================================
  // Port monitor
  // ================================================================

  // Every port is sampled at the rising edge of clk, and a cycle is
  // numbered by the edge that ends it
  longint      handshake_cycle [$];
  logic [38:0] handshake_data [$];
  int          worst_report = 0;
  int          reports = 0;
  longint      latency_start = -1;
  int          latency_queue = -1;
  int          latency = -1;
  int          outputs = 0;
  int          ready_low_run = 0;

  always @(posedge clk) begin
    cycle++;

    if (enq_valid && !enq_ready) begin
      ready_low_run++;
      if (ready_low_run == 2)
        fail("enq_ready low two cycles running under an offer");
    end else begin
      ready_low_run = 0;
    end

    if (enq_valid && enq_ready) begin
      handshake_cycle.push_back(cycle);
      handshake_data.push_back(enq_data[38:0]);
      if (int'(enq_data[38:32]) == latency_queue && latency_start < 0)
        latency_start = cycle;
    end

    // Reports and admissions resolve the handshakes in order
    if (enq_refuse_valid) begin
      int delay;
      while (handshake_data.size() != 0 && handshake_data[0] != enq_refuse_data) begin
        void'(handshake_data.pop_front());
        void'(handshake_cycle.pop_front());
      end
      if (handshake_data.size() == 0) begin
        fail($sformatf("refusal of %010h matches no handshake", enq_refuse_data));
      end else begin
        delay = int'(cycle - handshake_cycle[0]);
        reports++;
        if (delay > worst_report)
          worst_report = delay;
        if (delay < REPORT_EARLIEST || delay > REPORT_LATEST)
          fail($sformatf("refusal of %010h reported %0d cycles after its handshake, bounds %0d to %0d",
                         enq_refuse_data, delay, REPORT_EARLIEST, REPORT_LATEST));
        void'(handshake_data.pop_front());
        void'(handshake_cycle.pop_front());
      end
    end

    if (deq_valid) begin
      outputs++;
      if (int'(deq_data[38:32]) == latency_queue && latency < 0)
        latency = int'(cycle - latency_start);
    end
    deq_credit <= deq_valid;
  end

  // ================================================================
  // Drivers
  // ================================================================

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    if (ahb_hresp)
      fail($sformatf("write of 0x%03x answered ERROR", address));
  endtask

  // Offers the enqueues back to back, enq_valid held high until the last
  // is taken
  int serial = 0;
  int packet_length = 64;

  task automatic burst(input int queues [$]);
    foreach (queues[index]) begin
      @(negedge clk);
      enq_valid = 1'b1;
      enq_data = {25'd0, 7'(queues[index]), 14'(packet_length), 18'(serial)};
      serial++;
      @(posedge clk);
      while (!enq_ready)
        @(posedge clk);
    end
    @(negedge clk);
    enq_valid = 1'b0;
    enq_data = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    int started;
    int queue;
    int refill_base [2];
    int deficit;
    int refills;
    int expected;
    int queues [$];

    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    trst_n = 1'b1;
    while (!enq_ready)
      @(posedge clk);
    write_register(ADDR_LIMIT + 12'(4 * REFUSED_QUEUE), 32'd0);
    idle(20);

    // Four refused enqueues from an idle port, in both frame parities
    for (int parity = 0; parity < 2; parity++) begin
      idle(10 + parity);
      burst('{REFUSED_QUEUE, REFUSED_QUEUE, REFUSED_QUEUE, REFUSED_QUEUE});
      idle(10);
    end
    if (reports != 8)
      fail($sformatf("%0d refusals reported of 8", reports));

    // Forty refused enqueues, one every two cycles
    queues = {};
    repeat (40)
      queues.push_back(REFUSED_QUEUE);
    started = int'(cycle);
    burst(queues);
    if (int'(cycle) - started > 2 * 40 + 2)
      fail($sformatf("40 enqueues took %0d cycles", int'(cycle) - started));
    idle(10);
    if (reports != 48)
      fail($sformatf("%0d refusals reported of 48", reports));

    // Three refused and one to an empty queue, with the scheduler idle
    // and credits available, in both frame parities
    for (int index = 0; index < 2; index++) begin
      queue = index == 0 ? EMPTY_QUEUE_A : EMPTY_QUEUE_B;
      idle(20 + index);
      latency_queue = queue;
      latency_start = -1;
      latency = -1;
      burst('{REFUSED_QUEUE, REFUSED_QUEUE, REFUSED_QUEUE, queue});
      idle(30);
      if (latency < 0)
        fail($sformatf("queue %0d never output", queue));
      else if (latency > LATENCY_LATEST)
        fail($sformatf("queue %0d output %0d cycles after its handshake behind a burst, limit %0d",
                       queue, latency, LATENCY_LATEST));
      else
        $display("queue %0d output %0d cycles after its handshake behind a burst", queue, latency);
    end

    $display("worst refusal report %0d cycles after its handshake, %0d reports", worst_report, reports);
    if (outputs != 2)
      fail($sformatf("%0d packets output of 2", outputs));

    // Refill latency with every handshake in the same cycle of the frame,
    // once for each cycle of the frame
    packet_length = REFILL_LENGTH;
    for (int parity = 0; parity < 2; parity++) begin
      queue = REFILL_QUEUE + parity;
      deficit = 0;
      write_register(ADDR_QUANTUM + 12'(4 * queue), REFILL_QUANTUM);
      idle(10);
      for (int packet = 0; packet < REFILL_PACKETS; packet++) begin
        refills = 0;
        while (deficit + refills * REFILL_QUANTUM <= 0)
          refills++;
        latency_queue = queue;
        latency_start = -1;
        latency = -1;
        @(negedge clk);
        if (cycle % 2 == parity)
          @(negedge clk);
        burst('{queue});
        if (latency_start % 2 != 1 - parity)
          fail($sformatf("queue %0d taken in cycle %0d, out of phase", queue, latency_start));
        idle(60);
        if (packet == 0) begin
          refill_base[parity] = latency;
          expected = latency;
        end else begin
          expected = refill_base[parity] + 2 * (refills - 1);
        end
        if (latency != expected)
          fail($sformatf("queue %0d packet %0d needed %0d refills and left %0d cycles after its handshake, expected %0d",
                         queue, packet, refills, latency, expected));
        deficit += refills * REFILL_QUANTUM - REFILL_LENGTH;
      end
    end
    if (refill_base[0] + refill_base[1] != 17 || refill_base[0] < 8 || refill_base[1] < 8)
      fail($sformatf("one-refill latencies %0d and %0d, expected 8 and 9", refill_base[0], refill_base[1]));
    else
      $display("refill latencies from %0d and %0d cycles, one frame for each refill beyond the first",
               refill_base[0], refill_base[1]);
    if (errors == 0)
      $display("PASS port_cycles_tb");
    else
      $display("FAIL port_cycles_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
