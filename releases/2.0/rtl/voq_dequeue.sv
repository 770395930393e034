// ============================================================================
// voq_dequeue.sv: head lookup, link follow and descriptor read
// ============================================================================

module voq_dequeue (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        grant,
  input  logic [6:0]  grant_queue,

  output logic        first_valid,
  output logic [6:0]  first_queue,
  input  logic [11:0] dequeue_head,
  input  logic [11:0] dequeue_tail,
  output logic        set_empty,

  input  logic [11:0] follow_link,
  input  logic        follow_check_error,
  input  logic [38:0] descriptor_word_0,
  input  logic [38:0] descriptor_word_1,
  output logic        second_head_write,
  output logic [6:0]  second_queue,
  output logic [11:0] second_next,
  output logic        follow_error,

  output logic        third_valid,
  output logic [6:0]  third_queue,
  output logic        third_last,
  output logic [11:0] third_next,
  output logic [31:0] third_descriptor,
  output logic        third_corrected,
  output logic        third_uncorrectable
);

  logic        first_last;
  logic        second_valid;
  logic        second_last;
  logic        second_bank;
  logic [38:0] third_codeword;

  // ---------------------------------------------------------------------------
  // First stage: commit, link follow and descriptor read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    first_queue <= grant_queue;
  end

  assign first_last = (dequeue_head == dequeue_tail);
  assign set_empty = first_valid && first_last;

  // ---------------------------------------------------------------------------
  // Second stage: next head
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_queue <= first_queue;
    second_last <= first_last;
    second_bank <= dequeue_head[11];
  end

  assign second_next = follow_link;
  assign second_head_write = second_valid && !second_last;
  assign follow_error = second_valid && !second_last && follow_check_error;

  // ---------------------------------------------------------------------------
  // Third stage: correction
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    third_queue <= second_queue;
    third_last <= second_last;
    third_next <= second_next;
    third_codeword <= second_bank ? descriptor_word_1 : descriptor_word_0;
  end

  voq_secded_decode u_decode (
    .codeword      (third_codeword),
    .data          (third_descriptor),
    .corrected     (third_corrected),
    .uncorrectable (third_uncorrectable)
  );

endmodule
