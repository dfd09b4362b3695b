.. ============================================================================
.. 15_power_recovery.rst : power, hold cells and SLVT recovered in the layout
.. ============================================================================

=============================================
Run 15: power and area recovery, release 1.2
=============================================

1. Run
======

Release 1.1 (run 14) spends more cells and power than its sign-off asks
for. This run measures where, changes the layout flow alone and cuts
release 1.2. The RTL, the constraints, the outline and the testbench are
those of run 14, so the function, the mutant draw and the bench figures
stay as they are.

The spending of run 14 was measured first, on a rebuild of commit 9f4a710
whose DEF is byte-identical to run 14's, with run 14's own sign-off
figures and parasitics. ``flow/spend.tcl`` classes every instance at SS
and traces every hold cell and scan link at FF, and
``scripts/spend_report.py`` sums the sign-off's ``power/instances.tsv``
by those classes (``make spend``). Its output for run 14 is
``runs/14_spend.txt``.

2. Spending of run 14
=====================

The cells draw 52.71 mW of the workload's 161.46 mW at TT. The sign-off's
``macro_power_mw`` of 108.75 mW holds the 65 mW that the specification
assigns to the 19 SRAMs and 43.75 mW of their Liberty power, so the sum of
internal, switching and leakage power (96.46 mW) is not the cells' power.
The classes below are sums of the sign-off's figure for each instance.

==============  =========  ========  ==========================================
class           instances  mW        note
==============  =========  ========  ==========================================
registers       25,321     28.57     1,822 SLVT flops draw 3.09 mW
clock network   1,512      12.34     1,466 tree buffers, 19 gates, 19 SRAM
                                     clock buffers
logic           94,095     10.55     35,267 SLVT cells draw 5.68 mW
hold cells      28,095     1.25      HB1 to HB4, all LVT
leakage, cells             0.58      0.45 mW of it in SLVT cells
==============  =========  ========  ==========================================

Hold cells are 19% of the cells other than fill. They guard the inputs
listed below, traced from each chain of hold cells to the pins it ends
on. 3,372 of them are buffers that setup repair chose, 248 buffer ports
and 50 mend slew, since the delay cells were free for every repair.

==========================  =======  ======
guard                       cells    chains
==========================  =======  ======
scan links                  16,118   11,066
functional register inputs  6,454    4,325
logic only                  3,152    2,771
SRAM inputs                 1,956    1,062
ports                       415      248
==========================  =======  ======

