.. ============================================================================
.. 10_frozen_rtl_signoff.rst : whole sign-off of the frozen RTL
.. ============================================================================

==========================================
Run 10: whole sign-off of the frozen RTL
==========================================

1. Run
======

The layout was built from commit 1887c80, whose RTL is the frozen one
(``dec_last`` gated by the head entry's valid bit) and whose route stage
repairs the scan-enable tree with its case analysis lifted (run 09),
followed by a hold pass. ``make signoff BUILD_DIR=build/flow10
RECORD=--record`` then wrote the views, ran the whole sign-off with four
cores in 85 minutes, wrote ``runs/signoff.csv`` and ran the project's own
checks and their bad-input twins.

2. Sign-off results
===================

The figures below are sign-off's, on its own extraction. Paths through an
SRAM rest on typical-only views and are estimates.

=====================  =============  =============  ========================
figure                 run 04         run 10         limit
=====================  =============  =============  ========================
setup, func, SS        +50.2 ps       +59.6 ps       0
hold, func, FF         +5.0 ps        +2.0 ps        0
setup, shift, SS       +239.2 ps      +272.9 ps      0
hold, shift, FF        +5.0 ps        +2.0 ps        0
clock pin slew, TT     met            38.4 ps        60 ps
port skew, clk_core    met            8.6 ps (FF)    41.7 ps
IR drop, VDD and VSS   2.53%, met     2.18%, 2.28%   3%
electrical             4 pins over    passed         Liberty slew 320 ps
power, workload, TT                   160.3 mW
M4 markers (drc)       328            310            tool fault, listed
mutants, all modules   25 of 30       25 of 30       26, listed
=====================  =============  =============  ========================

The worst setup path runs from the ``dec_ready`` port into the head entry
of the output queue. The worst hold path at FF ends at a data pin of a
soft-input SRAM::

    hold/func/FF pass 0.00201 ns (at least 0),
        u_llr_in.write_data_q[45]$_DFFE_PP_/QN to u_llr_in.u_soft_ram_2.u_macro/wd_in[45]

That 2 ps rests on the SRAM's typical view. The verdict was::

    OPEN  drc          3 of 5 items passed, 4538 s
    OPEN  mutants      1 of 2 items passed, 4943 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ldpc_dec:record: remove the row
    SIGNOFF FAIL ldpc_dec (not signed off): 26 passed; failed: record; open: mutants, drc

The record passed once the run wrote it, and its pending row was removed.
A second whole run of ``make signoff`` on the same layout then compared
all 21 figures with the record and ended as::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN ldpc_dec (not signed off): 27 passed; open: mutants, drc

This leaves drc and mutants as the open items. All 310 M4 markers lie at
SRAM pin edges, between the fakeram abstracts' own pins and supply strips
(``signoff/pending``).

3. Loop paths
=============

``scripts/loop_report.tcl`` timed the two one-cycle loops on the routed
layout with sign-off's SS parasitics, with no exception on them::

    ecn_bubble       registers   144  worst setup slack    101.9 ps
    post_insertion   registers  1800  worst setup slack    134.2 ps

The worst ECN path runs from a merge delay register through six full-adder
carries and the bubble compare into ``column0`` of merge ECN 3. Both loops
gained on run 04 (+89.1 and +99.0 ps).

4. Own checks
=============

Every own check passed, and each bad-input twin saw its check fail. The
figures are from ``make own-checks`` on this layout.

=====================  ==============================================  ========
check                  figure                                          result
=====================  ==============================================  ========
bank schedule          clean, package current                          pass
floorplan, final DEF   macros, pins, layers, 17 chains                 pass
SRAM edge wiring       no M4 width or spacing marker, none past a pin  pass
scan shift             17 chains, 1552 or 1553 flops, 82 on clk_cfg,   pass
                       0 mismatches
reset from X           4 control outputs known and at their values     pass
SLVT share             25.4% of 146,524 cells                          pass
utilization            71.5% cells and macros over the core            measured
clock insertion, SS    clk_core 343.5 to 437.6 ps, registers' skew     measured
                       36.8 ps
views                  LEF, SDC, SS and FF models against the DEF      pass
=====================  ==============================================  ========

5. Not run
==========

Flat timing across a hierarchy does not apply to this flat block. The
scan shift and reset checks run without delays. Capture mode and the
scan-mode reset bypass are not simulated on the netlist.
