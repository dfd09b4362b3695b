.. ============================================================================
.. design_review.rst : review findings against the plan
.. ============================================================================

==========================
ldpc_dec design review
==========================

1. Findings
===========

The plan was worked through with concrete cases before design work
started: ordinary operation, limits and errors, mode changes, and the
area, cycle and timing budgets. Each finding below was shown by a failing
case. The plan was then changed as the fix column states, and the last
column names the test or run that covers the finding.

The findings of the first pass are given below.

====  ==============================================  ========  ==================================================  ===================================================
id    failing case                                    severity  fix                                                 covered by
====  ==============================================  ========  ==================================================  ===================================================
R1    ``rst_core_n`` falls while a beat is offered;   blocker   ``llr_ready`` and ``dec_valid`` are gated by the    bench runs ``reset_core``, ``reset_cfg`` and
      a flop-only ``llr_ready`` lets the source                 synchronized core reset; ``cfg_ack`` is gated by    ``reset_both``; register-port unit bench
      count a beat that the reset drops, and                    both resets in ``clk_cfg``; clock gates are held
      ``cfg_ack`` can rise from an acknowledge                  open in reset
      already in its synchronizer
R2    three check-node units need 60 list accesses    target    ``CNU_COUNT`` is 1 or 2                             bank schedule script in CI; ``FIGURE
      in a 14-cycle slot against 56 from four                                                                       iteration_cycles`` of the workload run
      single-port banks
R3    a variable-to-check symbol missing from the     margin    the posterior lane inserts message candidates as    ECN unit bench (first-output latency); ``FIGURE
      new message is known only after message                   they arrive and merges the variable-to-check        posterior_loop_cycles``; ``lists`` case with
      entry 7, so the loop tail was 9 to 12                     candidates within 4 cycles; 2 cycles per ECN        disjoint symbol sets
      cycles, not 3                                             stage is a hard requirement
R4    the soft-input column, two posterior stacks     target    upright macro columns along the north edge, the     congestion maps and macro paths of runs 01 and 02;
      and the hard-decision macro leave too little              lanes and ECNs between the posterior and check-     floorplan target script in CI
      width for the lanes and ECNs                              message columns and in the strip below them
R5    85,000 cells in 11,700 um2 leave less than an   target    cells estimated at 17,000 um2 and the outline set   trial synthesis area and placed utilization in
      INVx1 for each non-flop cell                              from the trial synthesis area                       runs/
R6    ``llr_last`` early or missing has no defined    target    frames end on ``llr_last``; a frame of other than   ``framing`` case in the bench
      outcome and misaligns every later frame                   360 beats gives one framing-error frame
R7    one clock domain per chain with all chains      cost      the 10% balance applies among ``clk_core``          floorplan and scan target script in CI
      within 10% forces 150 chains                              chains only
====  ==============================================  ========  ==================================================  ===================================================

A second pass found the cases below. All five held for the plan.

====  ==============================================  ========  ==================================================  ===================================================
id    failing case                                    severity  fix                                                 covered by
====  ==============================================  ========  ==================================================  ===================================================
S1    a per-check syndrome count reaches 192 while    blocker   a layer counts as clean only when its syndromes     model tests (a converged word is a codeword);
      the last layer changes a hard decision, so                are zero and none of its writes changed a hard      ``workload`` and ``limit`` runs against the model
      a word that is not a codeword is reported as              decision; four clean layers stop decoding
      decoded
S2    equal LLRs on an edge whose coefficient         target    the variable-to-check copy is sorted on the         model tests; posterior-lane unit bench; ``lists``
      swaps their order after multiplication make               symbol before multiplication                        case
      the posterior merge keep the higher symbol
S3    an asynchronously asserted reset drops          blocker   both edges of each reset are synchronized in its    ``reset_core`` and ``reset_cfg`` runs; the minimum
      ``llr_ready`` between the user's clock edges              domain, and the gating uses that signal             lengths count the synchronizer stages
S4    macros turned by 90 degrees put their fins      blocker   only R0, R180, MX and MY are used; macros stand     floorplan target script in CI
      across those of the standard cells                        upright, two to a column
S5    a core reset hides an acknowledge that          blocker   the register-port side is also reset by the core    register-port unit bench; ``reset_core`` run
      ``cfg_if`` took as done, so the port hangs                reset synchronized into ``clk_cfg``, and an access
      or confirms an erased write                               still requested afterwards is carried out again
====  ==============================================  ========  ==================================================  ===================================================
