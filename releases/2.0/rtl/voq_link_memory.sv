// ============================================================================
// voq_link_memory.sv: eight link banks with write buffers
// ============================================================================

module voq_link_memory (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        init_write,
  input  logic [6:0]  init_word,

  input  logic        read_valid,
  input  logic [11:0] read_index,
  output logic [11:0] read_link,
  output logic        read_check_error,

  input  logic        write_valid,
  input  logic [11:0] write_index,
  input  logic [11:0] write_link,
  input  logic        write_corrupt,

  input  logic        bist_mode,
  input  logic        bist_start,
  output logic [7:0]  bist_done,
  output logic [7:0]  bist_fail
);

  logic [3:0]  write_check;
  logic [15:0] write_lane;
  logic [3:0]  write_lanes;
  logic [63:0] write_lane_mask;

  logic [7:0]       buffer_valid;
  logic [6:0]       buffer_word [8];
  logic [3:0]       buffer_mask [8];
  logic [63:0]      buffer_data [8];
  logic [7:0]       next_valid;
  logic [6:0]       next_word [8];
  logic [3:0]       next_mask [8];
  logic [63:0]      next_data [8];

  logic [7:0]       macro_write_enable;
  logic [6:0]       macro_write_address [8];
  logic [63:0]      macro_write_data [8];
  logic [63:0]      macro_write_mask [8];
  logic [63:0]      macro_read_data [8];
  logic [7:0]       bank_read;

  logic [7:0]       merge_hit;
  logic [15:0]      merge_lane [8];
  logic             merge_hit_q;
  logic [15:0]      merge_link_q;
  logic [2:0]       read_bank_q;
  logic [1:0]       read_lane_q;

  logic [15:0]      bank_lane [8];
  logic [15:0]      selected_lane;
  logic [15:0]      result_lane;
  logic [3:0]       result_check;

  // ---------------------------------------------------------------------------
  // Write lane
  // ---------------------------------------------------------------------------

  voq_link_check u_write_check (
    .link  (write_link),
    .check (write_check)
  );

  assign write_lane = {write_check[3:1], write_check[0] ^ write_corrupt, write_link};
  assign write_lanes = 4'b0001 << write_index[1:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_lane_mask[16 * lane +: 16] = {16{write_lanes[lane]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // A functional write that meets a read of the same word in the same cycle is
  // held in the bank's buffer, because the macro's read-during-write result is
  // not defined. The buffer drains in a later cycle without such a read, and
  // its lanes replace the macro's data in every read of that word until then.
  // A buffered write is visible to a read in the cycle it is made.

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank

    logic        write_here;
    logic        read_here;
    logic        collide;
    logic        buffer_hits_write;
    logic        buffer_hits_read;
    logic [3:0]  merged_mask;
    logic [63:0] merged_data;
    logic [63:0] buffer_lane_mask;
    logic [63:0] merged_lane_mask;

    assign write_here = write_valid && (write_index[11:9] == 3'(bank));
    assign read_here = read_valid && (read_index[11:9] == 3'(bank));
    assign collide = write_here && read_here && (write_index[8:2] == read_index[8:2]);
    assign buffer_hits_write = buffer_valid[bank] && (buffer_word[bank] == write_index[8:2]);
    assign buffer_hits_read = buffer_valid[bank] && (buffer_word[bank] == read_index[8:2]);
    assign merged_mask = (buffer_hits_write ? buffer_mask[bank] : 4'b0000) | write_lanes;

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        buffer_lane_mask[16 * lane +: 16] = {16{buffer_mask[bank][lane]}};
        merged_lane_mask[16 * lane +: 16] = {16{merged_mask[lane]}};
        merged_data[16 * lane +: 16] = write_lanes[lane] ? write_lane : buffer_data[bank][16 * lane +: 16];
      end
    end

    // Write and buffer decision
    always_comb begin
      next_valid[bank] = buffer_valid[bank];
      next_word[bank] = buffer_word[bank];
      next_mask[bank] = buffer_mask[bank];
      next_data[bank] = buffer_data[bank];
      macro_write_enable[bank] = 1'b0;
      macro_write_address[bank] = buffer_word[bank];
      macro_write_data[bank] = buffer_data[bank];
      macro_write_mask[bank] = buffer_lane_mask;
      if (init_write) begin
        next_valid[bank] = 1'b0;
        macro_write_enable[bank] = 1'b1;
        macro_write_address[bank] = init_word;
        macro_write_mask[bank] = {64{1'b1}};
        for (int lane = 0; lane < 4; lane++) begin
          macro_write_data[bank][16 * lane +: 16] = init_lane(3'(bank), init_word, 2'(lane));
        end
      end else if (collide) begin
        next_valid[bank] = 1'b1;
        next_word[bank] = write_index[8:2];
        if (buffer_valid[bank] && !buffer_hits_write) begin
          macro_write_enable[bank] = 1'b1;
          next_mask[bank] = write_lanes;
          next_data[bank] = {4{write_lane}};
        end else begin
          next_mask[bank] = merged_mask;
          next_data[bank] = merged_data;
        end
      end else if (write_here) begin
        macro_write_enable[bank] = 1'b1;
        macro_write_address[bank] = write_index[8:2];
        if (buffer_hits_write) begin
          next_valid[bank] = 1'b0;
          macro_write_data[bank] = merged_data;
          macro_write_mask[bank] = merged_lane_mask;
        end else begin
          macro_write_data[bank] = {4{write_lane}};
          macro_write_mask[bank] = write_lane_mask;
        end
      end else if (buffer_valid[bank] && !(read_here && buffer_hits_read)) begin
        next_valid[bank] = 1'b0;
        macro_write_enable[bank] = 1'b1;
      end
    end

    // Buffered lanes seen by this cycle's read
    assign merge_hit[bank] = read_here && next_valid[bank] && (next_word[bank] == read_index[8:2]) && next_mask[bank][read_index[1:0]];
    assign merge_lane[bank] = next_data[bank][16 * read_index[1:0] +: 16];
    assign bank_read[bank] = read_here;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        buffer_valid[bank] <= 1'b0;
      end else begin
        buffer_valid[bank] <= next_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      buffer_word[bank] <= next_word[bank];
      buffer_mask[bank] <= next_mask[bank];
      buffer_data[bank] <= next_data[bank];
    end

    voq_regfile_128x64 u_bank (
      .clk           (clk),
      .core_reset    (core_reset),
      .read_enable   (bank_read[bank]),
      .read_address  (read_index[8:2]),
      .read_data     (macro_read_data[bank]),
      .write_enable  (macro_write_enable[bank]),
      .write_address (macro_write_address[bank]),
      .write_data    (macro_write_data[bank]),
      .write_mask    (macro_write_mask[bank]),
      .bist_mode     (bist_mode),
      .bist_start    (bist_start),
      .bist_done     (bist_done[bank]),
      .bist_fail     (bist_fail[bank])
    );

    assign bank_lane[bank] = macro_read_data[bank][16 * read_lane_q +: 16];

  end

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_bank_q <= read_index[11:9];
    read_lane_q <= read_index[1:0];
    merge_hit_q <= |merge_hit;
    merge_link_q <= merge_lane[read_index[11:9]];
  end

  assign selected_lane = bank_lane[read_bank_q];
  assign result_lane = merge_hit_q ? merge_link_q : selected_lane;
  assign read_link = result_lane[11:0];

  voq_link_check u_read_check (
    .link  (result_lane[11:0]),
    .check (result_check)
  );

  assign read_check_error = (result_check != result_lane[15:12]);

  // Free-list order after reset: descriptor i links to i + 1
  function automatic logic [15:0] init_lane(input logic [2:0] bank, input logic [6:0] word, input logic [1:0] lane);
    logic [11:0] link;
    logic [3:0]  check;
    link = {bank, word, lane} + 12'd1;
    for (int k = 0; k < 4; k++) begin
      check[k] = link[k] ^ link[k + 4] ^ link[k + 8];
    end
    return {check, link};
  endfunction

endmodule
