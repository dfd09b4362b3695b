.. ============================================================================
.. 01_macro_orientation.rst : pin edges of the SRAM columns
.. ============================================================================

==================================
Run 01: pin edges of SRAM columns
==================================

1. Question
===========

The SRAM columns stand side by side across the core, flush with its north
edge: the soft-input column at the west, the four posterior banks, the
lanes, then three check-message columns and the hard-decision macro. Every
fakeram has its pins on one edge, on M4, and M1 to M4 are blocked over the
macro, so any net that reaches a pin from the far side has to cross the
column on M5 to M7. The first placement was made twice, with the columns in
the planned orientation and with every column mirrored, to see which pin
edges the router prefers.

2. Runs
=======

Both variants ran the same netlist (CNU_COUNT 1, 103,281 cells after
synthesis) through floorplan, power grid, placement with scan stitching and
repair, and a global route for the congestion estimate, each with two
placement seeds. The planned variant (MY) faces the soft-input and posterior
pins east, towards the lanes, and the check-message pins west; the mirrored
one (R0) faces them the other way. The results are listed below; slacks are
at the slow corner, with ideal clocks.

==========  ====  ===========  ===========  =========  ==========  ==============
variant     seed  placed WNS   routed WNS   routed     congested   worst SRAM
                  (ps)         (ps)         TNS (ps)   gcell edges path (ps)
==========  ====  ===========  ===========  =========  ==========  ==============
MY          1     +35.7        -44.3        -629       1,123       +172.5
MY          2     +46.4        -112.7       -232       1,080       +207.3
R0          1     +38.3        -9.7         -10        3,175       +157.4
R0          2     +30.0        -163.1       -17,552    6,823       -70.1
==========  ====  ===========  ===========  =========  ==========  ==============

Congested gcell edges are those over the global router's adjusted capacity
(a quarter of each layer held back); every one of them still had free
tracks.

"Routed" means timed on the global routes before any repair on them. For
the second seeds the global router found 1,080 gcell edges over the adjusted
capacity by 1,111 tracks with the pins east, and 6,823 edges by 7,412
tracks with the pins west.

3. Finding
==========

The congestion maps (``01_orientation_my.png`` and ``01_orientation_r0.png``
beside this record) show the cause. With the pins facing west, each bank's
read and write buses must cross its own column to reach the lanes, and the
only horizontal layer over a macro is M6, so the overflow runs along the
posterior columns in horizontal bands. With the pins facing east, the buses
of the nearest banks reach the lanes without crossing a macro, and the heat
stays in the channel east of post3, the mouth of the lane region. The
placed slack is alike in both; the routed slack scatters from seed to seed
by more than the difference between the variants, so the choice rests on
the congestion, which is three to six times lower with the pins east, and
on the SRAM paths, of which one failed with the pins west.

The planned orientation (MY for the soft-input and posterior columns, R0 for
the check-message columns) is kept in ``flow/settings.tcl``.

4. Notes
========

The maps were drawn by ``scripts/congestion_map.py`` from the global router's
congestion report and the placed DEF of the second seeds. Detailed routing
was not run on these variants, so the remaining congestion of the chosen
one is judged in the later runs. A first comparison on the earlier netlist
with two check-node units (191,500 cells) pointed the same way (1,274
against 7,979 congested edges) but is not repeatable, since that netlist
is gone.