The scan links decide the count. Links within one leaf of the clock tree
have a nominal skew within 0.5 ps and a bare hold slack (hold slack less
the link's own delay) of 14.8 ps or more at the 5% point, so they need no
cell at a margin under that. Only the 1,146 of them whose bare slack lay
between 9.5 and 15.8 ps took one, to reach the hold margin of 15 ps.
Links across leaves were 13,766 of 25,304, because the chains were
stitched by place before the tree was built. They carry 15,095 of the
16,118 scan hold cells. Their skew is within 8 ps, but the derates act on
the longer uncommon clock path, and their bare slack ran from -10.5 ps to
+15.4 ps.

All but 47 of the 37,087 timed SLVT cells had at least 60 ps of setup
slack at SS on the sign-off's parasitics, and the least had 55.2 ps.
12,628 of them came from synthesis, 10,464 were changed to SLVT by repair
and 13,997 were added by repair.

3. Margins by stage
===================

The margins were set in run 3, when sign-off read 35 ps more on the worst
path than the flow. The agreement of each stage with sign-off was measured
path by path on run 14, whose stage databases and sign-off endpoint slacks
are both at hand (``flow/stage_slack.tcl`` and
``scripts/stage_agreement.py``). The global-route figures come from the
route stage's own repair replayed from the tree's database, which
reproduced its report (58.17 / 15.00 ps). The table gives sign-off less
the stage, in ps, over the 500 endpoints with the least sign-off slack; a
negative figure means the stage was optimistic.

============  =============  ============  =============  ============
stage         setup 1%       setup 50%     hold 1%        hold 50%
============  =============  ============  =============  ============
placement     -90.0          -8.3          -23.4          -1.2
tree          -17.7          +21.6         -7.6           -0.4
global route  -7.3           +1.4          -10.3          -0.4
final         +4.8           +7.7          -2.3           -0.3
============  =============  ============  =============  ============

Runs 4, 7, 9, 10 and 13 hold only their worst figures. The flow's final
extraction read setup at or below sign-off in each (by -0.4 to +11.6 ps),
and hold at FF above it by up to 2.6 ps (run 10: 4.6 against 2.0 ps).
Global routes read hold above sign-off by up to 13 ps (run 10: 15.0
against 2.0 ps). These set the margins below.

* Global routes: setup 15 ps. Sign-off read up to 7.3 ps less on the
  critical endpoints, and the stage that follows repairs on extraction.
* Placement and tree: setup 20 ps. The placement estimate is 90 ps off at
  the 1% point, so no margin there makes sign-off safe, and the global
  routes' repair takes what is left. The margin only keeps that repair
  small.
* Hold at the tree and on global routes: 5 ps, then an ECO stage on the
  routed layout's extraction repairs hold to 4 ps and setup to 10 ps.
  Extraction read hold up to 2.3 ps above sign-off on the critical
  endpoints (2.6 ps over runs 4 to 13), and setup at least 4.8 ps below
  it.

A two-corner session reads hold at FF up to 6.7 ps worse than a session
of the fast corner alone on about 165 port paths, whose budgets follow a
register chosen over both corners. Hold repair is pessimistic there, and
the margins above do not count on it.

4. Fixes and their expected savings
===================================

Each fix below was chosen from the figures of section 2, and its saving
was estimated from them before the first new layout.

1. Scan chains stitched again after the tree, leaf by leaf
   (``flow/scan_order.tcl``). With about 1,130 leaves, some 1,100 links
   cross leaves. At run 14's rate of 1.1 cells for each such link, about
   1,200 scan hold cells are left, so some 14,900 fewer. At run 14's
   0.044 uW a cell, that is 0.65 mW, and about 860 um2 of cell area.
2. Hold margin of 5 ps at the tree and on global routes, with the ECO
   stage after detailed routing (``flow/eco.tcl``). The 1,146 links within
   a leaf need no cell, and part of the 10,021 cells on register, logic
   and port paths go.
3. Delay cells for hold repair alone, in LVT and RVT. The 3,670 that
   setup, port and slew repair used become buffers. An RVT cell gives more
   delay than the LVT cell of its size, so links that took two or more
   LVT cells (4,348 across leaves) take fewer.
4. Setup margins of 20 ps (placement, tree) and 15 ps (global routes)
   instead of 40 and 45, so that repair upsizes less.
5. Threshold voltage and drive given back by slack after the last setup
   repair on global routes (``flow/recover.tcl``), with the SRAM paths
   held. Most of the 37,089 SLVT cells have 60 ps to spare. The SLVT
   registers draw 1.7 uW each against 1.1 uW for LVT, about 1.1 mW in
   all. The common SLVT logic cells draw 1.3 to 1.9 times their LVT
   twins, which put the logic's saving at about 1.5 mW. SLVT leakage is
   0.45 mW.

In all about 3.3 mW of the cells' 52.71 mW were expected (6%), with about
half of the hold cells and SLVT cells gone.

5. Trial layouts
================

Three layouts were built and judged before the release. Each was built
whole from the floorplan, and sign-off's power and slack groups ran on it
alone (``--only power,slack``). The first carried all five fixes. The
second aimed the clock tree's leaves at a slower slew (45 ps at the
registers, against the libraries' 32.6 ps) to cut the tree's buffers,
since the tree had drawn 0.3 mW more than in run 14. The third gave the
registers the smaller drives of the recovery too, and let hold repair use
no buffer other than the delay cells.

=========================  ==========  ==========  ==========  ==========
figure                     run 14      first       second      third
=========================  ==========  ==========  ==========  ==========
power_mw                   161.46      159.97      not run     159.96
cells (power less macros)  52.71       51.22                   51.21
clock_power_mw             12.34       12.64                   12.65
sequential_power_mw        28.57       27.98                   27.89
combinational_power_mw     11.79       10.60                   10.67
hold cells (HB1 to HB4)    28,095      6,903       6,577       6,814
SLVT cells                 37,089      13,042      13,800      13,042
clock buffers              1,466       1,552       1,554       1,552
setup, func, SS            +58.6 ps    +18.0 ps    +6.9 ps,    +18.3 ps
                                                   flow
hold, func, FF             +12.3 ps    +6.5 ps     +6.5 ps,    +6.5 ps
                                                   flow
=========================  ==========  ==========  ==========  ==========

The second layout's tree kept fewer leaves (1,166 against 1,375) but
doubled its BUFx12 cells (847 against 409) and lengthened the insertion
delay from 357 to 445 ps. The repair on global routes then left -19 ps,
and the ECO stage reached +6.9 ps in the flow's timing. Judged at the
tree by the buffers' share of the clock power, it would draw more, so it
went no further and the tree's setting was taken back. The third layout
differed from the first only by 0.01 mW. The hold repair's own buffers
are hold cells that later setup repair resized, so the limit on hold
repair changed nothing, and it was dropped. The smaller register drives
stayed.

6. First release build
======================

Commit 868e27e (the layout of the third trial) was cloned afresh and
built with ``make signoff RECORD=--record``. Its sign-off ended as
SIGNOFF FAIL, 26 passed, with the electrical check failed and the mutant
bar open::

    FAIL  electrical   11 of 13 items passed, 1054 s
            fail slew/func/SS: 24 pins over; worst g_cnu[0].u_cnu.g_post_lane[7].u_post_lane.list[52]$_DFF_P_/SE 0.3827 ns (at most 0.32), ...

The recovery had given smaller drives to buffers of the scan enable's
tree. Their outputs are constant under the functional case analysis, so
their slack is infinite and their slew is not seen by the recovery, and
the enable's own repair (run 08) had run before it. The recovery now
leaves every cell without a timed output as it is, and the enable's tree
is repaired after it. The same build measured 70.32% utilization, over
the target of 70%. Downsizing now runs in three steps down to the margin,
and the global routes keep 12 ps of setup, since sign-off had read
+18.3 ps with 15. A fourth trial left hold repair to the global routes
alone, to keep the delay cells that setup repair later turned into
buffers (4,351 cells, 370 um2). It raised the area to 70.38%, since the
global routes' repair then needed more cells, and was taken back. The
release is commit 7c2cc84.

7. Release 1.2
==============

Commit 7c2cc84 was cloned afresh with an empty build folder, and ``make
signoff RECORD=--record`` built the layout, wrote the views, ran the
whole sign-off with four cores, wrote ``runs/signoff.csv`` and ran the
own checks and their bad-input twins. The release run, ``signoff run
signoff/ldpc_dec.toml -D flow=build/flow -j 4 --release`` with an output
folder of its own, then judged the same layout in 72.1 minutes. ``runs/15_spend.txt`` is the spend report of this build.

The targets of the release are compared below with run 14. Figures on paths
through an SRAM are estimates.

===============================  ====================  ==========  ==========
target                           bar                   run 14      run 15
===============================  ====================  ==========  ==========
cell power (power less macros)   at most 50.07 mW      52.71 mW    51.17 mW
power_mw                         at most 158.82 mW     161.46 mW   159.92 mW
hold cells (HB1 to HB4)          at most 14,000        28,095      6,699
SLVT cells                       at most 18,544        37,089      11,908
utilization                      under 70%             72.28%      70.25%
setup, func and shift, SS        at least +10 ps       +58.6 ps    +16.5 ps
hold, func and shift, FF         met                   +12.3 ps    +6.5 ps
ECN bubble loop, SS              met                   +102.2 ps   +35.6 ps
insertion loop, SS               met                   +147.7 ps   +86.5 ps
IR drop, VDD and VSS             3%                    2.08, 2.23  2.15, 2.37
clock pin slew, TT               60 ps                 35.7 ps     34.2 ps
port skew, clk_core              41.7 ps               10.3 ps     19.5 ps
drc, lvs                         pass                  pass        pass
bench: iteration, loop cycles    unchanged             2874, 54    2874, 54
===============================  ====================  ==========  ==========

The power bars are 5% of the cells' 52.71 mW, 2.64 mW. A bar of 4.8 mW
would take the internal, switching and leakage power (96.46 mW) for the
cells' power, but 43.75 mW of it is the SRAMs' Liberty power, which
``macro_power_mw`` counts.

The power by class is compared below, from the spend reports of the two
runs, in mW.

==============  ==========  ==========  =====================================
class           run 14      run 15      expected in section 4
==============  ==========  ==========  =====================================
clock network   12.34       12.65       none
registers       28.57       27.90       about -1.1 (SLVT registers)
logic           10.55       10.38       about -1.5 (SLVT logic)
hold cells      1.25        0.24        about -0.65
==============  ==========  ==========  =====================================

The hold cells and the SLVT registers saved about what was expected. The
logic saved little: the SLVT cells that became LVT draw almost as much on
the workload, since their power is switching of their loads, and the
common SLVT kinds draw more than their LVT twins in run 14 only because
they sit on the busier paths. Their leakage fell from 0.45 to 0.14
mW. The clock tree drew 0.3 mW more than in run 14. Its buffers were
built anew on a placement with smaller cells, with more leaves (1,375
against 1,128) and a shorter insertion delay.

Hold repair placed 10,967 cells in all, among them 6,608 delay cells
and 4,357 buffers (BUFx2 and BUFx4), which were delay cells that a later
setup repair made faster. With these the hold repair's cells are still
under the bar of 14,000. Every scan link within a leaf (23,926 of 25,304) met
hold bare, and the 1,378 links across leaves took 1,167 delay cells.

The route stage now writes its own endpoint slacks, so the agreement of
section 3 could be measured on this run too. Over the 500 critical
endpoints, sign-off read setup at most 8.4 ps below the global routes at
the 1% point, and hold 2.3 ps below. The ECO stage took the worst setup
path from +1.1 ps on global routes to +10.5 ps on the flow's extraction,
and sign-off read +16.5 ps.

8. Sign-off results
===================

The verdict of ``make signoff`` was::

    PASS  lvs          7 of 7 items passed, 600 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64
    PASS  drc          3 of 3 items passed, 3443 s
            note: the deck ran on 134 of the die's 667 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 3822 s
    SIGNOFF OPEN ldpc_dec (not signed off): 27 passed; open: mutants;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same layout ended::

    FAIL  mutants      1 of 2 items passed, 4291 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ldpc_dec (not signed off): 28 passed; failed: mutants;
        not applicable: frozen, antenna, rebuilt, levels, faults

``make`` exited 0 after 79.9 minutes. The record check had
nothing to compare, because this run wrote the record, and the release
run compared 21 figures with it and passed.

The two one-cycle loops, timed by ``scripts/loop_report.tcl`` on this
run's SS parasitics with no exception on them::

    ecn_bubble       registers   144  worst setup slack     35.6 ps
    post_insertion   registers  1800  worst setup slack     86.5 ps

The ECN bubble loop lost 66.6 ps against run 14, since its cells gave
back SLVT and drive for power down to the margin, and still meets the
clock with 35.6 ps to spare. The bench figures are unchanged (2,874
iteration cycles, a posterior loop of 54 cycles, 62,421 workload
cycles).

9. Own checks
=============

Every own check passed in ``make signoff``, and each bad-input twin saw
its check fail. The spend report is new: its twin feeds it a power table
without the registers, and it stops on the sums.

=====================  ==============================================  ========
check                  figure                                          result
=====================  ==============================================  ========
bank schedule          clean, package current                          pass
floorplan, final DEF   macros, pins, layers, 17 chains                 pass
scan shift             17 chains, 0 mismatches                         pass
reset from X           4 control outputs known and at their values     pass
measure                SLVT 8.9%, insertion and skew at each corner    pass
views                  LEF, Liberty at SS and FF, SDC, copies          pass
activity               5 runs, selects and gates                       pass
activity survivors     10, 13, 14, 97, 105 caught, a blank change not  pass
spend                  power sums equal the sign-off's totals          pass
=====================  ==============================================  ========

10. Open and unchecked
======================

* The mutant bar, as in run 14, with the same five survivors. The
  command's limits were tried again by this run and did not change.
* The cell power target (5% less) is missed with 2.9% less, and the
  utilization target (under 70%) with 70.25%. Both are listed in the
  README with their causes.
* The power of the trial layouts came from sign-off's power group alone,
  on their own builds; the second trial's power was not measured.
* The stage agreement of section 3 was measured on run 14 alone. Runs 4
  to 13 left only their worst figures.
* Hold repair in the two-corner sessions is pessimistic on about 165 port
  paths (section 3), which may cost a few delay cells.
* CI was not run on the release commit before it landed.
