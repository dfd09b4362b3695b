.. ============================================================================
.. 20_register_port.rst : register-port repair and bubble-sum loop report
.. ============================================================================

================================================
Run 20: register-port repair, release 1.6
================================================

1. Register port after a reset
==============================

The register port repeated an acknowledged access after a reset. Either
reset clears ``cfg_if``'s request and acknowledge state, and a
``cfg_req`` that the user still held after its ``cfg_ack`` then met the
start condition again. The block took the fields from the pins a second
time, so it wrote values put there after the acknowledge, or it
acknowledged the old access into the user's next one, whose read of ID
then returned 0.

The repair (0878f41) adds one register, ``ack_seen``, that is set while
``cfg_ack`` is 1 and cleared at an edge where ``cfg_req`` is sampled at
0, and blocks the start while it is set. It has no reset, since either
reset may fall between the acknowledge and the fall of ``cfg_req``, and
the interface now asks for ``cfg_req`` at 0 on one edge after power-up
(interface specification, sections 3.1 and 4.2). An access cut by a reset
before its acknowledge is still carried out again.

The unit bench gains ``test_reset_after_ack`` (e2ab867): 195 accesses
whose ``cfg_req`` stays high after the acknowledge while the fields
change, with the core reset, the register-port reset or both falling 0 to
4 cycles after the acknowledge, ``cfg_req`` lowered 0 to 12 cycles after
the pins rise, and the next access raised at once or 1 to 4 cycles later.
On the ``cfg_if`` of 6aced67 every seed fails (610 to 661 errors a seed),
for example:

.. code-block:: text

   ERROR 160736.000 ns: core reset 0 cycles after cfg_ack, cfg_req held 2 cycles after it: next access, a write of 0xf93c900f to 0x0d, left 0x00000000
   ERROR 161456.000 ns: core reset 0 cycles after cfg_ack, cfg_req held 3 cycles after it: cfg_ack rose 2 times for one access, the held cfg_req was carried out again
   0 passed, 6 failed

On the repair all six seeds pass, with 169 resets that ended while
``cfg_req`` was still held and 26 that it outlived (seed 1). With
``ack_seen`` cleared by the reset, in a scratch copy, seeds 1 and 2 fail.

2. Loop report
==============

``scripts/loop_report.tcl`` timed the ECN loop to the column pointers
only, while the compare writes the bubble sums, the output entry and the
active flag in the same cycle. The ECN loop now ends at every register
that this cycle writes (``candidate0``, ``candidate1``, ``c_entry``,
``column0``, ``column1``, ``active``; 1,176 registers against 144), and
the insertion loop adds the list's valid bits (1,920 registers).

3. Layouts
==========

3.1 ldpc_dec
------------

The release was laid out afresh from the repaired RTL with the flow and
settings of release 1.4. The stages are compared below with run 17 (flow
timing at SS and FF, ps).

.. code-block:: text

   stage      setup 17    setup 20    hold 17     hold 20     edges over, 17/20   area 20
   place      +9.0        +7.6        -14.8       -14.7                           42,318
   cts        +9.9        +15.5       +5.3        +5.4                            43,126
   groute     +0.1        -28.2       +5.5        +8.1        1,413 / 835         43,267
   eco        +11.6       +9.8        +8.2        +8.1                            43,285
   final      +11.4       +9.6        +8.2        +8.1                            43,285

Global routes came out 28 ps short, against +0.1 in run 17, and the ECO
stage closed them on the extraction with no router violation. Fewer gcell
edges were over the adjusted capacity (835 against 1,413), each with
free tracks.

3.2 ldpc_dec_compact
--------------------

The repaired RTL laid out afresh in the derivative's outline did not
close. Global routes after repair missed setup by 135.6 ps (against
-47.4 ps in run 19), on paths inside a posterior lane whose launch clock
arrived 72 ps after its capture clock (``u_post_lane.candidate`` to
``new_list``). The ECO stage ended at -125.4 ps with 1,786 failing
endpoints, and its rerouting still had 136 router violations, mostly
shorts on M4 and M5, when the run was stopped. This is the margin over
the posterior columns that stopped the derivative's drill in run 19: a
netlist one register different places and routes worse.

