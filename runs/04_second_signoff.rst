.. ============================================================================
.. 04_second_signoff.rst : whole sign-off run after the first fixes
.. ============================================================================

======================================
Run 04: second whole sign-off run
======================================

1. Run
======

The layout was rebuilt from commit 8295e83 with the fixes of run 03 (reset
bypass cell, crossing entries, setup margins, SRAM clock buffers, top
straps at half the pitch, GDS from the final database) and the whole
sign-off ran on it alone, with four cores.

2. Results
==========

The figures below are sign-off's, on its own extraction. Paths through an
SRAM rest on typical-only views and are estimates.

=====================  =============  =============  =========================
figure                 run 03         run 04         limit
=====================  =============  =============  =========================
setup, func, SS        -29.0 ps       +50.2 ps       0
hold, func, FF         met            +5.0 ps        0
setup, shift, SS       met            +239.2 ps      0
hold, shift, FF        met            +5.0 ps        0
clock pin slew, TT     126.9 ps       met            60 ps
IR drop, VDD           5.29%          2.53%          3%
crossings              2,351 unlisted passed         listed, synchronized
LVS                    GDS stale      passed         
electrical             passed         4 pins over    Liberty slew 320 ps
=====================  =============  =============  =========================

The remaining electrical failure is on the scan-enable tree::

    fail slew/func/SS: 4 pins over; worst rebuffer600/A 0.3782 ns (at most 0.32),
         u_cmsg_mem.write_word[110]$_DFF_P_/SE 0.377 ns (at most 0.32)

The flow's repair judged these pins on its own estimate, which read them
under the limit. The repair on the global routes now keeps 20% of slew in
hand (commit 251727c), and M5 straps take half the pitch, which the grid
trials of run 06 showed to lower the drop further. That layout (run 07)
was not signed off whole in this session.

3. Loop paths
=============

``scripts/loop_report.tcl`` timed the two one-cycle loops at SS on the
routed layout with sign-off's SS parasitics and the func constraints, with
no timing exception on them::

    ecn_bubble       registers   144  worst setup slack     89.1 ps
    post_insertion   registers  1800  worst setup slack     99.0 ps

The worst ECN path runs from a merge-input delay register through the
8-bit sum of the two candidates (six full-adder carries) and the compare
into ``column1`` of merge ECN 7. The worst insertion path runs from
``merge_keys`` of posterior lane 9 through the rank compares into the list
register. The script was seen to fail on a register pattern that matched
nothing.

4. Verdict
==========

The run ended as below, with 25 checks passed::

    FAIL  drc          3 of 5 items passed, 3906 s
            fail rule/M4.S.2: 264 of 'Min. horizontal spacing between M4 : 40nm' at (221.66, 147.13) ...
            fail rule/M4.W.5: 64 of 'Min. horizontal width of M4 : 44nm' at (221.64, 175.93) ...
    FAIL  mutants      1 of 2 items passed, 4217 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ldpc_dec (not signed off): 25 passed; failed: mutants, drc, electrical, record

The DRC markers all lie along the west pin edge of ``u_cmsg_mem.u_ram_5``
(x = 221.616 um, the upper macro of the easternmost check-message column);
the other 18 SRAM pin edges, in the same orientation and on the same grids,
are clean. Their cause was not found in this session. The workload drew
160.6 mW.
