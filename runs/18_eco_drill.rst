.. ============================================================================
.. 18_eco_drill.rst : metal-only ECO drill on the spare cells
.. ============================================================================

================================================
Run 18: metal-only ECO drill
================================================

1. Planted bug
==============

The drill lays out a copy of the release RTL with a planted bug as its
base and mends the base in metal alone, on the spare cells of release 1.4
(run 17). It qualifies the ECO stage and is not a release. ``make
eco-drill`` rebuilds it from committed files and stays out of CI.

The bug (``tests/cases/eco_drill/rtl_bug.patch``) is in the output unit
on ``clk_core``. The last-beat flag is a two-stage pipeline in the release
RTL, set when the word of beat 89 is fetched. The bug drops the first
stage and takes the flag from the word being pushed, so it marks the word
after the last one.

.. code-block:: text

   -    last_q       <= {last_q[0], issue && fetch_count == 7'(BEATS - 1)};
   +    last_q[1]    <= push && fetch_count == 7'(BEATS);

Beat 89 then carries ``dec_last`` only when beats 88 and 89 are read in
successive cycles, and most frames never end. The fix needs the dropped
register and its compare logic again. The locked testbench fails all ten
runs on the faulty copy (``make drill-bench-fails``), for example:

.. code-block:: text

   workload     FAIL       1.32
       BENCH FAIL at 5732.706 ns, core cycle 6882: dec_last is 0 on beat 89
       BENCH FAIL at 88800.090 ns, core cycle 106603: workload: 540 output beats still missing after 106551 cycles
   reset_core   FAIL       2.95
       BENCH FAIL at 5749.366 ns, core cycle 6902: dec_last is 0 on beat 89
       BENCH FAIL at 5886.379 ns, core cycle 7066: register 07 after a core reset and one frame reads 00000000, expected 00000001

2. Base
=======

The base is the whole layout flow of release 1.4, with the same settings
and spare lattice, run on the faulty copy (``make drill-base``). It holds
137 complete groups of 2,603 free spares (1.60% of the standard-cell
area, worst reach 26.30 um), and the flow's own timing reads setup
+11.55 ps at SS and hold +8.14 ps at FF in functional mode, and +163.65
and +2.91 ps in shift mode. A rebuild from scratch gave the same DEF, and
a fresh derivation gave the committed patch again (``make
eco-patch-check``).

3. Patch
========

``scripts/eco_patch.py`` compared the base's final netlist with the
release RTL synthesized by the same script. Only ``u_dec_out.last_q[1]``
changed its next state, and ``u_dec_out.last_q[0]`` is new. Walking back
from both through the fixed netlist, nine nets were paired with base nets
of the same function by 4,096 random patterns (five as they are, four as
complements), and the logic left between them was mapped onto eight
spare gates of five kinds and one spare flop. The patched base netlist
was proved equal to the release RTL in 28 s before the patch was
written (``tests/cases/eco_drill/metal_fix.patch``). A planted input left
on its tie failed the same proof (``make eco-patch-bad``).

The spares used are listed below with the mean and longest distance from
each to the pins that it connects.

=====================  ==============================  =======  =======
spare                  function                        mean um  max um
=====================  ==============================  =======  =======
spare_c23_r11_flop1    ``u_dec_out.last_q[0]``         1.3      2.2
spare_c23_r11_inv4     inverter into ``last_q[1]``     10.7     19.2
spare_c23_r11_nor2     NOR2                            13.3     20.4
spare_c22_r11_and2     AND2                            11.8     15.1
spare_c23_r11_and2     AND2                            18.8     36.4
spare_c22_r13_and2     AND2                            28.1     36.4
spare_c23_r13_and2     AND2                            20.5     24.0
spare_c23_r11_nand2    NAND2                           10.4     22.2
spare_c23_r11_aoi21    AOI21                           10.2     18.7
=====================  ==============================  =======  =======

The spare flop takes the register's name and is clocked from
``clknet_leaf_9__027452_``, the nearest leaf behind the output unit's
clock gate (0.8 um from its nearest sink). It joins that leaf's scan
chain between ``u_dec_out.address_q[0]`` and ``u_hd_dump.pack[59]``, so
that chain gains one flop and one inversion. The patch touches 26 nets
with 339 um of half-perimeter, against the stage's limits of 32 spares
and 2,500 um.

4. ECO stage
============

``flow/eco_metal.tcl`` applied the patch to the base's final database
(``make eco-metal``), took off the two branches to pins that left their
nets, and routed the changed nets with every other net held as special
wiring. The DEF comparison of base and result gives the figures below.

==============================  ===========================================
figure                          result
==============================  ===========================================
components                      296,985, unchanged but for one rename
nets rerouted                   26 of 138,376 (9 new, 17 rewired)
layers touched (nets)           M1 23, V1 23, M2 26, V2 24, M3 24, V3 20,
                                M4 20, V4 18, M5 18
M6 to M9 and their vias         unchanged
router violations               0
delay spares for hold           none needed
run time                        96 s, and 15 s for the GDS
==============================  ===========================================

The stage timed the result on its own extraction, at SS for setup and FF
for hold, in ps.

=======  ===========  =======  =======
mode     check        base     ECO
=======  ===========  =======  =======
func     setup, SS    +11.55   +11.55
func     hold, FF     +8.14    +8.14
shift    setup, SS    +163.65  +163.65
shift    hold, FF     +2.91    +2.90
=======  ===========  =======  =======

The new path is short and never the worst. The stage's refusals were
each seen once on a bad patch (``make eco-metal-bad``): a cell line that
resizes a spare NAND2 is refused as a change of a base cell, a tied
level carried through six spares across the die exceeds the wire limit
(2,688 um), and a spare delay cell put ahead of the worst setup endpoint
misses setup at SS by 99.58 ps. The DEF comparison fails on a moved fill
cell and on a changed M6 wire.

5. Sign-off of the changed layout
=================================

``signoff/ldpc_dec_eco_drill.toml`` includes the locked limits and the
release's modes, macros, scan and power, and judges the ECO's DEF and
GDS against the release RTL and its synthesized netlist. Its ``[frozen]``
section starts from the base's final DEF and keeps ``base_layers``,
``pins``, ``pin_order`` and ``outline`` and the layers M6, V6, M7 and V7.
It was run with ``--only logic,timing,layout,decks,gatesim`` (``make
drill-signoff``) on a fresh clone of commit f9990c7 whose drill was built
from scratch, since the bench, coverage and mutant checks are those of
the release run. Every check that it ran passed, and the verdict is
SIGNOFF PARTIAL, as it must be for a run that leaves groups out.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 269 s
   PASS  lvs          7 of 7 items passed, 623 s
   PASS  equiv        6 of 6 items passed, 642 s
   PASS  slack        36 of 36 items passed, 1058 s
   PASS  rtl          7 of 7 items passed, 1574 s
   PASS  gatesim      20 of 20 items passed, 2719 s
   PASS  routing      6 of 6 items passed, 2766 s
   PASS  drc          3 of 3 items passed, 3410 s
   SIGNOFF PARTIAL ldpc_dec_eco_drill (not signed off): 23 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, rebuilt, levels, goals, faults, record

The frozen check found no change in ``base_layers``, ``pins``,
``pin_order``, ``outline``, M6, V6, M7 or V7, and counted 26 nets
rerouted, no cell resized or moved, and one cell added and one removed,
which are the spare flop under its new name. The locked testbench passed
on the changed netlist in gate simulation, and equiv and rtl proved it
against the release RTL with ``scan_en`` at 0. Sign-off's own timing of
the changed layout is given below, in ps. Paths through an SRAM rest on
the typical-only views and are estimates, and none of the worst paths
below touches one.

=======  ===========  =======  ==================================================
mode     check        slack    path
=======  ===========  =======  ==================================================
func     setup, SS    +17.7    an ECN entry to a posterior lane candidate
func     hold, FF     +3.6     ``dec_ready`` to ``u_dec_out.frame_out_event``
shift    setup, SS    +175.5   a register-port address to a register of the file
shift    hold, FF     +3.6     as in func
=======  ===========  =======  ==================================================

Power on the workload was 144.72 mW (estimate).

6. Run times
============

The drill was built from a fresh clone with an empty build folder on 4
threads. The times are given below.

==================================  =========
step                                time
==================================  =========
faulty RTL and its bench runs       about 1 min
base, synthesis and layout          5.5 min
fixed netlist, synthesis            1 min
patch derivation and proof          53 s
ECO stage, with its GDS             111 s
bad patches and comparisons         about 6 min
all of the above                    917 s
drill sign-off                      3,445 s
==================================  =========

7. Open and unchecked
=====================

* The project's own checks were not run on the changed layout.
  ``spare-check`` fails on it by design, since it holds every spare free,
  and scan-flush was not run, so the changed chain was flushed only by
  the stage's netlist and not at gate level.
* The hold mending with spare delay cells was not needed by the drill.
  It was exercised on a development layout, where three scan links were
  bypassed and two spare delay cells restored hold from -2.76 to
  +4.28 ps, not on a committed case.
* Hold at FF in shift mode was +2.91 ps in the base by the flow's own
  extraction, under the stage's margin of 4 ps. An endpoint that was
  already below the margin in the base is left as it was while it meets
  hold and has lost at most 0.5 ps. Every other endpoint below the margin
  is mended or refused.
* The router sees the held clock nets at the default spacing, not at
  their non-default rule's double spacing.
