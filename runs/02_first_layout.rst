.. ============================================================================
.. 02_first_layout.rst : first layout of ldpc_dec to detailed route
.. ============================================================================

=================================
Run 02: first layout to route
=================================

1. Design and outline
=====================

The run took the RTL with one check-node unit (CNU_COUNT 1) through every
stage of the flow with ``make finish`` at six threads: synthesis, floorplan,
power grid, placement with scan swap and stitching, clock tree, global and
detailed route, fill and extraction. Synthesis gave 103,281 cells with
24,921 registers.

The outline follows from the areas below, as the floorplan stage measured
them from the cell views. Every flop is counted at the area of the scan flop
that replaces it.

=========================  ===========
item                       area (um2)
=========================  ===========
standard cells             15,351.9
scan flops over plain      1,816.7
SRAM macros (19)           22,832.8
taps (estimate)            312.4
total                      40,313.8
=========================  ===========

At 66% the core needs 61,082 um2. Its width is the square root of 1.25
times that area, 276.3 um, rounded up to the 0.432 um macro grid, and its
height is the area over the width, rounded up to the 2.16 um grid of rows and
M4 tracks. The core is therefore 276.48 x 222.48 um (61,511 um2, aspect
1.243), and the die adds 2.16 um on each side, 280.80 x 226.80 um.

2. Results
==========

The results of each stage are given below. Slacks are in ps at the slow
corner for setup and the fast corner for hold. Placement and clock-tree
figures use wire estimates, the global-route figures use the global routes,
and the final figures use the extracted parasitics. The SRAM views are
typical only, so every figure on a path through a macro is an estimate.

==============  ==========  =======  =========  ===============  ==========
stage           setup WNS   TNS      hold WNS   congested edges  area (um2)
==============  ==========  =======  =========  ===============  ==========
place           +42.7       0        -14.1      1,313            41,427
cts             +6.7        0        +14.2                       42,665
global route    +10.0       0        +14.9      1,087            43,036
final           +21.3       0        +11.1                       43,036
==============  ==========  =======  =========  ===============  ==========

Hold is repaired only behind the clock tree, so the placed hold figure is
at ideal clocks. Timed on the first global routes, before their repair, the placed
design missed by 80.9 ps; the repair on the routes closed that. Detailed
routing ended with no violation. Utilization (cells, taps and macros over
the core) was 67.3% placed and 70.0% final, against the limit of 75%. SLVT
cells were 20.3% of the synthesized netlist, 22.8% placed and 17.3% final,
by ``scripts/count_vt.py``.

The worst placed path runs in the posterior lane, from ``group_valid`` of
lane 2 through the merge of candidates and the normalisation adder (three
full adders) into ``new_list``, with 42.7 ps to spare. The worst slacks by
unit, placed and final, are listed below.

==================  ========  ========
unit                placed    final
==================  ========  ========
posterior lanes     +42.7     +23.9
intrinsic engines   +44.2     +21.3
edge lanes          +56.6     +22.2
ECN networks        +57.2     +32.0
bank crossbar       +113.9    +98.8
check messages      +126.1    +141.3
==================  ========  ========

The posterior-lane insertion loop thus sets the placed worst path, and the
ECN bubble loop is among the first paths but keeps about 15 ps more. The
SRAM paths keep over 150 ps.

The clock tree of ``clk_core`` has 1,279 buffers, a latency of 355 to
367 ps and 12.7 ps of skew; the SRAM clock pins hang on the nearest leaves.
Hold repair added about 13,000 buffers after the tree and 6,900 on the global
routes, most of them on the direct flop-to-flop links of the scan chains.

The congestion map (``02_place_congestion.png``, drawn by
``scripts/congestion_map.py`` from the placed DEF and the global router's
report) shows the remaining overflow in the channel east of post3 and over
post2, where the posterior buses enter the lane region. Every congested
gcell edge still had free tracks.

3. Checks
=========

``scripts/check_floorplan.py`` passed on the placed and the final DEF:
utilization, upright macros inside the core with free channels and halos,
soft blockages at the channel mouths, pins on their sides and layers, and
17 chains traced from ``scan_in`` to ``scan_out`` (chains 0 to 15 of 1,552
or 1,553 clk_core flops, chain 16 of 82 clk_cfg flops, none ending on a
synchronizer's first stage). The early sign-off run on the placed DEF passed
its lock, placement, constraint, exception and SDC checks (verdict PARTIAL,
as every early run).

4. Open points
==============

- The flow's grid analysis read 5.9% of static drop on VDD at the slow
  corner, with its own default feed points and no SRAM power, against the
  3% limit. The sign-off analysis, with its sources and the macro powers,
  was not run; the grid is likely too sparse on M7 to M9 (21.6 um pitch).
- The scan chains cost some 20,000 hold buffers at a hold margin of 15 ps;
  a lower margin on the chain links or a chain order that passes through
  longer links was not tried.
- Only the func mode is repaired by the flow. The shift mode was timed
  once on the clock-tree database and met setup and hold, but is not checked
  after routing.
- Sign-off timing, power, IR, DRC and LVS were not run.
