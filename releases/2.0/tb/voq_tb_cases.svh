// ----------------------------------------------------------------------------
// voq_tb_cases.svh    Replay of scenario files
// ----------------------------------------------------------------------------

  // The released cases in index.txt stay as they were signed off, so the
  // main line lists its own, the released ones among them, in main_index.txt
  localparam string CASE_FOLDER = "tests/cases/";
  localparam string CASE_INDEX  = "main_index.txt";

  logic [43:0] case_ahb_queue [$];
  bit          case_ahb_busy = 1'b0;

  // Register writes of a scenario go out one at a time, beside its timeline.
  initial forever begin
    @(posedge hclk);
    if (case_ahb_queue.size() != 0) begin
      automatic logic [43:0] item = case_ahb_queue.pop_front();
      case_ahb_busy = 1'b1;
      ahb_write(item[43:32], item[31:0]);
      case_ahb_busy = 1'b0;
    end
  end

  function automatic string strip_comment(string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] == "#")
        return i == 0 ? "" : line.substr(0, i - 1);
    return line;
  endfunction

  // Cycle 0 of a scenario is the first cycle after enq_ready rises following
  // a core reset. Grants wait for a txempty event, credits come only from
  // credit events, and every event of a cycle runs in file order.
  task automatic run_case(string path);
    int          file;
    string       line;
    string       kind;
    string       word;
    int          fields;
    longint      at;
    longint      number;
    logic [31:0] value;
    logic [31:0] value2;
    int          line_number = 0;
    bit          ended = 1'b0;
    longint      event_at   [$];
    string       event_kind [$];
    string       event_word [$];
    longint      event_num  [$];
    logic [31:0] event_val  [$];
    logic [31:0] event_val2 [$];
    longint      base;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("scenario %0s not found", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      line = strip_comment(line);
      kind = "";
      fields = $sscanf(line, "%d %s", at, kind);
      if (fields <= 0 || kind == "")
        continue;
      number = 0;
      value  = '0;
      value2 = '0;
      word   = "";
      case (kind)
        "enq":     fields = $sscanf(line, "%d %s %d %h", at, kind, number, value) == 4;
        "credit":  fields = 1;
        "txempty": fields = $sscanf(line, "%d %s %d", at, kind, number) == 3;
        "bp":      fields = $sscanf(line, "%d %s %h", at, kind, value) == 3;
        "ahbw":    fields = $sscanf(line, "%d %s %h %h", at, kind, value, value2) == 4;
        "reset":   fields = $sscanf(line, "%d %s %s", at, kind, word) == 3
                            && (word == "core" || word == "fabric" || word == "tap");
        "end":     fields = 1;
        default:   fields = 0;
      endcase
      if (!fields) begin
        fail($sformatf("%0s line %0d not understood: %0s", path, line_number, line));
        continue;
      end
      if (kind == "enq" && (number < 0 || number >= QUEUES)) begin
        fail($sformatf("%0s line %0d: queue %0d, beyond the %0d members of the design",
                       path, line_number, number, MEMBERS));
        continue;
      end
      event_at.push_back(at);
      event_kind.push_back(kind);
      event_word.push_back(word);
      event_num.push_back(number);
      event_val.push_back(value);
      event_val2.push_back(value2);
    end
    $fclose(file);

    // events in cycle order, file order within a cycle
    for (int i = 1; i < event_at.size(); i++)
      for (int j = i; j > 0 && event_at[j - 1] > event_at[j]; j--) begin
        longint      at_swap   = event_at[j];
        string       kind_swap = event_kind[j];
        string       word_swap = event_word[j];
        longint      num_swap  = event_num[j];
        logic [31:0] val_swap  = event_val[j];
        logic [31:0] val2_swap = event_val2[j];
        event_at[j]       = event_at[j - 1];
        event_kind[j]     = event_kind[j - 1];
        event_word[j]     = event_word[j - 1];
        event_num[j]      = event_num[j - 1];
        event_val[j]      = event_val[j - 1];
        event_val2[j]     = event_val2[j - 1];
        event_at[j - 1]   = at_swap;
        event_kind[j - 1] = kind_swap;
        event_word[j - 1] = word_swap;
        event_num[j - 1]  = num_swap;
        event_val[j - 1]  = val_swap;
        event_val2[j - 1] = val2_swap;
      end

    // fresh start for every scenario
    note($sformatf("scenario %0s, %0d events", path, event_at.size()));
    enq_mode      = ENQ_OFF;
    tx_auto       = 1'b0;
    tx_empty_mode = TX_LOW;
    extra_credits = 0;
    tx_due.delete();
    pulse_core_reset(10);
    tx_held = 0;
    wait_core_ready();
    base = cycle;

    for (int i = 0; i < event_at.size() && !ended; i++) begin
      while (cycle < base + event_at[i])
        @(posedge clk);
      case (event_kind[i])
        "enq": begin
          logic [63:0] request = {random32(), random32()};
          request[38:0] = {7'(event_num[i]), event_val[i]};
          script_exact(request);
        end
        "credit":  extra_credits++;
        "txempty": tx_empty_mode = event_num[i] != 0 ? TX_HIGH : TX_LOW;
        "bp":      bp_script.push_back(event_val[i]);
        "ahbw":    case_ahb_queue.push_back({event_val[i][11:0], event_val2[i]});
        "reset":
          case (event_word[i])
            "core":   fork pulse_core_reset(10); join_none
            "fabric": fork pulse_fabric_reset(4); join_none
            default:  fork pulse_tap_reset(); join_none
          endcase
        default:   ended = 1'b1;
      endcase
    end
    if (!ended)
      fail($sformatf("%0s has no end event", path));

    // let the scenario settle, then send every packet on its way
    wait_cycles(60);
    while (case_ahb_queue.size() != 0 || case_ahb_busy || enq_script.size() != 0 || offer_valid
           || rst_n !== 1'b1 || ahb_hresetn !== 1'b1)
      @(posedge clk);
    wait_cycles(20);
    if (!link_error_stop) begin
      release_all_xoff();
      tx_empty_mode = TX_HIGH;
      tx_held       = outputs_total - credits_returned > 0 ? outputs_total - credits_returned : 0;
      extra_credits = 0;
      transmit_resume();
      drain(40000, 1'b1);
      wait_transmit_idle(2000);
      check_counters(1'b0, 1'b1);
    end
    tx_empty_mode = TX_AUTO;
  endtask

  task automatic run_cases();
    int    index;
    string line;
    string name;
    int    cases = 0;

    watchdog_cycles = 300000;
    start_run();
    index = $fopen({CASE_FOLDER, CASE_INDEX}, "r");
    if (index == 0) begin
      fail({CASE_FOLDER, CASE_INDEX, " not found"});
      return;
    end
    while (!$feof(index)) begin
      line = "";
      if ($fgets(line, index) == 0)
        break;
      line = strip_comment(line);
      name = "";
      if ($sscanf(line, "%s", name) != 1 || name == "")
        continue;
      if (name.len() > CASE_FOLDER.len() && name.substr(0, CASE_FOLDER.len() - 1) == CASE_FOLDER)
        run_case(name);
      else
        run_case({CASE_FOLDER, name});
      cases++;
    end
    $fclose(index);
    if (cases == 0)
      fail("no scenario listed in the index");
    note($sformatf("%0d scenarios replayed", cases));
    run_link_buffers();
  endtask
