.. ============================================================================
.. 17_spare_cells.rst : spare cell groups, release 1.4
.. ============================================================================

================================================
Run 17: spare cell groups, release 1.4
================================================

1. Change
=========

Release 1.3 (run 16) carries no spare cells, so a bug found after the
masks are made could only be mended by a new layout. Release 1.4 adds
groups of spare cells to the layout flow, with the RTL, constraints,
outline, pins and macro placement of commit c744422 unchanged. The group's
mix and the rules for placing, tying and naming the spares are given in
the specification, section 5.5.

``flow/spares.tcl`` runs after the timing-driven global placement. It
puts a group on each point of a 21.6 um lattice whose three rows of
3.24 um are free, moves a point that falls on a macro to the nearest free
rows, and adds groups where a sampled site is still out of reach. The
detailed placer then legalizes the spares with the other cells, and the
placement stage sets them FIRM and records their places. The finish stage
compares every spare with that record and stops if one moved, changed
type or left its tie. Recovery skips the spares, the tie nets carry
dont_touch, and no repair or hold stage touched a spare in this run.

Every stage and check that walks flops now uses one rule for a free spare
flop (the spare prefix and a clock pin on a tie net): scan stitching and
ordering, the spend report, the layout measures, the floorplan check,
scan-flush and idle-clock. A spare flop taken into use counts as a
functional flop, and a new fault of scan-flush's twin (a spare flop with
its clock on a leaf net and on no chain) is caught. The new own check
``spare-check`` reads the final DEF, and its twin drops the one group
that alone reaches 653 cells and moves one spare input onto a logic net.

2. Spare groups
===============

The layout holds the groups below (``make spare-check`` on the final DEF
of run 17). The standard-cell area is that of every placed cell other
than macros, fill and decap. The distance is Manhattan, from each cell's
centre to the farthest member of its nearest complete group.

==============================  ==========================================
figure                          run 17
==============================  ==========================================
groups                          137 (130 on the lattice, 7 added)
spares                          2,603, all free
spare area                      331.6 um2
share of the standard cells     1.62% of 20,487.6 um2
worst distance                  26.24 um (port buffer input104, group
                                c01_r03)
leakage at TT (sign-off)        0.003 mW
utilization, with spares        70.43%
utilization, without spares     69.89%
==============================  ==========================================

The spares draw no switching or internal power on the workload, since
every input is tied and every output open. Their leakage is 0.003 mW at
the typical corner, from the sign-off's power table.

3. Layout
=========

The layout was judged at global route against run 16 before detailed
routing. The stages are given below, with setup at SS and hold at FF in
ps as the flow times them, the gcell edges over the router's adjusted
capacity at global route (every one of them with free tracks, as in run
16) and the cells and macros in um2.

=========  ==========  ==========  ==========  ==========  ==================  =========
stage      setup 16    setup 17    hold 16     hold 17     edges over, 16/17   area 17
=========  ==========  ==========  ==========  ==========  ==================  =========
place      +19.0       +9.0        -14.8       -14.8                           42,204
cts        +30.6       +9.9        +5.1        +5.3                            43,136
groute     -1.3        +0.1        +5.0        +5.5        1,356 / 1,413       43,274
eco        +11.8       +11.6       +7.1        +8.2                            43,320
final      +11.6       +11.4       +7.1        +8.2                            43,320
signoff    +20.5       +15.3       +6.7        +8.2                            43,320
=========  ==========  ==========  ==========  ==========  ==================  =========

The spares moved the logic's placement, so the clock tree and the repairs
differ throughout. The repair on global routes met setup, where run 16
was 1.3 ps short, and the ECO stage ended within 0.3 ps of run 16.

3.1 Area account
----------------

The cells of run 17 are compared with run 16 by class below, from the
final DEFs, in um2.

==============  =========  ========  =========  ========  ========
class           run 16     cells     run 17     cells     change
==============  =========  ========  =========  ========  ========
registers       9,256.2    25,340    9,270.1    25,340    +14.0
logic           9,113.1    90,201    9,079.4    89,906    -33.7
buffers         824.1      8,576     483.0      4,509     -341.1
hold cells      475.7      7,918     601.1      9,519     +125.4
clock buffers   351.8      1,917     361.6      1,939     +9.8
clock gates     9.4        34        9.4        34        0.0
taps            351.3      12,046    351.3      12,046    0.0
spares                               331.6      2,603     +331.6
macros          22,832.8   19        22,832.8   19        0.0
total           43,214.4             43,320.4             +106.0
==============  =========  ========  =========  ========  ========

