// ============================================================================
// link_buffer_tb.sv: link memory writes that meet reads of their word
// ============================================================================

module link_buffer_tb;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        init_write = 1'b0;
  logic [6:0]  init_word = '0;
  logic        read_valid = 1'b0;
  logic [11:0] read_index = '0;
  logic [11:0] read_link;
  logic        read_check_error;
  logic        write_valid = 1'b0;
  logic [11:0] write_index = '0;
  logic [11:0] write_link = '0;
  logic [7:0]  bist_done;
  logic [7:0]  bist_fail;

  logic [11:0] expected_links [4096];
  logic        check_due = 1'b0;
  logic [11:0] check_index;
  logic [11:0] check_link;
  int          errors = 0;
  int          reads = 0;
  int          meetings = 0;
  int          meetings_in_a_row = 0;
  logic        met_before = 1'b0;

  always #0.5 clk = ~clk;

  voq_link_memory u_link_memory (
    .clk              (clk),
    .core_reset       (core_reset),
    .init_write       (init_write),
    .init_word        (init_word),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_link        (read_link),
    .read_check_error (read_check_error),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .write_link       (write_link),
    .write_corrupt    (1'b0),
    .bist_mode        (1'b0),
    .bist_start       (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // Read result, one cycle after the read
  task automatic check_read();
    if (!check_due) begin
      return;
    end
    reads++;
    if (read_link !== check_link || read_check_error !== 1'b0) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR: read of link %0d at %0t gave %h (check error %b), expected %h",
                 check_index, $time, read_link, read_check_error, check_link);
      end
    end
  endtask

  initial begin
    // Reset, then the free-list order that the build writes: i links to i + 1
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    for (int word = 0; word < 128; word++) begin
      init_write = 1'b1;
      init_word = 7'(word);
      @(negedge clk);
    end
    init_write = 1'b0;
    for (int index = 0; index < 4096; index++) begin
      expected_links[index] = 12'(index + 1);
    end

    // Writes and reads crowded onto two words of each bank, so that a write
    // often meets a read of its word, and often in consecutive cycles
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic [2:0] bank;
      logic [6:0] word;
      logic       met;

      check_read();

      bank = 3'($urandom_range(7));
      word = 7'(10 + $urandom_range(1));
      write_valid = ($urandom_range(7) != 0);
      write_index = {bank, word, 2'($urandom_range(3))};
      write_link = 12'($urandom);
      read_valid = ($urandom_range(7) != 0);
      if ($urandom_range(3) != 0) begin
        read_index = {bank, word, 2'($urandom_range(3))};
      end else begin
        read_index = {3'($urandom_range(7)), 7'(10 + $urandom_range(1)), 2'($urandom_range(3))};
      end

      met = write_valid && read_valid && (write_index[11:2] == read_index[11:2]);
      meetings += met;
      meetings_in_a_row += (met && met_before);
      met_before = met;

      // A write is seen by a read of the same cycle
      if (write_valid) begin
        expected_links[write_index] = write_link;
      end
      check_due = read_valid;
      check_index = read_index;
      check_link = expected_links[read_index];
      @(negedge clk);
    end
    check_read();
    write_valid = 1'b0;
    read_valid = 1'b0;

    $display("%0d reads checked, %0d writes met a read of their word, %0d of them in consecutive cycles",
             reads, meetings, meetings_in_a_row);
    if (errors == 0) begin
      $display("PASS link_buffer_tb");
    end else begin
      $display("FAIL link_buffer_tb: %0d reads differ", errors);
    end
    $finish;
  end

endmodule
