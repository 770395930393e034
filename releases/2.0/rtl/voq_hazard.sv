// ============================================================================
// voq_hazard.sv: list-empty flags and queue state forwarding
// ============================================================================

module voq_hazard (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        head_read_request,
  input  logic [6:0]  head_read_queue,
  output logic        head_read_enable,
  input  logic        tail_read_request,
  input  logic [6:0]  tail_read_queue,
  output logic        tail_read_enable,

  input  logic [11:0] head_read_data,
  input  logic [11:0] tail_read_data,

  input  logic [6:0]  dequeue_queue,
  output logic [11:0] dequeue_head,
  output logic [11:0] dequeue_tail,
  input  logic        set_empty,

  input  logic [6:0]  enqueue_queue,
  output logic [11:0] enqueue_tail,
  output logic        enqueue_empty,
  input  logic        clear_empty,

  input  logic        enqueue_second_valid,
  input  logic [6:0]  enqueue_second_queue,
  input  logic [11:0] enqueue_second_index,
  input  logic        enqueue_third_valid,
  input  logic [6:0]  enqueue_third_queue,
  input  logic [11:0] enqueue_third_index,

  input  logic        dequeue_second_head_write,
  input  logic [6:0]  dequeue_second_queue,
  input  logic        dequeue_third_valid,
  input  logic [6:0]  dequeue_third_queue,
  input  logic        dequeue_third_last,
  input  logic [11:0] dequeue_third_next
);

  logic [127:0] list_empty;
  logic         head_from_dequeue;
  logic         tail_from_enqueue;
  logic         enqueue_tail_forward;

  // ---------------------------------------------------------------------------
  // Read suppression
  // ---------------------------------------------------------------------------
  // A state read that meets a write of the same queue in one cycle is dropped,
  // because the forwarding below already supplies that queue's newest value.

  assign head_read_enable = head_read_request && !(dequeue_second_head_write && (dequeue_second_queue == head_read_queue));
  assign tail_read_enable = tail_read_request && !(enqueue_second_valid && (enqueue_second_queue == tail_read_queue));

  // ---------------------------------------------------------------------------
  // Dequeue commit
  // ---------------------------------------------------------------------------
  // The enqueue one cycle older writes its macros in this cycle, and the
  // dequeue two cycles older wrote the head in the cycle of this state read.
  // An enqueue onto an empty list never needs its head forwarded here,
  // because a grant one cycle after its decision was taken on a pending
  // count without it, so an older descriptor keeps the list non-empty.

  assign head_from_dequeue = dequeue_third_valid && !dequeue_third_last && (dequeue_third_queue == dequeue_queue);
  assign tail_from_enqueue = enqueue_second_valid && (enqueue_second_queue == dequeue_queue);

  always_comb begin
    if (head_from_dequeue) begin
      dequeue_head = dequeue_third_next;
    end else begin
      dequeue_head = head_read_data;
    end
  end

  assign dequeue_tail = tail_from_enqueue ? enqueue_second_index : tail_read_data;

  // ---------------------------------------------------------------------------
  // Enqueue commit
  // ---------------------------------------------------------------------------
  // The enqueue two cycles older wrote the tail in the cycle of this state read.

  assign enqueue_tail_forward = enqueue_third_valid && (enqueue_third_queue == enqueue_queue);
  assign enqueue_tail = enqueue_tail_forward ? enqueue_third_index : tail_read_data;
  assign enqueue_empty = list_empty[enqueue_queue];

  // List-empty flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      list_empty <= {128{1'b1}};
    end else begin
      if (set_empty) begin
        list_empty[dequeue_queue] <= 1'b1;
      end
      if (clear_empty) begin
        list_empty[enqueue_queue] <= 1'b0;
      end
    end
  end

endmodule
