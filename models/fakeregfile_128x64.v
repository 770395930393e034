// ============================================================================
// fakeregfile_128x64.v: behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // ---------------------------------------------------------------------------
  // Injected faults
  // ---------------------------------------------------------------------------
  // Without the plusarg below the model has no fault. With it, every instance
  // whose hierarchical name (%m) contains <instance> takes the fault:
  //
  //   +mem_fault=<instance>:<kind>:<address>:<operand>[:<first>:<last>][,...]
  //
  //   sa0, sa1  bit <operand> of word <address> reads as 0 or as 1
  //   alias     a write to word <address> also lands in word <operand>,
  //             with the same mask
  //
  // A fault acts from rising edge <first> to rising edge <last> of rclk,
  // counted from 0 at the first edge, or always when both are left out.
  // Numbers are decimal, and a run may give up to eight faults.

  localparam FAULTS = 8;
  localparam SA0    = 1;
  localparam SA1    = 2;
  localparam ALIAS  = 3;

  reg [8*1024-1:0] fault_text;
  reg [8*256-1:0]  fault_instance;
  reg [8*8-1:0]    fault_kind_text;
  reg [8*256-1:0]  instance_name;
  reg [7:0]        character;
  integer          position;
  integer          fault_field;
  integer          fault_length;
  integer          fault_value [0:3];
  integer          fault_count;
  integer          fault_kind [0:FAULTS-1];
  integer          fault_address [0:FAULTS-1];
  integer          fault_operand [0:FAULTS-1];
  integer          fault_first [0:FAULTS-1];
  integer          fault_last [0:FAULTS-1];
  integer          cycle;
  integer          write_fault;

  function name_contains;
    input [8*256-1:0] name;
    input [8*256-1:0] part;
    input integer     length;
    integer           offset;
    integer           index;
    reg               same;
    begin
      name_contains = 1'b0;
      for (offset = 0; offset + length <= 256; offset = offset + 1) begin
        same = 1'b1;
        for (index = 0; index < length; index = index + 1)
          if (name[8*(offset+index) +: 8] != part[8*index +: 8])
            same = 1'b0;
        if (same)
          name_contains = 1'b1;
      end
    end
  endfunction

  task clear_fault_entry;
    integer index;
    begin
      fault_field = 0;
      fault_length = 0;
      fault_instance = 0;
      fault_kind_text = 0;
      for (index = 0; index < 4; index = index + 1)
        fault_value[index] = 0;
    end
  endtask

  task add_fault_entry;
    integer kind;
    integer last;
    begin
      kind = (fault_kind_text == "sa0")   ? SA0 :
             (fault_kind_text == "sa1")   ? SA1 :
             (fault_kind_text == "alias") ? ALIAS : 0;
      last = (fault_field == 3) ? 32'h7fffffff : fault_value[3];
      if (kind == 0 || (fault_field != 3 && fault_field != 5))
        $error("fakeregfile_128x64 %0s: +mem_fault entry %0s cannot be read", instance_name, fault_instance);
      else if (name_contains(instance_name, fault_instance, fault_length)) begin
        if (fault_value[0] > 127 || fault_value[1] > ((kind == ALIAS) ? 127 : 63))
          $error("fakeregfile_128x64 %0s: fault address %0d or operand %0d out of range",
                 instance_name, fault_value[0], fault_value[1]);
        else if (fault_count == FAULTS)
          $error("fakeregfile_128x64 %0s: more than %0d faults", instance_name, FAULTS);
        else begin
          fault_kind[fault_count] = kind;
          fault_address[fault_count] = fault_value[0];
          fault_operand[fault_count] = fault_value[1];
          fault_first[fault_count] = fault_value[2];
          fault_last[fault_count] = last;
          fault_count = fault_count + 1;
          $display("fakeregfile_128x64 %0s: fault %0s at word %0d, %0s %0d, cycles %0d to %0d",
                   instance_name, fault_kind_text, fault_value[0], (kind == ALIAS) ? "word" : "bit",
                   fault_value[1], fault_value[2], last);
        end
      end
    end
  endtask

  // Plusarg, read once
  initial begin
    fault_count = 0;
    cycle = 0;
    if ($value$plusargs("mem_fault=%s", fault_text)) begin
      $sformat(instance_name, "%m");
      clear_fault_entry;
      for (position = 1023; position >= 0; position = position - 1) begin
        character = fault_text[8*position +: 8];
        if (character == ",") begin
          add_fault_entry;
          clear_fault_entry;
        end else if (character == ":") begin
          fault_field = fault_field + 1;
        end else if (character != 8'd0) begin
          if (fault_field == 0) begin
            fault_instance = {fault_instance[8*255-1:0], character};
            fault_length = fault_length + 1;
          end else if (fault_field == 1) begin
            fault_kind_text = {fault_kind_text[8*7-1:0], character};
          end else if (fault_field <= 5 && character >= "0" && character <= "9") begin
            fault_value[fault_field-2] = 10 * fault_value[fault_field-2] + (character - "0");
          end else begin
            fault_field = 6;
          end
        end
      end
      add_fault_entry;
    end
  end

  always @(posedge rclk) begin
    cycle <= cycle + 1;
  end

  function fault_acts;
    input integer index;
    begin
      fault_acts = (cycle >= fault_first[index]) && (cycle <= fault_last[index]);
    end
  endfunction

  function [63:0] stored_word;
    input [6:0] address;
    integer     index;
    begin
      stored_word = memory[address];
      for (index = 0; index < fault_count; index = index + 1)
        if (fault_acts(index) && fault_kind[index] != ALIAS && fault_address[index] == address)
          stored_word[fault_operand[index]] = (fault_kind[index] == SA1);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // Read port
  // The macro's result for a read and a write of one word in the same cycle is
  // not documented, so the model returns X for the whole word and reports it.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= {64{1'bx}};
        $error("fakeregfile_128x64 %m: read and write of word %0d in one cycle", raddr_in);
      end else begin
        rdata_out <= stored_word(raddr_in);
      end
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      for (write_fault = 0; write_fault < fault_count; write_fault = write_fault + 1)
        if (fault_acts(write_fault) && fault_kind[write_fault] == ALIAS && fault_address[write_fault] == waddr_in)
          memory[fault_operand[write_fault]] <= (memory[fault_operand[write_fault]] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
