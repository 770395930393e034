// ----------------------------------------------------------------------------
// voq_tb_assertions.svh    Port protocol assertions
// ----------------------------------------------------------------------------

  // Fabric domain judged once its synchronous reset has acted
  bit ahb_judge      = 1'b0;
  int ahb_reset_edges = 0;

  always @(posedge hclk) begin
    if (ahb_hresetn === 1'b0)
      ahb_reset_edges <= ahb_reset_edges + 1;
    if (ahb_reset_edges >= 2)
      ahb_judge <= 1'b1;
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  assert_deq_spacing: assert property (
    @(posedge clk) disable iff (!core_judge)
    deq_valid |=> !deq_valid)
    else fail("deq_valid high in two consecutive cycles");

  assert_refuse_spacing: assert property (
    @(posedge clk) disable iff (!core_judge)
    enq_refuse_valid |=> !enq_refuse_valid)
    else fail("enq_refuse_valid high in two consecutive cycles");

  assert_core_known: assert property (
    @(posedge clk) disable iff (!core_judge)
    !$isunknown({enq_ready, enq_refuse_valid, deq_valid}))
    else fail("enq_ready, enq_refuse_valid or deq_valid unknown after reset");

  assert_refuse_known: assert property (
    @(posedge clk) disable iff (!core_judge)
    enq_refuse_valid |-> !$isunknown({enq_refuse_data, enq_refuse_reason}))
    else fail("refusal report with unknown bits");

  assert_deq_known: assert property (
    @(posedge clk) disable iff (!core_judge)
    deq_valid |-> !$isunknown(deq_data))
    else fail("dequeue output with unknown bits");

  assert_quiet_in_reset: assert property (
    @(posedge clk)
    core_in_reset |-> !enq_ready && !deq_valid && !enq_refuse_valid)
    else fail("enq_ready, deq_valid or a refusal while the core is in reset");

  assert_no_ready_in_bist: assert property (
    @(posedge clk) disable iff (!core_judge)
    bist_hold |-> !enq_ready)
    else fail("enq_ready high during BIST");

  assert_no_ready_after_link_error: assert property (
    @(posedge clk) disable iff (!core_judge)
    link_error_stop |-> !enq_ready)
    else fail("enq_ready high after the link error stop");

  assert_scan_out_quiet: assert property (
    @(posedge clk) disable iff (!core_judge)
    !scan_mode |-> scan_out == 16'd0)
    else fail("scan_out not zero outside scan mode");

  // ==========================================================================
  // Fabric domain
  // ==========================================================================

  assert_ahb_known: assert property (
    @(posedge hclk) disable iff (!ahb_judge)
    !$isunknown({ahb_hreadyout, ahb_hresp}))
    else fail("HREADYOUT or HRESP unknown after reset");

  assert_ahb_ready_in_reset: assert property (
    @(posedge hclk) disable iff (!ahb_judge)
    !ahb_hresetn |=> ahb_hreadyout && !ahb_hresp)
    else fail("HREADYOUT low or HRESP high during the fabric reset");

  assert_ahb_error_two_cycles: assert property (
    @(posedge hclk) disable iff (!ahb_judge || !ahb_hresetn)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else fail("ERROR response without its second cycle");

  assert_ahb_error_first_cycle: assert property (
    @(posedge hclk) disable iff (!ahb_judge || !ahb_hresetn)
    ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else fail("ERROR response without its first cycle");
