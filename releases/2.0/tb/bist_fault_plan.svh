// ------------------------------------------------------------------
// bist_fault_plan.svh    Expected BIST results of injected faults
// ------------------------------------------------------------------

  // The macro models read the same +mem_fault schedule. A fault with a
  // window of core cycles makes one BIST phase, and faults that share a
  // window share the phase. Every fault must have a window, so that a
  // clean BIST run can follow the last one.

  longint      plan_first[$];
  longint      plan_last[$];
  logic [11:0] plan_failing[$];
  string       plan_faults[$];

  // Macro instances in the order of the status bits
  function automatic string plan_macro(int index);
    if (index < 8)
      return $sformatf("u_queue_engine.u_link_memory.g_bank[%0d].u_bank.u_macro", index);
    if (index == 8)
      return "u_queue_engine.u_head_state.u_macro";
    if (index == 9)
      return "u_queue_engine.u_tail_state.u_macro";
    return $sformatf("u_queue_engine.g_descriptor[%0d].u_descriptor.u_macro", index - 10);
  endfunction

  function automatic bit plan_contains(string name, string part);
    for (int offset = 0; offset + part.len() <= name.len(); offset++)
      if (name.substr(offset, offset + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void plan_split(string text, byte separator, ref string fields[$]);
    int start = 0;
    fields.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == separator) begin
        fields.push_back(i > start ? text.substr(start, i - 1) : "");
        start = i + 1;
      end
  endfunction

  // Returns an empty string, or what is wrong with the schedule
  function automatic string plan_read(string text);
    string       entries[$];
    string       fields[$];
    longint      first;
    longint      last;
    logic [11:0] failing;
    int          phase;

    plan_first.delete();
    plan_last.delete();
    plan_failing.delete();
    plan_faults.delete();
    plan_split(text, ",", entries);
    foreach (entries[entry]) begin
      plan_split(entries[entry], ":", fields);
      if (fields.size() != 6)
        return $sformatf("fault '%0s' has no window of core cycles", entries[entry]);
      if (fields[1] != "sa0" && fields[1] != "sa1" && fields[1] != "alias")
        return $sformatf("fault '%0s' has an unknown kind", entries[entry]);
      first = fields[4].atoi();
      last  = fields[5].atoi();
      failing = '0;
      for (int macro = 0; macro < 12; macro++)
        failing[macro] = plan_contains(plan_macro(macro), fields[0]);
      if (failing == '0)
        return $sformatf("fault '%0s' names no macro", entries[entry]);

      phase = plan_first.size() - 1;
      if (phase >= 0 && first == plan_first[phase] && last == plan_last[phase]) begin
        plan_failing[phase] |= failing;
        plan_faults[phase] = {plan_faults[phase], ",", entries[entry]};
      end else if (last <= first || (phase >= 0 && first <= plan_last[phase])) begin
        return $sformatf("fault '%0s' has a window that is empty or not after the one before", entries[entry]);
      end else begin
        plan_first.push_back(first);
        plan_last.push_back(last);
        plan_failing.push_back(failing);
        plan_faults.push_back(entries[entry]);
      end
    end
    return "";
  endfunction
