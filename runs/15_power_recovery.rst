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
slack at SS on the sign-off's parasitics, and the least had 55.2 ps. 12,628 of them came from synthesis, 10,464
were changed to SLVT by repair and 13,997 were added by repair.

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
