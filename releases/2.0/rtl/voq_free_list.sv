// ============================================================================
// voq_free_list.sv: free descriptor stack through the link memory
// ============================================================================

module voq_free_list (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        init_active,
  input  logic        free_cycle,

  input  logic        pop,
  output logic [11:0] allocate_index,

  input  logic        release_valid,
  input  logic [11:0] release_index,
  output logic        pushed,

  input  logic [11:0] alloc_link,
  output logic        alloc_link_used,
  output logic        alloc_read_valid,
  output logic [11:0] alloc_read_index,

  output logic        release_write_valid,
  output logic [11:0] release_write_index,
  output logic [11:0] release_write_link
);

  logic        pop_pending;
  logic [11:0] head;
  logic [11:0] current_head;
  logic        push_valid;
  logic [11:0] push_index;

  // Release from the dequeue, taken at the next free-list cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      push_valid <= 1'b0;
    end else if (free_cycle) begin
      push_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (free_cycle) begin
      push_index <= release_index;
    end
  end

  // The head is the link read after the last pop, or the register
  assign current_head = pop_pending ? alloc_link : head;
  assign alloc_link_used = free_cycle && pop_pending;
  assign pushed = free_cycle && push_valid;

  // A pop that meets a push takes the released descriptor and leaves the stack alone
  assign allocate_index = push_valid ? push_index : current_head;

  always_ff @(posedge clk) begin
    if (core_reset || init_active) begin
      pop_pending <= 1'b0;
      alloc_read_valid <= 1'b0;
      release_write_valid <= 1'b0;
    end else if (free_cycle) begin
      pop_pending <= pop && !push_valid;
      alloc_read_valid <= pop && !push_valid;
      release_write_valid <= push_valid && !pop;
    end else begin
      alloc_read_valid <= 1'b0;
      release_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      head <= 12'd0;
    end else if (free_cycle) begin
      if (push_valid && !pop) begin
        head <= push_index;
      end else begin
        head <= current_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_cycle) begin
      alloc_read_index <= current_head;
      release_write_index <= push_index;
      release_write_link <= current_head;
    end
  end

endmodule