The derivative therefore takes the repair in metal on release 1.5's
layout. The base is laid out from the RTL with the repair taken out
(``tests/cases/eco_register_port/rtl_bug.patch``), and its final DEF
equals release 1.5's (sha256 42a834912ddd9f44...). The first derivation
mapped the changed start enable into a new AO22 for each of the 41
request-field registers: 48 spares and 13,332 um of touched nets, over
the stage's limits of 32 and 2,500. ``scripts/eco_patch.py`` now keeps
the base's gates in a changed register's D cone where both netlists drive
a net with the same gate, and moves only the differing inputs. The second
derivation took 7 spares and 223 um, but left 195 cells beyond 30 um of a
complete spare group (worst 36.32 um), since it emptied two groups at the
south-west corner. Spares now come first from groups whose cells stay
within reach of another complete group.

.. code-block:: text

   Spares by function: and2 1, aoi21 2, flop 1, inv 1, nor2 2
   Limits of the metal-only stage: 7 of 32 spares, 291.5 of 2500 um
   eco_confirm.sh: PASS build/compact/eco_register_port/eco_patch/patched.v equals the RTL (42 s)

The patch (``tests/cases/eco_register_port/compact/metal_fix.patch``)
renames spare flop ``spare_c02_r00_flop0`` to ``u_cfg_if.ack_seen``,
clocks it from the nearest leaf of ``clk_cfg`` and stitches it into that
leaf's chain, and takes six gates of groups ``c02_r00`` and ``c00_r00``.
The new start enable (AND2x2) and its complement (INVx4) each drive the
41 request-field multiplexers that the old enable drove. The ECO stage
rerouted 22 of 135,321 nets on M1 to M5 and V1 to V4 in 114 s, with M6
to V9 unchanged.

.. code-block:: text

   mode   check        base_ps     eco_ps
   func   setup SS        5.80       5.80
   func   hold FF         6.47       6.36
   shift  setup SS       98.80      97.00
   shift  hold FF         6.47       6.36

The spare check on the mended layout, with the patch named, passes: 7
spares taken in 2 groups, 126 complete groups, worst reach 29.16 um, and
the spares 1.52% of the cell area. Run on the base DEF with the same
patch, it fails as it must (the renamed flop is still there, exit 2, and
with the rename left out, "every spare that the patch takes is in use"
fails on six spares).

4. Sign-off of ldpc_dec
=======================

``make signoff RECORD=--record`` ran on a fresh clone of commit e2ab867
with an empty build folder, with the derivative's base and ECO being
built beside it for part of the time. The layout and views were built by
it in five minutes, and the sign-off run took 5,035 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1667 s
   PASS  ir           2 of 2 items passed, 2097 s
   PASS  drc          3 of 3 items passed, 4767 s
   PASS  mutants      2 of 2 items passed, 5035 s
   SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then stopped at the activity check, whose clock table
(``tests/cases/activity/clock_bits.txt``, generated) still gave 82
``clk_cfg`` bits against 83 in the repaired RTL. The table was
regenerated (df0735c), the clone was brought to that commit, which
changes no input of the layout or of the sign-off, and ``make own-checks
own-checks-bad`` ran whole on the same layout and passed, each twin
failing as it must. The release run (``--release``) was not made.

.. code-block:: text

   figure                           bar                   run 17      run 20
   setup at SS, func                at least +10 ps       +15.3       +18.5
   hold at FF, both modes           met                   +8.2        +8.0
   setup at SS, shift               met                   +171.5      +108.1
   ECN loop at SS (pointers only)   met                   (+33.4)     +25.5 (+38.2)
   insertion loop at SS             met                   +84.2       +50.5
   clock-gate enables at SS         met                   +58.8       +75.7
   cell power (power less macros)   at most 36.42 mW      35.63       35.19
   power_mw                         reported              144.37      143.90
   hold cells (HB1 to HB4)          at most 14,000        9,519       6,165
   SLVT cells                       at most 18,544        13,955      13,411
   static IR drop, VDD / VSS        at most 3%            2.08/2.17%  2.17/2.08%
   clock slew at TT                 at most 60 ps         25.3        29.0
   port skew, func SS               at most 41.7 ps       8.9         8.9
   idle clock coverage, netlist     at most 10%           2.85%       2.85%
   spare reach, worst cell          at most 30 um         26.24       26.51
   utilization, with spares         under 70%             70.43%      70.37%
   mutants, control mutants         26 of 30, 14 of 20    27, 17      27, 17

