// ============================================================================
// voq_enqueue.sv: admission, allocation and enqueue commit
// ============================================================================

module voq_enqueue #(
  parameter int MEMBERS = 16
) (
  input  logic              clk,
  input  logic              core_reset,

  input  logic              decide,
  input  logic [6:0]        candidate_queue,
  input  logic [31:0]       candidate_descriptor,
  input  logic [12:0]       lookup_pending,
  input  logic [128*13-1:0] limit_flat,
  input  logic [15:0]       member_enable,
  input  logic [12:0]       free_count,
  input  logic [11:0]       allocate_index,
  output logic              accept,
  output logic [1:0]        refuse_reason,

  input  logic              flip_a,
  input  logic              flip_b,
  input  logic [5:0]        flip_bit_a,
  input  logic [5:0]        flip_bit_b,

  output logic              first_valid,
  output logic [6:0]        first_queue,
  output logic [11:0]       first_index,
  output logic [38:0]       first_codeword,
  input  logic [11:0]       enqueue_tail,
  input  logic              enqueue_empty,
  output logic              clear_empty,

  output logic              second_valid,
  output logic [6:0]        second_queue,
  output logic [11:0]       second_index,
  output logic              second_was_empty,
  output logic [11:0]       second_tail,

  output logic              third_valid,
  output logic [6:0]        third_queue,
  output logic [11:0]       third_index
);

  localparam logic [1:0] REASON_LIMIT = 2'd1;
  localparam logic [1:0] REASON_EMPTY = 2'd2;
  localparam logic [1:0] REASON_QUEUE = 2'd3;

  logic [12:0] limit;
  logic        member_out_of_range;
  logic        member_disabled;
  logic        at_limit;
  logic        no_free;
  logic [38:0] codeword;
  logic [38:0] flip_mask;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  // The pending count and the free count are both decided here, before either
  // changes, and the free count already holds every allocation in flight.

  assign limit = limit_flat[13 * candidate_queue +: 13];
  assign member_out_of_range = ({1'b0, candidate_queue[6:3]} >= 5'(MEMBERS));
  assign member_disabled = !member_enable[candidate_queue[6:3]];
  assign at_limit = (lookup_pending >= limit);
  assign no_free = (free_count == 13'd0);

  always_comb begin
    if (member_out_of_range || member_disabled) begin
      refuse_reason = REASON_QUEUE;
    end else if (at_limit) begin
      refuse_reason = REASON_LIMIT;
    end else if (no_free) begin
      refuse_reason = REASON_EMPTY;
    end else begin
      refuse_reason = 2'd0;
    end
  end

  assign accept = decide && (refuse_reason == 2'd0);

  // A MEMBER_ENABLE write lands here long before its transfer completes, so
  // the ports can't show a decision that took the old value a cycle late.
  // Every decision must follow the enable of its own cycle.
  always_ff @(posedge clk) begin
    if (!core_reset && decide) begin
      assert ((refuse_reason == REASON_QUEUE) == (member_out_of_range || !member_enable[candidate_queue[6:3]]))
        else $error("member %0d decided against MEMBER_ENABLE %04h", candidate_queue[6:3], member_enable);
    end
  end

  // Descriptor encoding with injected errors
  voq_secded_encode u_encode (
    .data     (candidate_descriptor),
    .codeword (codeword)
  );

  always_comb begin
    flip_mask = '0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if ((flip_a && (flip_bit_a == 6'(bit_index))) ^ (flip_b && (flip_bit_b == 6'(bit_index)))) begin
        flip_mask[bit_index] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First stage: descriptor write and commit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    first_queue <= candidate_queue;
    first_index <= allocate_index;
    first_codeword <= codeword ^ flip_mask;
  end

  assign clear_empty = first_valid;

  // ---------------------------------------------------------------------------
  // Second stage: state and link writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_queue <= first_queue;
    second_index <= first_index;
    second_was_empty <= enqueue_empty;
    second_tail <= enqueue_tail;
    third_queue <= second_queue;
    third_index <= second_index;
  end

endmodule
