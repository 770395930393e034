// ------------------------------------------------------------------
// boarfish_voq.sv    Stack-port egress virtual-output queue manager
// ------------------------------------------------------------------

module boarfish_voq #(
  parameter int MEMBERS = `MEMBERS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_data,
  output logic        enq_refuse_valid,
  output logic [38:0] enq_refuse_data,
  output logic [1:0]  enq_refuse_reason,

  output logic        deq_valid,
  output logic [47:0] deq_data,
  input  logic        deq_credit,
  input  logic        deq_tx_empty,

  input  logic        bp_valid,
  input  logic [31:0] bp_data,

  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  input  logic        scan_en,
  input  logic        scan_mode,
  // Connected by the scan stitching after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // ================================================================
  // Declarations
  // ================================================================

  localparam int QUEUES = MEMBERS * 8;
  localparam int MACROS = 12;

  logic                core_reset;

  logic                grant_slot;
  logic                grant_valid;
  logic [6:0]          grant_queue;
  logic                charge_valid;
  logic [6:0]          charge_queue;
  logic [13:0]         charge_length;
  logic                admit_valid;
  logic [6:0]          admit_queue;
  logic [6:0]          lookup_queue;
  logic [12:0]         lookup_pending;
  logic                engine_hold;

  logic [QUEUES-1:0]   xoff;
  logic [128*16-1:0]   quantum_flat;
  logic [128*13-1:0]   limit_flat;
  logic [15:0]         member_enable;
  logic [128*13-1:0]   pending_flat;
  logic [63:0]         class_weight_flat;
  logic [7:0]          credit_limit;
  logic [15:0]         bp_tick;
  logic [7:0]          bp_class_enable;
  logic [8:0]          outstanding;
  logic                credits_enabled;
  logic                credit_error;

  logic [5:0]          inject_bit_a;
  logic [5:0]          inject_bit_b;
  logic                inject_flip_a;
  logic                inject_flip_b;
  logic                inject_link;
  logic                inject_flip_used;
  logic                inject_link_used;

  logic [12:0]         free_count;
  logic                free_list_built;
  logic                link_error;
  logic                enq_accept;
  logic                deq_out;
  logic                refuse_limit;
  logic                refuse_empty;
  logic                refuse_queue;
  logic                ecc_corrected;
  logic                ecc_uncorrectable;

  logic                request;
  logic [9:0]          request_address;
  logic                request_write;
  logic [31:0]         request_wdata;
  logic                acknowledge;
  logic [31:0]         acknowledge_rdata;
  logic                core_in_reset;

  logic                tap_reset_n;
  logic                bist_start_request;
  logic                bist_mode;
  logic                bist_start;
  logic [MACROS-1:0]   bist_done;
  logic [MACROS-1:0]   bist_fail;
  logic [2*MACROS:0]   bist_status;

  // ================================================================
  // Core reset
  // ================================================================

  voq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  // ================================================================
  // Queue engine
  // ================================================================

  voq_queue_engine #(
    .MEMBERS (MEMBERS)
  ) u_queue_engine (
    .clk               (clk),
    .core_reset        (core_reset),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_data          (enq_data),
    .enq_refuse_valid  (enq_refuse_valid),
    .enq_refuse_data   (enq_refuse_data),
    .enq_refuse_reason (enq_refuse_reason),
    .deq_valid         (deq_valid),
    .deq_data          (deq_data),
    .grant_slot        (grant_slot),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .charge_valid      (charge_valid),
    .charge_queue      (charge_queue),
    .charge_length     (charge_length),
    .admit_valid       (admit_valid),
    .admit_queue       (admit_queue),
    .lookup_queue      (lookup_queue),
    .lookup_pending    (lookup_pending),
    .engine_hold       (engine_hold),
    .limit_flat        (limit_flat),
    .member_enable     (member_enable),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_flip_a     (inject_flip_a),
    .inject_flip_b     (inject_flip_b),
    .inject_link       (inject_link),
    .inject_flip_used  (inject_flip_used),
    .inject_link_used  (inject_link_used),
    .free_count        (free_count),
    .free_list_built   (free_list_built),
    .link_error        (link_error),
    .enq_accept        (enq_accept),
    .deq_out           (deq_out),
    .refuse_limit      (refuse_limit),
    .refuse_empty      (refuse_empty),
    .refuse_queue      (refuse_queue),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // ================================================================
  // Scheduler and backpressure
  // ================================================================

  voq_scheduler #(
    .MEMBERS (MEMBERS)
  ) u_scheduler (
    .clk               (clk),
    .core_reset        (core_reset),
    .grant_slot        (grant_slot),
    .engine_hold       (engine_hold),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .charge_valid      (charge_valid),
    .charge_queue      (charge_queue),
    .charge_length     (charge_length),
    .admit_valid       (admit_valid),
    .admit_queue       (admit_queue),
    .lookup_queue      (lookup_queue),
    .lookup_pending    (lookup_pending),
    .xoff              (xoff),
    .deq_credit        (deq_credit),
    .deq_tx_empty      (deq_tx_empty),
    .quantum_flat      (quantum_flat),
    .class_weight_flat (class_weight_flat),
    .credit_limit      (credit_limit),
    .pending_flat      (pending_flat),
    .outstanding       (outstanding),
    .credits_enabled   (credits_enabled),
    .credit_error      (credit_error)
  );

  voq_backpressure #(
    .MEMBERS (MEMBERS)
  ) u_backpressure (
    .clk          (clk),
    .core_reset   (core_reset),
    .bp_valid     (bp_valid),
    .bp_data      (bp_data),
    .bp_tick      (bp_tick),
    .class_enable (bp_class_enable),
    .xoff         (xoff)
  );

  // ================================================================
  // Registers and AHB-Lite slave
  // ================================================================

  voq_registers #(
    .MEMBERS (MEMBERS)
  ) u_registers (
    .clk               (clk),
    .core_reset        (core_reset),
    .ahb_hresetn       (ahb_hresetn),
    .scan_en           (scan_en),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .core_in_reset     (core_in_reset),
    .quantum_flat      (quantum_flat),
    .limit_flat        (limit_flat),
    .member_enable     (member_enable),
    .class_weight_flat (class_weight_flat),
    .credit_limit      (credit_limit),
    .bp_tick           (bp_tick),
    .bp_class_enable   (bp_class_enable),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_flip_a     (inject_flip_a),
    .inject_flip_b     (inject_flip_b),
    .inject_link       (inject_link),
    .inject_flip_used  (inject_flip_used),
    .inject_link_used  (inject_link_used),
    .pending_flat      (pending_flat),
    .xoff_flat         (xoff),
    .free_count        (free_count),
    .outstanding       (outstanding),
    .free_list_built   (free_list_built),
    .link_error        (link_error),
    .credits_enabled   (credits_enabled),
    .bist_mode         (bist_mode),
    .enq_accept        (enq_accept),
    .deq_out           (deq_out),
    .refuse_limit      (refuse_limit),
    .refuse_empty      (refuse_empty),
    .refuse_queue      (refuse_queue),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .credit_error      (credit_error)
  );

  voq_ahb_slave u_ahb_slave (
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
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .core_in_reset     (core_in_reset)
  );

  // ================================================================
  // TAP and memory BIST
  // ================================================================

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
    .tdo_en             (tdo_en),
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
    .collar_done   (bist_done),
    .collar_fail   (bist_fail),
    .status        (bist_status)
  );

  // ================================================================
  // Scan outputs
  // ================================================================

  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_out
    voq_scan_out u_scan_out (
      .scan_mode (scan_mode),
      .scan_out  (scan_out[chain])
    );
  end

endmodule