Hold repair took 658 buffers against 4,363 in run 16 and more delay
cells in their place, so hold repair's cells fell from 12,281 to 10,177
in all. The delay cells at SRAM inputs rose from 337 to 1,462 and those
at ports from 63 to 299 (spend report), since the new tree clocks the
registers 29 ps later than in run 16 at SS (reference 407.3 against
378.1 ps) while the SRAMs hang on the same leaves. Without the spares
the layout would take 69.89% of the core, below the bar of 70%. With
them it takes 70.43%.

4. Sign-off and release
=======================

``make signoff RECORD=--record`` on a fresh clone of commit 75683c5 with
an empty build folder ended as below, and every own check passed with
each bad-input twin failing as it must, in 93 minutes (5,587 s).
``runs/signoff.csv`` was renewed by that run, and ``runs/17_spend.txt`` is
the spend report of the same build.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 505 s
   PASS  bench        14 of 14 items passed, 895 s
   PASS  slack        36 of 36 items passed, 1323 s
   PASS  power        4 of 4 items passed, 1564 s
   PASS  rtl          7 of 7 items passed, 1661 s
   PASS  ir           2 of 2 items passed, 2357 s
   PASS  clocks       16 of 16 items passed, 2543 s
   PASS  gatesim      20 of 20 items passed, 3207 s
   PASS  drc          3 of 3 items passed, 3859 s
   PASS  mutants      2 of 2 items passed, 4099 s
   SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (``signoff run signoff/ldpc_dec.toml --release``) on the
same layout took 65 minutes (3,907 s) and ended as below.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run are compared with the targets below. Power, and
timing on paths through an SRAM, rest on the SRAMs' typical-only views
and are estimates.

===============================  ====================  ==========  ==========
figure                           bar                   run 16      run 17
===============================  ====================  ==========  ==========
cell power                       at most 36.42 mW      35.71 mW    35.63 mW
``power_mw``                                           144.45 mW   144.37 mW
setup at SS                      at least +10 ps       +20.5 ps    +15.3 ps
hold at FF, both modes           met                   +6.7 ps     +8.2 ps
shift setup at SS                met                   +145.4 ps   +171.5 ps
ECN loop at SS                   met, no exception     +27.9 ps    +33.4 ps
insertion loop at SS             met, no exception     +50.1 ps    +84.2 ps
clock-gate enables at SS         met, no exception     +74.1 ps    +58.8 ps
hold cells (HB1 to HB4)          at most 14,000        7,918       9,519
SLVT cells                       at most 18,544        15,585      13,955
utilization                      under 70%             70.25%      70.43%
IR drop, VDD / VSS               at most 3%            2.19/2.20%  2.08/2.17%
clock slew at TT                 at most 60 ps         23.9 ps     25.3 ps
port skew, func SS               at most 41.7 ps       10.7 ps     8.9 ps
idle clock coverage, netlist     at most 10%           2.85%       2.85%
spare reach                      at most 30 um                     26.24 um
spare share                      1% to 2%                          1.62%
bench cycles (iteration, loop)   unchanged             2,874, 54   2,874, 54
CI on a clean clone              under 3,600 s         2,914 s     2,256 s
===============================  ====================  ==========  ==========

CI (``.ci/run``) passed on a clean clone of 75683c5 with an empty HOME,
with no other job on the machine. The loops and the gate enables come from ``scripts/loop_report.tcl`` on
the final DEF with the sign-off's SS parasitics. It now leaves out the
free spare clock gates, whose clocks are tied, so it counts the same 34
gates as in run 16. The bench figures, the mutant draw (27 of 30, 17 of
20) and the RTL are those of release 1.3, and the release run judged them
again.

The integration notes had still given the pin places of run 13, though
the pins are placed after a first placement and moved when release 1.3
added the clock gates. They now give the pins of run 17, which equal
those of run 16, together with run 17's clock arrivals, port registers
and drop.

5. Open and unchecked
=====================

* Utilization is 70.43%, above the bar of 70%, of which the spares take
  0.54 points. Without them the layout takes 69.89%. No attempt was made
  to win the spares' area back elsewhere.
* The reach of 30 um is held by the final places of this layout. A new
  placement moves the lattice points that fall on macros, and the check
  is run again on every layout.
