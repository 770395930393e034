// ----------------------------------------------------------------------------
// voq_tb_ahb.svh    AHB-Lite master and register mirror
// ----------------------------------------------------------------------------

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // A register transfer completes within 16 hclk cycles of its address phase.
  // The first one after a fabric reset may wait longer, for which runs set
  // ahb_wait_extra.
  localparam int AHB_WAIT_LIMIT = 16;

  int ahb_wait_extra = 0;
  bit ahb_abandoned  = 1'b0;

  // ==========================================================================
  // Bus idle values
  // ==========================================================================

  // Between transfers the bus carries IDLE with random address and control,
  // which the slave must answer with zero-wait OKAY and otherwise ignore.
  function automatic void ahb_drive_idle();
    logic [31:0] junk = random32();
    ahb_hsel   = junk[0];
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = junk[12:1];
    ahb_hwrite = junk[13];
    ahb_hsize  = junk[16:14];
    ahb_hwdata = random32();
  endfunction

  // ==========================================================================
  // One transfer
  // ==========================================================================

  // Drives at falling edges of hclk. The address phase is driven at once when
  // start_now is set, so that it meets the first rising edge after a reset.
  task automatic ahb_transfer(input  bit          write,
                              input  logic [11:0] address,
                              input  logic [2:0]  size,
                              input  logic [31:0] write_data,
                              output logic [31:0] read_data,
                              output bit          error,
                              input  bit          start_now);
    int waited       = 0;
    bit error_first  = 1'b0;
    bit enable_write = write && address == ADDR_MEMBER_ENABLE && size == 3'd2;
    bit class_write  = write && address == ADDR_BP_CLASS_ENABLE && size == 3'd2;
    int resets_at_start;

    read_data     = '0;
    error         = 1'b0;
    ahb_abandoned = 1'b0;
    if (!start_now)
      @(negedge hclk);

    // address phase
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_hwdata = random32();
    resets_at_start = core_reset_count;
    if (enable_write)
      member_enable_write_start(write_data);
    if (class_write)
      class_enable_write_start(write_data);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      waited++;
      if (ahb_hresetn !== 1'b1) begin
        ahb_abandoned = 1'b1;
        ahb_drive_idle();
        return;
      end
      if (waited > AHB_WAIT_LIMIT + ahb_wait_extra) begin
        fail($sformatf("AHB bus not ready for a transfer to %03h", address));
        ahb_drive_idle();
        return;
      end
    end
    @(negedge hclk);

    // data phase
    ahb_drive_idle();
    ahb_hwdata = write_data;
    forever begin
      if (ahb_hresetn !== 1'b1) begin
        ahb_abandoned = 1'b1;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hresp === 1'b1)
        error_first = 1'b1;
      else if (error_first)
        fail($sformatf("AHB ERROR response to %03h withdrawn after its first cycle", address));
      @(negedge hclk);
      waited++;
      if (waited > AHB_WAIT_LIMIT + ahb_wait_extra) begin
        fail($sformatf("AHB %0s of %03h not done %0d hclk cycles after its address phase",
                       write ? "write" : "read", address, AHB_WAIT_LIMIT + ahb_wait_extra));
        ahb_drive_idle();
        return;
      end
    end
    read_data = ahb_hrdata;
    error     = ahb_hresp === 1'b1;
    if (error && !error_first)
      fail($sformatf("AHB ERROR response to %03h without its first cycle with HREADYOUT low", address));
    if (!write && !error && $isunknown(read_data))
      fail($sformatf("AHB read of %03h returned unknown bits %08h", address, read_data));
    @(posedge hclk);

    // the transfer ends at this edge
    if (enable_write)
      member_enable_write_done(!error, resets_at_start);
    if (class_write)
      class_enable_write_done(!error, resets_at_start);
  endtask

  // ==========================================================================
  // Transfer server
  // ==========================================================================

  // One process drives the bus for every caller, so that the transfer code
  // stands once in the compiled bench instead of at each register access.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  logic [33:0]  ahb_results  [int];
  int           ahb_issued = 0;
  int           ahb_served = 0;

  initial forever begin
    @(negedge hclk);
    if (ahb_requests.size() != 0) begin
      automatic ahb_request_t request = ahb_requests.pop_front();
      automatic logic [31:0]  data;
      automatic bit           error;
      ahb_transfer(request.write, request.address, request.size, request.data, data, error, 1'b1);
      ahb_results[ahb_served] = {ahb_abandoned, error, data};
      ahb_served++;
    end
  end

  // A transfer abandoned by a fabric reset returns neither OKAY nor ERROR.
  task automatic ahb_access(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit abandoned);
    int ticket = ahb_issued;
    ahb_issued++;
    ahb_requests.push_back({write, address, size, data});
    while (ahb_served <= ticket)
      @(posedge hclk);
    {abandoned, error, read_data} = ahb_results[ticket];
    ahb_results.delete(ticket);
  endtask

  // Two reads back to back, the second's address phase held on the bus
  // through the first's data phase, as an AHB-Lite master may pipeline them.
  // The second request must wait until the core has dropped the first's
  // acknowledge. It drives the bus itself, so it waits for the server.
  task automatic ahb_read_pipelined(logic [11:0] first_address, logic [11:0] second_address,
                                    output logic [31:0] first_data, output logic [31:0] second_data);
    int waited = 0;

    while (ahb_served != ahb_issued)
      @(posedge hclk);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = first_address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    ahb_haddr = second_address;
    while (ahb_hreadyout !== 1'b1 && waited <= AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    first_data = ahb_hrdata;
    @(negedge hclk);
    ahb_drive_idle();
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited <= AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    second_data = ahb_hrdata;
    if (waited > AHB_WAIT_LIMIT || ahb_hresp !== 1'b0)
      fail($sformatf("pipelined read of %03h after %03h not done with OKAY", second_address, first_address));
    @(posedge hclk);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          abandoned;
    mirror_write_start(address, data);
    ahb_access(1'b1, address, 3'd2, data, unused, error, abandoned);
    if (error && !abandoned)
      fail($sformatf("AHB write of %08h to %03h got ERROR", data, address));
    mirror_write_done(address, data);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    ahb_access(1'b0, address, 3'd2, '0, data, error, abandoned);
    if (abandoned)
      fail($sformatf("AHB read of %03h abandoned by a fabric reset", address));
    else if (error)
      fail($sformatf("AHB read of %03h got ERROR", address));
  endtask

  task automatic ahb_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%0s (%03h) read %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic ahb_expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    ahb_access(write, address, size, random32(), data, error, abandoned);
    if (!error)
      fail($sformatf("%0s: %0s of %03h with HSIZE %0d got OKAY, expected ERROR",
                     what, write ? "write" : "read", address, size));
  endtask

  // ==========================================================================
  // Mirror of the registers that the checks use
  // ==========================================================================

  function automatic void mirror_write_start(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_CREDIT_LIMIT && int'(data[7:0]) > credit_limit_allowed)
      credit_limit_allowed = int'(data[7:0]);
  endfunction

  function automatic void mirror_write_done(logic [11:0] address, logic [31:0] data);
    if (address < 12'h200)
      quantum_mirror[address[8:2]] = int'(data[15:0]);
    else if (address < 12'h400)
      limit_mirror[address[8:2]] = int'(data[12:0]);
    else if (address == ADDR_CREDIT_LIMIT) begin
      credit_limit_next   = int'(data[7:0]);
      credit_limit_settle = cycle + 16;
    end else if (address == ADDR_BP_TICK)
      bp_tick_mirror = int'(data[15:0]);
  endfunction

  task automatic pulse_fabric_reset(int low_cycles);
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    repeat (low_cycles) @(negedge hclk);
    ahb_hresetn = 1'b1;
  endtask
