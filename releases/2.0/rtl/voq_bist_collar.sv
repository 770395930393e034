// ============================================================================
// voq_bist_collar.sv: March C- engine for one memory macro
// ============================================================================

module voq_bist_collar #(
  parameter int DEPTH         = 128,
  parameter int ADDRESS_WIDTH = 7,
  parameter int WIDTH         = 64
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     bist_start,
  output logic                     test_read,
  output logic                     test_write,
  output logic [ADDRESS_WIDTH-1:0] test_address,
  output logic [WIDTH-1:0]         test_write_data,
  input  logic [WIDTH-1:0]         read_data,
  output logic                     bist_done,
  output logic                     bist_fail
);

  localparam logic [ADDRESS_WIDTH-1:0] TOP_ADDRESS = ADDRESS_WIDTH'(DEPTH - 1);

  logic                     running;
  logic [2:0]               element;
  logic                     write_step;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     descending;
  logic                     element_end;
  logic                     read_op;
  logic                     write_op;
  logic                     write_one;
  logic                     expect_one;
  logic                     compare_valid;
  logic                     compare_one;
  logic                     final_compare;
  logic [2:0]               next_element;

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0.
  // Each read and write of an element goes in its own cycle, so a port never
  // reads and writes one word in the same cycle.

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (address == '0) : (address == TOP_ADDRESS);
  assign read_op = running && (element != 3'd0) && !write_step;
  assign write_op = running && ((element == 3'd0) || write_step);
  assign write_one = (element == 3'd1) || (element == 3'd3);
  assign expect_one = (element == 3'd2) || (element == 3'd4);
  assign next_element = element + 3'd1;

  assign test_read = read_op;
  assign test_write = write_op;
  assign test_address = address;
  assign test_write_data = {WIDTH{write_one}};

  // Sequencer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      running <= 1'b0;
      element <= 3'd0;
      write_step <= 1'b0;
      address <= '0;
    end else if (bist_start) begin
      running <= 1'b1;
      element <= 3'd0;
      write_step <= 1'b0;
      address <= '0;
    end else if (running) begin
      if ((element != 3'd0) && (element != 3'd5) && !write_step) begin
        write_step <= 1'b1;
      end else begin
        write_step <= 1'b0;
        if (element_end) begin
          element <= next_element;
          address <= ((next_element == 3'd3) || (next_element == 3'd4)) ? TOP_ADDRESS : '0;
          if (element == 3'd5) begin
            running <= 1'b0;
          end
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // Compare, one cycle after each read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
      final_compare <= 1'b0;
    end else begin
      compare_valid <= read_op && !bist_start;
      final_compare <= read_op && !bist_start && (element == 3'd5) && element_end;
    end
  end

  always_ff @(posedge clk) begin
    compare_one <= expect_one;
  end

  // Results, held until the next start or a core reset. The controller
  // keeps its own copy from the rising done, so clearing here loses nothing.
  always_ff @(posedge clk) begin
    if (core_reset || bist_start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (compare_valid && (read_data != {WIDTH{compare_one}})) begin
        bist_fail <= 1'b1;
      end
      if (final_compare) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
