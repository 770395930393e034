// ------------------------------------------------------------------
// voq_registers.sv    Register map and core end of crossing
// ------------------------------------------------------------------

module voq_registers #(
  parameter int MEMBERS = 16,
  localparam int QUEUES = MEMBERS * 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 ahb_hresetn,
  input  logic                 scan_en,

  input  logic                 request,
  input  logic [9:0]           request_address,
  input  logic                 request_write,
  input  logic [31:0]          request_wdata,
  output logic                 acknowledge,
  output logic [31:0]          acknowledge_rdata,
  output logic                 core_in_reset,

  output logic [128*16-1:0]    quantum_flat,
  output logic [128*13-1:0]    limit_flat,
  output logic [63:0]          class_weight_flat,
  output logic [15:0]          member_enable,
  output logic [7:0]           credit_limit,
  output logic [15:0]          bp_tick,
  output logic [7:0]           bp_class_enable,
  output logic [5:0]           inject_bit_a,
  output logic [5:0]           inject_bit_b,
  output logic                 inject_flip_a,
  output logic                 inject_flip_b,
  output logic                 inject_link,
  input  logic                 inject_flip_used,
  input  logic                 inject_link_used,

  input  logic [128*13-1:0]    pending_flat,
  input  logic [QUEUES-1:0]    xoff_flat,
  input  logic [12:0]          free_count,
  input  logic [8:0]           outstanding,
  input  logic                 free_list_built,
  input  logic                 link_error,
  input  logic                 credits_enabled,
  input  logic                 bist_mode,

  input  logic                 enq_accept,
  input  logic                 deq_out,
  input  logic                 refuse_limit,
  input  logic                 refuse_empty,
  input  logic                 refuse_queue,
  input  logic                 ecc_corrected,
  input  logic                 ecc_uncorrectable,
  input  logic                 credit_error
);

  // ==============================================================
  // Map
  // ==============================================================

  localparam logic [2:0] REGION_QUANTUM = 3'd0;
  localparam logic [2:0] REGION_LIMIT   = 3'd1;
  localparam logic [2:0] REGION_PENDING = 3'd2;
  localparam logic [2:0] REGION_CONTROL = 3'd3;

  // Word index within the control region (0x600 + 4 * index)
  localparam logic [6:0] INDEX_CREDIT_LIMIT = 7'd8;
  localparam logic [6:0] INDEX_BP_TICK      = 7'd9;
  localparam logic [6:0] INDEX_STATUS       = 7'd10;
  localparam logic [6:0] INDEX_FREE_COUNT   = 7'd11;
  localparam logic [6:0] INDEX_OUTSTANDING  = 7'd12;
  localparam logic [6:0] INDEX_INJECT       = 7'd13;
  localparam logic [6:0] INDEX_MEMBERS      = 7'd14;
  localparam logic [6:0] INDEX_MEMBER_ENABLE = 7'd15;
  localparam logic [6:0] INDEX_BP_CLASS_ENABLE = 7'd24;

  localparam logic [15:0] QUANTUM_RESET = 16'd27648;
  localparam logic [12:0] LIMIT_RESET   = 13'd512;

  localparam int COUNTERS = 8;

  // Core cycles after a core reset in which requests are still refused.
  // They cover the fabric's three cycles to see the flag and drop a request
  // raised before it, and the core's three cycles to see the drop.
  localparam logic [3:0] RESET_HOLD_CYCLES = 4'd12;

  // ==============================================================
  // Declarations
  // ==============================================================

  typedef enum logic [2:0] {
    HANDSHAKE_WAIT_LOW,
    HANDSHAKE_IDLE,
    HANDSHAKE_DECODE,
    HANDSHAKE_READ,
    HANDSHAKE_ACKNOWLEDGE
  } handshake_t;

  handshake_t            handshake;
  logic                  request_synced;
  logic                  fabric_reset_n_synced;
  logic                  handshake_clear;
  logic [3:0]            reset_hold;

  logic [9:0]            core_address;
  logic                  core_write;
  // Bits [31:25] and [23:18] of a write are stored by no register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           core_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]            region;
  logic [6:0]            index;
  logic                  write_strobe;
  logic                  control_write;

  logic [QUEUES-1:0]     quantum_clk;
  logic [QUEUES-1:0]     limit_clk;
  logic [QUEUES-1:0]     quantum_write;
  logic [QUEUES-1:0]     limit_write;

  logic [7:0]            class_weight [8];
  logic [COUNTERS-1:0]   count_event;
  logic [31:0]           counter [COUNTERS];

  logic [2:0]            read_region;
  logic [15:0]           quantum_read;
  logic [12:0]           limit_read;
  logic [12:0]           pending_read;
  logic [31:0]           control_read;
  logic [31:0]           control_value;
  logic [7:0]            xoff_member [16];

  // ==============================================================
  // Crossing, core end
  // ==============================================================

  voq_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  voq_sync u_fabric_reset_sync (
    .clk      (clk),
    .data_in  (ahb_hresetn),
    .data_out (fabric_reset_n_synced)
  );

  assign handshake_clear = core_reset || !fabric_reset_n_synced;

  // After either reset a request still high, or still to arrive, is one
  // from before it, which the fabric abandons. The handshake waits for it
  // to fall.
  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      handshake <= HANDSHAKE_WAIT_LOW;
      acknowledge <= 1'b0;
    end else begin
      case (handshake)
        HANDSHAKE_WAIT_LOW: begin
          if (!request_synced && reset_hold == 4'd0) begin
            handshake <= HANDSHAKE_IDLE;
          end
        end

        HANDSHAKE_IDLE: begin
          if (request_synced) begin
            handshake <= HANDSHAKE_DECODE;
          end
        end

        HANDSHAKE_DECODE: begin
          handshake <= HANDSHAKE_READ;
        end

        HANDSHAKE_READ: begin
          handshake <= HANDSHAKE_ACKNOWLEDGE;
          acknowledge <= 1'b1;
        end

        default: begin
          if (!request_synced) begin
            handshake <= HANDSHAKE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Fabric data is held from the request's rise, so it is taken once the
  // synchronized request is seen
  always_ff @(posedge clk) begin
    if (handshake == HANDSHAKE_IDLE && request_synced) begin
      core_address <= request_address;
      core_write <= request_write;
      core_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_hold <= RESET_HOLD_CYCLES;
    end else if (reset_hold != 4'd0) begin
      reset_hold <= reset_hold - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= core_reset || (reset_hold != 4'd0);
  end

  // ==============================================================
  // Write decode
  // ==============================================================

  assign region = core_address[9:7];
  assign index = core_address[6:0];

  assign write_strobe = (handshake == HANDSHAKE_DECODE) && core_write;

  assign control_write = write_strobe && (region == REGION_CONTROL);

  // ==============================================================
  // Quanta and limits
  // ==============================================================

  // One clock gate per register: the write decode drives the gate
  // directly and the flip-flops need no hold multiplexer
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    assign quantum_write[queue] = write_strobe && (region == REGION_QUANTUM) && (index == 7'(queue));
    assign limit_write[queue] = write_strobe && (region == REGION_LIMIT) && (index == 7'(queue));

    voq_clock_gate u_quantum_gate (
      .clk         (clk),
      .enable      (quantum_write[queue] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (quantum_clk[queue])
    );

    voq_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_write[queue] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (limit_clk[queue])
    );

    logic [15:0] quantum;
    logic [12:0] limit;

    always_ff @(posedge quantum_clk[queue]) begin
      if (core_reset) begin
        quantum <= QUANTUM_RESET;
      end else begin
        quantum <= core_wdata[15:0];
      end
    end

    always_ff @(posedge limit_clk[queue]) begin
      if (core_reset) begin
        limit <= LIMIT_RESET;
      end else begin
        limit <= core_wdata[12:0];
      end
    end

    assign quantum_flat[queue*16 +: 16] = quantum;
    assign limit_flat[queue*13 +: 13] = limit;
  end

  // Queues above the member count have no registers
  if (QUEUES < 128) begin : g_absent_queues
    assign quantum_flat[128*16-1:QUEUES*16] = '0;
    assign limit_flat[128*13-1:QUEUES*13] = '0;
  end

  // ==============================================================
  // Control registers
  // ==============================================================

  for (genvar class_index = 0; class_index < 8; class_index++) begin : g_class
    always_ff @(posedge clk) begin
      if (core_reset) begin
        class_weight[class_index] <= 8'd1;
      end else if (control_write && index == 7'(class_index)) begin
        class_weight[class_index] <= core_wdata[7:0];
      end
    end

    assign class_weight_flat[class_index*8 +: 8] = class_weight[class_index];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_limit <= 8'd16;
      bp_tick <= 16'd1024;
    end else begin
      if (control_write && index == INDEX_CREDIT_LIMIT) begin
        credit_limit <= core_wdata[7:0];
      end
      if (control_write && index == INDEX_BP_TICK) begin
        bp_tick <= core_wdata[15:0];
      end
    end
  end

  // Admission of each member's queues. Members at and above the member
  // count have no bit, so they read 0 and ignore writes.
  for (genvar member = 0; member < 16; member++) begin : g_member_enable
    if (member < MEMBERS) begin : g_present
      always_ff @(posedge clk) begin
        if (core_reset) begin
          member_enable[member] <= 1'b1;
        end else if (control_write && index == INDEX_MEMBER_ENABLE) begin
          member_enable[member] <= core_wdata[member];
        end
      end
    end else begin : g_absent
      assign member_enable[member] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bp_class_enable <= 8'hFF;
    end else if (control_write && index == INDEX_BP_CLASS_ENABLE) begin
      bp_class_enable <= core_wdata[7:0];
    end
  end

  // A write in the cycle of a use wins, so a new request is never lost
  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_bit_a <= 6'd0;
      inject_bit_b <= 6'd0;
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
      inject_link <= 1'b0;
    end else if (control_write && index == INDEX_INJECT) begin
      inject_bit_a <= core_wdata[5:0];
      inject_bit_b <= core_wdata[13:8];
      inject_flip_a <= core_wdata[16];
      inject_flip_b <= core_wdata[17];
      inject_link <= core_wdata[24];
    end else begin
      if (inject_flip_used) begin
        inject_flip_a <= 1'b0;
        inject_flip_b <= 1'b0;
      end
      if (inject_link_used) begin
        inject_link <= 1'b0;
      end
    end
  end

  // ==============================================================
  // Event counters
  // ==============================================================

  assign count_event = {credit_error, ecc_uncorrectable, ecc_corrected, refuse_queue,
             refuse_empty, refuse_limit, deq_out, enq_accept};

  for (genvar counter_index = 0; counter_index < COUNTERS; counter_index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (core_reset) begin
        counter[counter_index] <= 32'd0;
      end else if (count_event[counter_index]) begin
        counter[counter_index] <= counter[counter_index] + 32'd1;
      end
    end
  end

  // ==============================================================
  // Read path
  // ==============================================================

  for (genvar member = 0; member < 16; member++) begin : g_xoff
    if (member < MEMBERS) begin : g_present
      assign xoff_member[member] = xoff_flat[member*8 +: 8];
    end else begin : g_absent
      assign xoff_member[member] = 8'd0;
    end
  end

  always_comb begin
    control_value = 32'd0;
    if (index < 7'd8) begin
      control_value = {24'd0, class_weight[index[2:0]]};
    end else if (index >= 7'd16 && index < 7'd24) begin
      control_value = counter[index[2:0]];
    end else if (index >= 7'd32 && index < 7'd48) begin
      control_value = {24'd0, xoff_member[index[3:0]]};
    end else begin
      case (index)
        INDEX_CREDIT_LIMIT: control_value = {24'd0, credit_limit};
        INDEX_BP_TICK:      control_value = {16'd0, bp_tick};
        INDEX_STATUS:       control_value = {28'd0, bist_mode, credits_enabled, link_error, free_list_built};
        INDEX_FREE_COUNT:   control_value = {19'd0, free_count};
        INDEX_OUTSTANDING:  control_value = {23'd0, outstanding};
        INDEX_INJECT:       control_value = {7'd0, inject_link, 6'd0, inject_flip_b, inject_flip_a,
                          2'd0, inject_bit_b, 2'd0, inject_bit_a};
        INDEX_MEMBERS:      control_value = 32'(MEMBERS);
        INDEX_MEMBER_ENABLE: control_value = {16'd0, member_enable};
        INDEX_BP_CLASS_ENABLE: control_value = {24'd0, bp_class_enable};
        default:            control_value = 32'd0;
      endcase
    end
  end

  // First read stage selects within each region, the second between them
  always_ff @(posedge clk) begin
    if (handshake == HANDSHAKE_DECODE) begin
      read_region <= region;
      control_read <= control_value;
      if (32'(index) < QUEUES) begin
        quantum_read <= quantum_flat[index*16 +: 16];
        limit_read <= limit_flat[index*13 +: 13];
        pending_read <= pending_flat[index*13 +: 13];
      end else begin
        quantum_read <= 16'd0;
        limit_read <= 13'd0;
        pending_read <= 13'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handshake == HANDSHAKE_READ) begin
      case (read_region)
        REGION_QUANTUM: acknowledge_rdata <= {16'd0, quantum_read};
        REGION_LIMIT:   acknowledge_rdata <= {19'd0, limit_read};
        REGION_PENDING: acknowledge_rdata <= {19'd0, pending_read};
        REGION_CONTROL: acknowledge_rdata <= control_read;
        default:        acknowledge_rdata <= 32'd0;
      endcase
    end
  end

endmodule
