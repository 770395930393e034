// ------------------------------------------------------------------
// boarfish_voq_smoke_tb.sv    Top-level connection smoke test
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module boarfish_voq_smoke_tb;

  // ================================================================
  // Clocks, resets and ports
  // ================================================================

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic trst_n = 1'b0;

  always #0.625 clk = !clk;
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
  logic        bp_valid = 1'b0;
  logic [31:0] bp_data = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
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
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // ================================================================
  // Drivers
  // ================================================================

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    if (ahb_hresp) begin
      fail($sformatf("read 0x%03x answered ERROR", address));
    end
    rdata = ahb_hrdata;
  endtask

  task automatic read_idcode(output logic [31:0] idcode);
    foreach (idcode[position]) begin
      idcode[position] = 1'b0;
    end
    for (int step = 0; step < 4; step++) begin
      @(negedge tck);
      tms = (step == 1);
    end
    for (int position = 0; position < 32; position++) begin
      @(negedge tck);
      tms = (position == 31);
      @(posedge tck);
      idcode[position] = tdo;
    end
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
  endtask

  // ================================================================
  // Run
  // ================================================================

  initial begin
    logic [31:0] rdata;
    int          sent;
    int          received;

    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    trst_n = 1'b1;

    // Free list build
    repeat (400) @(posedge clk);
    if (!enq_ready) begin
      fail("enq_ready low after the free list build");
    end
    if (scan_out !== 16'd0) begin
      fail("scan outputs not held low outside scan mode");
    end

    read_register(12'h62C, rdata);
    if (rdata !== 32'd4096) begin
      fail($sformatf("FREE_COUNT 0x%08x", rdata));
    end
    read_register(12'h628, rdata);
    if (rdata[0] !== 1'b1 || rdata[1] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08x", rdata));
    end

    read_idcode(rdata);
    if (rdata !== 32'h1B0A6001) begin
      fail($sformatf("IDCODE 0x%08x", rdata));
    end

    // A few enqueues on different queues, returned through the dequeue port
    sent = 0;
    received = 0;
    fork
      begin
        for (int packet = 0; packet < 16; packet++) begin
          @(negedge clk);
          enq_valid = 1'b1;
          enq_data = {25'd0, 7'(packet * 6), 14'd64, 18'(packet + 1)};
          @(posedge clk);
          while (!enq_ready) begin
            @(posedge clk);
          end
          sent++;
        end
        @(negedge clk);
        enq_valid = 1'b0;
      end
      begin
        repeat (2000) begin
          @(posedge clk);
          if (deq_valid) begin
            received++;
          end
          deq_credit = deq_valid;
        end
      end
    join
    if (received != sent) begin
      fail($sformatf("%0d enqueued, %0d dequeued", sent, received));
    end

    read_register(12'h640, rdata);
    if (rdata !== 32'(sent)) begin
      fail($sformatf("ENQ_COUNT %0d, expected %0d", rdata, sent));
    end
    read_register(12'h644, rdata);
    if (rdata !== 32'(received)) begin
      fail($sformatf("DEQ_COUNT %0d, expected %0d", rdata, received));
    end

    if (errors == 0) begin
      $display("PASS boarfish_voq_smoke_tb");
    end else begin
      $display("FAIL boarfish_voq_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
