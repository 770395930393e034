// ------------------------------------------------------------------
// voq_ahb_slave.sv    AHB-Lite slave, fabric end of register crossing
// ------------------------------------------------------------------

module voq_ahb_slave (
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

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        core_in_reset
);

  // ==============================================================
  // Declarations
  // ==============================================================

  // A request dropped without its acknowledge can still be answered by
  // the core up to about six fabric cycles later. No new request is
  // raised within this many cycles, so a late acknowledge can't complete
  // the next transfer. It holds while clk runs at least as fast as hclk.
  localparam logic [3:0] GUARD_CYCLES = 4'd8;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT_REQUEST,
    STATE_WAIT_ACKNOWLEDGE,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  logic [3:0]  guard_count;
  logic [9:0]  phase_address;
  logic        phase_write;
  logic        acknowledge_synced;
  logic        core_reset_synced;
  logic        address_phase;
  logic        transfer_legal;
  logic        request_allowed;
  logic        raise_request;
  logic        complete_read;

  // ==============================================================
  // Synchronizers from the core
  // ==============================================================

  voq_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  voq_sync u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_in_reset),
    .data_out (core_reset_synced)
  );

  // ==============================================================
  // Address phase decode
  // ==============================================================

  assign address_phase = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ) && ahb_hreadyout;

  assign transfer_legal = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);

  assign request_allowed = (guard_count == 4'd0) && !acknowledge_synced;

  assign raise_request = (state == STATE_WAIT_REQUEST) && !core_reset_synced && request_allowed;

  assign complete_read = (state == STATE_WAIT_ACKNOWLEDGE) && !core_reset_synced && acknowledge_synced && !request_write;

  // ==============================================================
  // Transfer state and response
  // ==============================================================

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      request <= 1'b0;
      guard_count <= GUARD_CYCLES;
    end else begin
      if (guard_count != 4'd0) begin
        guard_count <= guard_count - 4'd1;
      end

      case (state)
        STATE_IDLE, STATE_ERROR_SECOND: begin
          if (address_phase && (!transfer_legal || core_reset_synced)) begin
            state <= STATE_ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (address_phase) begin
            state <= STATE_WAIT_REQUEST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end

        STATE_WAIT_REQUEST: begin
          if (core_reset_synced) begin
            state <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (request_allowed) begin
            state <= STATE_WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end

        STATE_WAIT_ACKNOWLEDGE: begin
          if (core_reset_synced) begin
            state <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
            request <= 1'b0;
            guard_count <= GUARD_CYCLES;
          end else if (acknowledge_synced) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            request <= 1'b0;
          end
        end

        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // ==============================================================
  // Held transfer
  // ==============================================================

  // The crossing's data changes only when a request is raised, so a late
  // capture by the core after an abandoned request still sees whole values
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      phase_address <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
    end

    if (raise_request) begin
      request_address <= phase_address;
      request_write <= phase_write;
    end

    if (raise_request && phase_write) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // ==============================================================
  // Read data
  // ==============================================================

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (complete_read) begin
      ahb_hrdata <= acknowledge_rdata;
    end
  end

endmodule
