// ============================================================================
// voq_queue_engine.sv: descriptor queue engine
// ============================================================================

module voq_queue_engine #(
  parameter int MEMBERS = 16
) (
  input  logic              clk,
  input  logic              core_reset,

  input  logic              enq_valid,
  output logic              enq_ready,
  // Bits [63:39] of enq_data are reserved and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       enq_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              enq_refuse_valid,
  output logic [38:0]       enq_refuse_data,
  output logic [1:0]        enq_refuse_reason,

  output logic              deq_valid,
  output logic [47:0]       deq_data,

  output logic              grant_slot,
  input  logic              grant_valid,
  input  logic [6:0]        grant_queue,
  output logic              charge_valid,
  output logic [6:0]        charge_queue,
  output logic [13:0]       charge_length,
  output logic              admit_valid,
  output logic [6:0]        admit_queue,
  output logic [6:0]        lookup_queue,
  input  logic [12:0]       lookup_pending,
  output logic              engine_hold,

  input  logic [128*13-1:0] limit_flat,
  input  logic [15:0]       member_enable,
  input  logic [5:0]        inject_bit_a,
  input  logic [5:0]        inject_bit_b,
  input  logic              inject_flip_a,
  input  logic              inject_flip_b,
  input  logic              inject_link,
  output logic              inject_flip_used,
  output logic              inject_link_used,

  output logic [12:0]       free_count,
  output logic              free_list_built,
  output logic              link_error,
  output logic              enq_accept,
  output logic              deq_out,
  output logic              refuse_limit,
  output logic              refuse_empty,
  output logic              refuse_queue,
  output logic              ecc_corrected,
  output logic              ecc_uncorrectable,

  input  logic              bist_mode,
  input  logic              bist_start,
  output logic [11:0]       bist_done,
  output logic [11:0]       bist_fail
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic        frame_odd;
  logic        frame_even;
  logic        hold;

  logic        init_active;
  logic [6:0]  init_word;

  logic        port_valid;
  logic [38:0] port_data;
  logic        skid_valid;
  logic [38:0] skid_data;
  logic        candidate_valid;
  logic [38:0] candidate;
  logic        decide;
  logic        take_skid;
  logic        append_port;

  logic        accept;
  logic [1:0]  refuse_reason;
  logic        flip_taken;
  logic        flip_armed;
  logic        link_taken;
  logic        link_armed;
  logic        link_write_now;

  logic [11:0] allocate_index;
  logic        pushed;
  logic        alloc_link_used;
  logic        alloc_read_valid;
  logic [11:0] alloc_read_index;
  logic        release_write_valid;
  logic [11:0] release_write_index;
  logic [11:0] release_write_link;

  logic        enqueue_first_valid;
  logic [6:0]  enqueue_first_queue;
  logic [11:0] enqueue_first_index;
  logic [38:0] enqueue_first_codeword;
  logic [11:0] enqueue_tail;
  logic        enqueue_empty;
  logic        clear_empty;
  logic        enqueue_second_valid;
  logic [6:0]  enqueue_second_queue;
  logic [11:0] enqueue_second_index;
  logic        enqueue_second_was_empty;
  logic [11:0] enqueue_second_tail;
  logic        enqueue_third_valid;
  logic [6:0]  enqueue_third_queue;
  logic [11:0] enqueue_third_index;

  logic        grant_taken;
  logic        dequeue_first_valid;
  logic [6:0]  dequeue_first_queue;
  logic [11:0] dequeue_head;
  logic [11:0] dequeue_tail;
  logic        set_empty;
  logic        dequeue_second_head_write;
  logic [6:0]  dequeue_second_queue;
  logic [11:0] dequeue_second_next;
  logic        follow_error;
  logic        dequeue_third_valid;
  logic [6:0]  dequeue_third_queue;
  logic        dequeue_third_last;
  logic [11:0] dequeue_third_next;
  logic [31:0] dequeue_third_descriptor;
  logic        dequeue_third_corrected;
  logic        dequeue_third_uncorrectable;

  logic        head_read_enable;
  logic [6:0]  head_read_queue;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] head_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_write_enable;
  logic [6:0]  head_write_queue;
  logic [11:0] head_write_index;
  logic        tail_read_request;
  logic        tail_read_enable;
  logic [6:0]  tail_read_queue;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] tail_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        link_read_valid;
  logic [11:0] link_read_index;
  logic [11:0] link_read_link;
  logic        link_read_check_error;
  logic        link_write_valid;
  logic [11:0] link_write_index;
  logic [11:0] link_write_link;
  logic        link_error_now;

  logic [1:0]  descriptor_enable;
  logic        descriptor_write;
  logic [10:0] descriptor_address;
  logic [38:0] descriptor_read_data [2];

  // ---------------------------------------------------------------------------
  // Frame and hold
  // ---------------------------------------------------------------------------
  // Even cycles carry the admission decision and the dequeue commit, odd cycles
  // the grant and the enqueue commit. grant_slot marks the odd cycles, in which
  // the scheduler's registered grant may be valid.

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_odd <= 1'b0;
      grant_slot <= 1'b0;
    end else begin
      frame_odd <= !frame_odd;
      grant_slot <= !frame_odd;
    end
  end

  assign frame_even = !frame_odd;
  assign hold = init_active || bist_mode || link_error;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_hold <= 1'b1;
    end else begin
      engine_hold <= hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Free-list build after reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_active <= 1'b1;
      init_word <= 7'd0;
      free_list_built <= 1'b0;
    end else if (init_active) begin
      init_word <= init_word + 7'd1;
      if (init_word == 7'd127) begin
        init_active <= 1'b0;
        free_list_built <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Enqueue port and skid buffer
  // ---------------------------------------------------------------------------
  // The port register takes every handshake. A request that reaches it in an
  // even cycle is decided there, one that reaches it in an odd cycle waits in
  // the skid buffer for the next even cycle. Ready is registered and falls for
  // the cycle after a handshake in an even cycle, whose request then waits, so
  // that every request is decided at h+1 or h+2.

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= enq_valid && enq_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= enq_data[38:0];
  end

  assign candidate_valid = skid_valid || port_valid;
  assign candidate = skid_valid ? skid_data : port_data;
  assign decide = frame_even && candidate_valid && !hold;
  assign take_skid = decide && skid_valid;
  assign append_port = port_valid && !(decide && !skid_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      skid_valid <= append_port || (skid_valid && !take_skid);
      enq_ready <= !hold && !(enq_valid && enq_ready && frame_even);
    end
  end

  always_ff @(posedge clk) begin
    if (append_port) begin
      skid_data <= port_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Admission and enqueue pipeline
  // ---------------------------------------------------------------------------

  assign lookup_queue = candidate[38:32];
  assign admit_valid = accept;
  assign admit_queue = candidate[38:32];

  assign flip_armed = (inject_flip_a || inject_flip_b) && !flip_taken;

  voq_enqueue #(
    .MEMBERS (MEMBERS)
  ) u_enqueue (
    .clk                  (clk),
    .core_reset           (core_reset),
    .decide               (decide),
    .candidate_queue      (candidate[38:32]),
    .candidate_descriptor (candidate[31:0]),
    .lookup_pending       (lookup_pending),
    .limit_flat           (limit_flat),
    .member_enable        (member_enable),
    .free_count           (free_count),
    .allocate_index       (allocate_index),
    .accept               (accept),
    .refuse_reason        (refuse_reason),
    .flip_a               (inject_flip_a && flip_armed),
    .flip_b               (inject_flip_b && flip_armed),
    .flip_bit_a           (inject_bit_a),
    .flip_bit_b           (inject_bit_b),
    .first_valid          (enqueue_first_valid),
    .first_queue          (enqueue_first_queue),
    .first_index          (enqueue_first_index),
    .first_codeword       (enqueue_first_codeword),
    .enqueue_tail         (enqueue_tail),
    .enqueue_empty        (enqueue_empty),
    .clear_empty          (clear_empty),
    .second_valid         (enqueue_second_valid),
    .second_queue         (enqueue_second_queue),
    .second_index         (enqueue_second_index),
    .second_was_empty     (enqueue_second_was_empty),
    .second_tail          (enqueue_second_tail),
    .third_valid          (enqueue_third_valid),
    .third_queue          (enqueue_third_queue),
    .third_index          (enqueue_third_index)
  );

  // Refusal report and events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_refuse_valid <= 1'b0;
      enq_accept <= 1'b0;
      refuse_limit <= 1'b0;
      refuse_empty <= 1'b0;
      refuse_queue <= 1'b0;
    end else begin
      enq_refuse_valid <= decide && !accept;
      enq_accept <= accept;
      refuse_limit <= decide && (refuse_reason == 2'd1);
      refuse_empty <= decide && (refuse_reason == 2'd2);
      refuse_queue <= decide && (refuse_reason == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    enq_refuse_data <= candidate;
    enq_refuse_reason <= refuse_reason;
  end

  // Error injection, each request used once
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flip_taken <= 1'b0;
      link_taken <= 1'b0;
      inject_flip_used <= 1'b0;
      inject_link_used <= 1'b0;
    end else begin
      inject_flip_used <= accept && flip_armed;
      inject_link_used <= link_write_now && link_armed;
      if (accept && flip_armed) begin
        flip_taken <= 1'b1;
      end else if (!inject_flip_a && !inject_flip_b) begin
        flip_taken <= 1'b0;
      end
      if (link_write_now && link_armed) begin
        link_taken <= 1'b1;
      end else if (!inject_link) begin
        link_taken <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free list and free count
  // ---------------------------------------------------------------------------

  voq_free_list u_free_list (
    .clk                 (clk),
    .core_reset          (core_reset),
    .init_active         (init_active),
    .free_cycle          (frame_even),
    .pop                 (accept),
    .allocate_index      (allocate_index),
    .release_valid       (dequeue_first_valid),
    .release_index       (dequeue_head),
    .pushed              (pushed),
    .alloc_link          (link_read_link),
    .alloc_link_used     (alloc_link_used),
    .alloc_read_valid    (alloc_read_valid),
    .alloc_read_index    (alloc_read_index),
    .release_write_valid (release_write_valid),
    .release_write_index (release_write_index),
    .release_write_link  (release_write_link)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_count <= 13'd0;
    end else if (init_active) begin
      if (init_word == 7'd127) begin
        free_count <= 13'd4096;
      end
    end else begin
      free_count <= free_count - {12'd0, accept} + {12'd0, pushed};
    end
  end

  // ---------------------------------------------------------------------------
  // Dequeue pipeline
  // ---------------------------------------------------------------------------

  assign grant_taken = grant_valid && frame_odd && !hold;

  voq_dequeue u_dequeue (
    .clk                 (clk),
    .core_reset          (core_reset),
    .grant               (grant_taken),
    .grant_queue         (grant_queue),
    .first_valid         (dequeue_first_valid),
    .first_queue         (dequeue_first_queue),
    .dequeue_head        (dequeue_head),
    .dequeue_tail        (dequeue_tail),
    .set_empty           (set_empty),
    .follow_link         (link_read_link),
    .follow_check_error  (link_read_check_error),
    .descriptor_word_0   (descriptor_read_data[0]),
    .descriptor_word_1   (descriptor_read_data[1]),
    .second_head_write   (dequeue_second_head_write),
    .second_queue        (dequeue_second_queue),
    .second_next         (dequeue_second_next),
    .follow_error        (follow_error),
    .third_valid         (dequeue_third_valid),
    .third_queue         (dequeue_third_queue),
    .third_last          (dequeue_third_last),
    .third_next          (dequeue_third_next),
    .third_descriptor    (dequeue_third_descriptor),
    .third_corrected     (dequeue_third_corrected),
    .third_uncorrectable (dequeue_third_uncorrectable)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      deq_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      deq_valid <= dequeue_third_valid && !link_error;
      ecc_corrected <= dequeue_third_valid && !link_error && dequeue_third_corrected;
      ecc_uncorrectable <= dequeue_third_valid && !link_error && dequeue_third_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    deq_data <= {7'd0, dequeue_third_uncorrectable, dequeue_third_corrected, dequeue_third_queue, dequeue_third_descriptor};
  end

  assign deq_out = deq_valid;
  assign charge_valid = deq_valid;
  assign charge_queue = deq_data[38:32];
  assign charge_length = deq_data[31:18];

  // ---------------------------------------------------------------------------
  // Hazard stage and queue state macros
  // ---------------------------------------------------------------------------

  assign head_read_queue = grant_queue;
  assign tail_read_request = frame_even ? decide : grant_taken;
  assign tail_read_queue = frame_even ? candidate[38:32] : grant_queue;

  voq_hazard u_hazard (
    .clk                       (clk),
    .core_reset                (core_reset),
    .head_read_request         (grant_taken),
    .head_read_queue           (head_read_queue),
    .head_read_enable          (head_read_enable),
    .tail_read_request         (tail_read_request),
    .tail_read_queue           (tail_read_queue),
    .tail_read_enable          (tail_read_enable),
    .head_read_data            (head_read_data[11:0]),
    .tail_read_data            (tail_read_data[11:0]),
    .dequeue_queue             (dequeue_first_queue),
    .dequeue_head              (dequeue_head),
    .dequeue_tail              (dequeue_tail),
    .set_empty                 (set_empty),
    .enqueue_queue             (enqueue_first_queue),
    .enqueue_tail              (enqueue_tail),
    .enqueue_empty             (enqueue_empty),
    .clear_empty               (clear_empty),
    .enqueue_second_valid      (enqueue_second_valid),
    .enqueue_second_queue      (enqueue_second_queue),
    .enqueue_second_index      (enqueue_second_index),
    .enqueue_third_valid       (enqueue_third_valid),
    .enqueue_third_queue       (enqueue_third_queue),
    .enqueue_third_index       (enqueue_third_index),
    .dequeue_second_head_write (dequeue_second_head_write),
    .dequeue_second_queue      (dequeue_second_queue),
    .dequeue_third_valid       (dequeue_third_valid),
    .dequeue_third_queue       (dequeue_third_queue),
    .dequeue_third_last        (dequeue_third_last),
    .dequeue_third_next        (dequeue_third_next)
  );

  // Head writes: enqueue onto an empty list in even cycles, dequeue in odd
  assign head_write_enable = enqueue_second_valid ? enqueue_second_was_empty : dequeue_second_head_write;
  assign head_write_queue = enqueue_second_valid ? enqueue_second_queue : dequeue_second_queue;
  assign head_write_index = enqueue_second_valid ? enqueue_second_index : dequeue_second_next;

  voq_regfile_128x64 u_head_state (
    .clk           (clk),
    .core_reset    (core_reset),
    .read_enable   (head_read_enable),
    .read_address  (head_read_queue),
    .read_data     (head_read_data),
    .write_enable  (head_write_enable),
    .write_address (head_write_queue),
    .write_data    ({52'd0, head_write_index}),
    .write_mask    ({64{1'b1}}),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done[8]),
    .bist_fail     (bist_fail[8])
  );

  voq_regfile_128x64 u_tail_state (
    .clk           (clk),
    .core_reset    (core_reset),
    .read_enable   (tail_read_enable),
    .read_address  (tail_read_queue),
    .read_data     (tail_read_data),
    .write_enable  (enqueue_second_valid),
    .write_address (enqueue_second_queue),
    .write_data    ({52'd0, enqueue_second_index}),
    .write_mask    ({64{1'b1}}),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done[9]),
    .bist_fail     (bist_fail[9])
  );

  // ---------------------------------------------------------------------------
  // Link memory
  // ---------------------------------------------------------------------------
  // Even cycles: the dequeue's link follow and the enqueue's tail link write.
  // Odd cycles: the allocation read and the release write.

  assign link_read_valid = dequeue_first_valid || alloc_read_valid;
  assign link_read_index = dequeue_first_valid ? dequeue_head : alloc_read_index;
  assign link_write_now = (enqueue_second_valid && !enqueue_second_was_empty) || release_write_valid;
  assign link_write_valid = link_write_now;
  assign link_write_index = release_write_valid ? release_write_index : enqueue_second_tail;
  assign link_write_link = release_write_valid ? release_write_link : enqueue_second_index;
  assign link_armed = inject_link && !link_taken;

  voq_link_memory u_link_memory (
    .clk              (clk),
    .core_reset       (core_reset),
    .init_write       (init_active),
    .init_word        (init_word),
    .read_valid       (link_read_valid),
    .read_index       (link_read_index),
    .read_link        (link_read_link),
    .read_check_error (link_read_check_error),
    .write_valid      (link_write_valid),
    .write_index      (link_write_index),
    .write_link       (link_write_link),
    .write_corrupt    (link_armed),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (bist_done[7:0]),
    .bist_fail        (bist_fail[7:0])
  );

  // Link error, fail-stop until a core reset
  assign link_error_now = (alloc_link_used && link_read_check_error) || follow_error;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_error <= 1'b0;
    end else if (link_error_now) begin
      link_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor memories
  // ---------------------------------------------------------------------------
  // The dequeue reads in even cycles and the enqueue writes in odd cycles.

  assign descriptor_write = enqueue_first_valid;
  assign descriptor_address = enqueue_first_valid ? enqueue_first_index[10:0] : dequeue_head[10:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_descriptor
    assign descriptor_enable[bank] = enqueue_first_valid ? (enqueue_first_index[11] == 1'(bank)) : (dequeue_first_valid && (dequeue_head[11] == 1'(bank)));

    voq_ram_2048x39 u_descriptor (
      .clk          (clk),
      .core_reset   (core_reset),
      .enable       (descriptor_enable[bank]),
      .write_enable (descriptor_write),
      .address      (descriptor_address),
      .write_data   (enqueue_first_codeword),
      .read_data    (descriptor_read_data[bank]),
      .bist_mode    (bist_mode),
      .bist_start   (bist_start),
      .bist_done    (bist_done[10 + bank]),
      .bist_fail    (bist_fail[10 + bank])
    );
  end

endmodule