The ECN loop of run 17 was timed to the pointers alone; in run 20 its
worst path ends at a bubble sum (``g_forward[5].u_ecn.column0[0]`` to
``candidate1[10]``), 12.7 ps below the worst pointer path of the same
layout. The insertion loop's worst path runs from a posterior lane's
``group_valid`` to its list. Both loops and the gate enables are timed
with no exception on sign-off's SS parasitics. The bench figures (2,874,
54, 9,264 and 62,421 cycles) are unchanged.

5. Sign-off of ldpc_dec_compact
===============================

The mended layout was built by ``make OUTLINE=ldpc_dec_compact layout``
on a fresh clone of commit 24726ec with an empty build folder: the base
(final DEF sha256 42a834912ddd9f44..., equal to release 1.5's), the
patch derived again and equal to the committed one, and the ECO stage
(final DEF sha256 bf8b96411b9d442b..., the same as in the working tree).
The clone was then brought to commit df0735c, which changes no input of
the layout, and ``make OUTLINE=ldpc_dec_compact signoff RECORD=--record``
found the layout up to date, wrote the views and ran the whole sign-off
and the own checks. The sign-off run took 4,827 s:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 390 s
   PASS  rtl          7 of 7 items passed, 1691 s
   PASS  gatesim      20 of 20 items passed, 3952 s
   PASS  drc          3 of 3 items passed, 4438 s
   PASS  mutants      2 of 2 items passed, 4827 s
   SIGNOFF PASS ldpc_dec_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen found no change of the base layers, pins, pin order, outline, M6,
V6, M7 or V7 against the base. Equiv and rtl proved the mended netlist
equal to the release RTL, and the locked testbench passed on it in gate
simulation. The figures are those of run 19 but for the hold slack at FF
(+6.1 against +6.2 ps) and the spare reach (29.16 against 25.92 um, with
the two groups in use left out). The ECN loop, timed to every register
that its compare writes, has +24.4 ps (+36.4 ps to the pointers alone),
the insertion loop +44.2 ps and the gate enables +51.1 ps, with no
exception, on sign-off's SS parasitics. Every own check passed on the
mended layout, the spare check with the patch named, and each bad-input
twin failed as it must; ``make signoff`` exited 0. The release run
(``--release``) was not made.

6. CI
=====

CI (``.ci/run``) on a clean clone of commit 54dede8 with an empty HOME,
alone on the machine, passed in 3,360 s against 2,469 s for release 1.5
(6aced67). The derivative's layout now builds its base, derives and
proves the patch and runs the ECO stage, beside the release's layout. A
first attempt stopped at once: under ``make -j`` the ECO stage's stamp
asked for the base's database before the patch check had laid the base
out, and the two steps now run one after the other (b1511f2). A second
attempt was void: a sign-off process of the stopped attempt had survived
and emptied the new clone's function folder. The run above was started
after every such process had ended.

7. Not done or open
===================

* The release run (``signoff run ... --release``) was not made for
  either outline; ``make signoff`` passed for both.
* CI leaves 240 s under its bar of 3,600 s.
* ``make OUTLINE=ldpc_dec_compact all`` lays the repaired RTL out afresh
  in the derivative's outline, which does not close (section 3.2). Only
  the mended layout is signed off.
* The derivative's own ECO drill stays undone (run 19, section 6).
* The ECO drill of run 18 runs at commit 6aced67: its committed patch
  names nets and spares of a base laid out from the RTL before the
  repair, and no new patch was derived for it.
* ``ack_seen`` has no reset, and the interface asks for ``cfg_req`` at 0
  on one ``clk_cfg`` edge after power-up (block specification, section
  6). No bench holds ``cfg_req`` at 1 through power-up.
