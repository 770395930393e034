// ----------------------------------------------------------------------------
// voq_tb_bist_faults.svh    BIST runs with faults injected into macros
// ----------------------------------------------------------------------------

  `include "bist_fault_plan.svh"

  // ==========================================================================
  // bist_faults: each fault window of +mem_fault fails its own macros alone,
  // the result survives a core reset, and a clean run passes afterwards
  // ==========================================================================

  localparam int BIST_RUN_LIMIT  = 50000;
  localparam int BIST_FIRST_POLL = 20000;
  localparam int BIST_POLL       = 500;

  // One BIST run through the TAP. The fault window must hold the run from
  // its start until a status read that ends before the window does shows
  // every macro done.
  task automatic bist_fault_run(string label, logic [11:0] failing, longint last);
    logic [24:0] status;
    logic [24:0] result;
    longint      start;
    longint      seen;

    start = cycle;
    tap_start_bist();
    wait_cycles(BIST_FIRST_POLL);
    tap_read_status(status);
    while (status[11:0] !== 12'hFFF && cycle - start < BIST_RUN_LIMIT) begin
      wait_cycles(BIST_POLL);
      tap_read_status(status);
    end
    seen = cycle;
    tap_read_status(result);
    note($sformatf("%0s: status %07h read after %0d core cycles", label, result, cycle - start));

    if (status[11:0] !== 12'hFFF)
      fail($sformatf("%0s: BIST not done on every macro within %0d cycles: status %07h",
                     label, BIST_RUN_LIMIT, status));
    else if (seen > last)
      fail($sformatf("%0s: the fault window ended at cycle %0d, before BIST was seen done at %0d",
                     label, last, seen));
    if (result !== {1'b1, failing, 12'hFFF})
      fail($sformatf("%0s: MBIST_STATUS %07h, expected %07h (fail bits %03h)",
                     label, result, {1'b1, failing, 12'hFFF}, failing));

    // a core reset alone ends BIST mode and keeps the result
    pulse_core_reset(10);
    wait_core_ready();
    tap_read_status(status);
    note($sformatf("%0s: status %07h after a core reset", label, status));
    if (status !== {1'b0, result[23:0]})
      fail($sformatf("%0s: MBIST_STATUS after the core reset %07h, expected %07h",
                     label, status, {1'b0, result[23:0]}));
  endtask

  task automatic run_bist_faults();
    string  schedule;
    string  problem;
    longint clean_start;

    if (!$value$plusargs("mem_fault=%s", schedule)) begin
      fail("bist_faults needs a +mem_fault schedule");
      return;
    end
    problem = plan_read(schedule);
    if (problem != "") begin
      fail(problem);
      return;
    end
    clean_start = plan_last[plan_last.size() - 1] + 1;
    watchdog_cycles = clean_start + 2 * BIST_RUN_LIMIT;

    start_run();
    tap_reset_by_tms();
    foreach (plan_first[phase]) begin
      if (cycle >= plan_first[phase])
        fail($sformatf("fault window %0d began at cycle %0d, before the bench reached it",
                       phase, plan_first[phase]));
      while (cycle < plan_first[phase])
        @(posedge clk);
      bist_fault_run($sformatf("fault %0s", plan_faults[phase]), plan_failing[phase],
                     plan_last[phase]);
    end

    while (cycle < clean_start)
      @(posedge clk);
    bist_fault_run("no fault", 12'h000, watchdog_cycles);
  endtask
