// ------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  // The tester drives clk and hclk from one 100 MHz source
  logic        scan_clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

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

  int lengths [CHAINS];
  int inverting [CHAINS];
  bit history [CHAINS][];
  int errors = 0;

  boarfish_voq dut (
    .clk               (scan_clock),
    .rst_n             (1'b1),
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
    .hclk              (scan_clock),
    .ahb_hresetn       (1'b1),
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
    .tck               (1'b0),
    .trst_n            (1'b0),
    .tms               (1'b1),
    .tdi               (1'b0),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #5 scan_clock = ~scan_clock;

  // ================================================================
  // Chain lengths
  // ================================================================

  // One line a chain: chain, registers, inverting
  task automatic read_lengths();
    string path;
    int    file;
    int    chain;
    int    registers;
    int    invert;
    int    found = 0;
    if (!$value$plusargs("chain_lengths=%s", path)) begin
      $error("SCAN FAIL: no +chain_lengths file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, registers, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || registers < 1 || registers > MAX_LENGTH) begin
        $error("SCAN FAIL: bad line for chain %0d in %s", chain, path);
        $finish;
      end
      lengths[chain] = registers;
      inverting[chain] = invert;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $error("SCAN FAIL: %s gives %0d chains, expected %0d", path, found, CHAINS);
      $finish;
    end
  endtask

  // ================================================================
  // Shift
  // ================================================================

  initial begin
    int longest;
    int cycles;
    int checked;
    int seed;
    logic expected;

    longest = 0;
    checked = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_lengths();
    foreach (lengths[chain]) longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    cycles = 2 * longest + 32;
    foreach (history[chain]) history[chain] = new[cycles];

    // Inputs change at the falling edge; after rising edge e the output
    // shows the bit driven before edge e - length + 1
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= lengths[chain]) begin
          expected = history[chain][edge_count - lengths[chain]] ^ inverting[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("SCAN FAIL: chain %0d (length %0d) after %0d shifts: scan_out %b, expected %b",
                       chain, lengths[chain], edge_count, scan_out[chain], expected);
          end
        end
        history[chain][edge_count] = $urandom_range(0, 1);
        scan_in[chain] = history[chain][edge_count];
      end
    end

    if (errors == 0)
      $display("SCAN PASS: %0d chains of %0d to %0d registers, %0d bits checked",
               CHAINS, lengths.min()[0], longest, checked);
    else
      $error("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
