.. ============================================================================
.. 14_release_1_1.rst : empty SRAM cells, mutant limits, release 1.1
.. ============================================================================

=====================================================
Run 14: empty SRAM cells, mutant limits, release 1.1
=====================================================

1. Run
======

Release 1.0 (run 13) had two open items, 302 M4 markers in drc and 25
of 30 mutants against a bar of 26. This run takes both to their cause.
The RTL, constraints and layout scripts are those of run 13. Only the
stream-out changed, so the layout is run 13's.

The checks ran in three steps. First the stream-out change was applied
to the DEF of run 13, and drc ran alone on the new GDS in the default
draw of windows (with lvs) and in the draws of ``--seed 1`` and ``--seed
2``, each with its own output folder. Then the mutant check ran alone
with ``patience = 30``. Last, commit b8bdbba was cloned afresh with an
empty build folder, and ``make signoff RECORD=--record`` built the
layout, wrote the views, ran the whole sign-off with four cores, wrote
``runs/signoff.csv`` and ran the own checks and their bad-input twins.
The release run, ``signoff run signoff/ldpc_dec.toml -D flow=build/flow
-j 4 --release``, then judged the same layout.

2. drc
======

Run 11 sorted every M4.S.2 and M4.W.5 marker of eleven window draws by
the shapes at its place. All lay at SRAM signal pins, between shapes of
the fakeram abstract: a 24 nm pin 24 nm from the supply strip in line
with it (rule 40 nm), and an unused pin 24 nm wide (rule 44 nm). It
concluded that the check counted the kit's abstract by itself, that no
flow change could move a marker, and listed the item as a fault of the
command, with ``scripts/check_macro_edges.py`` standing in.

That conclusion was wrong. The stream-out read the LEF files with the
setting that always draws LEF geometry, so the three fakeram cells of the
delivered GDS held the abstracts' pins and obstructions (486, 249 and
194 shapes on the M4 pin layer of ``fakeram_256x128``, ``fakeram_256x64``
and ``fakeram7_128x64``, and 269, 141 and 140 on M4). The kit ships these
macros with no layout, so every one of those shapes came from the
project's own stream-out. The sign-off command takes a kit macro without
a layout as a black box, judged by its LEF pins, but with shapes in its
cell it judged the macros as laid out. Its lvs report of run 13 said so
("traced to their pins, and not checked inside").

The stream-out now clears the fakeram cells and writes them empty,
referenced by name and placed as in the DEF. Any other empty cell still
stops it. On the run 13 DEF, drc and lvs both noted the three macros as
black boxes with no layout, taken as their LEF pins, and drc passed in
every draw.

The marker counts of the two rules are compared below, in 134 of the
die's 667 windows per draw.

=======================  ==========  ==========  ==========
draw                     M4.S.2      M4.W.5      drc
=======================  ==========  ==========  ==========
default, run 13          238         64          open
default, run 14          0           0           pass
``--seed 1``, run 14     0           0           pass
``--seed 2``, run 14     0           0           pass
=======================  ==========  ==========  ==========

The markers in the rules that stock blocks also break, which the command
counts but does not judge, fell from 143,876 to 143,397 in the default
draw, since the abstract's shapes are gone. The drc row of
``signoff/pending`` is removed. The stand-in check, its bad-input twin
and ``scripts/sram_pin_markers.py``, which sorted markers by the
abstract's shapes in the GDS, are retired, since the command now judges
the wiring against the macro pins itself.

3. Mutant analysis
==================

The mutant check replaces a mutant that a proof shows to change no
output, and sets aside one that changes only a RAM's pins while idle.
For the five survivors over all modules, and the four in control logic,
both steps stopped at their CPU limits. The proof (signal correspondence,
then a sequential prover, 20 s of CPU) printed nothing. The set-aside
step (a property-directed prover, 42 s of CPU) reached the frames listed
below, as the last line printed before the limit. Neither step printed a
trace.

========  =======  =================  =================
mutant    draw     run 13             run 14
========  =======  =================  =================
10        all      frame 29, 31.2 s   frame 29, 33.5 s
12        all      frame 14, 4.9 s    frame 8, 2.8 s
13        all      nothing printed    nothing printed
14        all      frame 129, 34.3 s  frame 129, 37.2 s
30        all      frame 143, 34.9 s  frame 143, 33.5 s
94        control  frame 4, 28.5 s    frame 4, 30.3 s
97        control  frame 12, 6.6 s    frame 21, 8.4 s
99        control  frame 29, 31.3 s   frame 29, 34.9 s
105       control  nothing printed    nothing printed
========  =======  =================  =================

The configuration's ``patience``, which multiplies the command's
time-outs, was raised from 3 to 30 for one run of the mutant check alone
on six cores. The run took 595 s. Both CPU limits stayed at 20 s and
42 s, and every verdict matched run 13: 25 of 30 over all modules, 16 of
20 in control logic, mutant 110 set aside. The setting changes nothing
here, so ``patience`` stays at 3.

The mutant row of ``signoff/pending`` now starts with 'tool:' and quotes
these limits. The activity check stands in for 10, 13 and 14, and the
arguments of the testbench README (section 8) for 12 and 30.

4. Layout
=========

The fresh clone built a DEF byte-identical to run 13's, so every stage
figure of the flow is unchanged: +47.0 ps setup at SS and +13.3 ps hold
at FF in the flow's own final timing, 72.3% utilization, and no
violation left by the detailed router. The GDS differs from run 13's only
in the three SRAM cells, and from the GDS of section 2 only in its
header's date. The pictures are unchanged.

At global route the router counted 1,362 gcell edges over their
adjusted capacity, by 1,410 tracks in all, and reported that every one of
them still had free tracks (its own line is quoted in ``tools/README.rst``,
section 4). The adjustment of 0.25 on M2 to M7 holds a quarter of each
edge's tracks back for the detailed router, so these edges use part of
that reserve, and no edge is over its full capacity.

5. Sign-off results
===================

The figures below are sign-off's, on its own extraction. Every timing,
power and clock figure equals run 13's, as the layout does.

=====================  =============  =============  ========================
figure                 run 13         run 14         limit
=====================  =============  =============  ========================
setup, func, SS        +58.6 ps       +58.6 ps       0
hold, func, FF         +12.3 ps       +12.3 ps       0
setup, shift, SS       +232.8 ps      +232.8 ps      0
hold, shift, FF        +12.3 ps       +12.3 ps       0
clock pin slew, TT     35.7 ps        35.7 ps        60 ps
port skew, clk_core    10.3 ps (FF)   10.3 ps (FF)   41.7 ps
IR drop, VDD and VSS   2.08%, 2.23%   2.08%, 2.23%   3%
power, workload, TT    161.5 mW       161.5 mW
die area               63,685 um2     63,685 um2     63,686 um2 (goal)
M4 markers (drc)       302            0              0
mutants, all modules   25 of 30       25 of 30       26, listed
mutants, control       16 of 20       16 of 20       14
=====================  =============  =============  ========================

Paths into the SRAMs rest on their typical-only views, and those figures
are estimates. The verdict of ``make signoff`` was::

    PASS  lvs          7 of 7 items passed, 1131 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64
    PASS  drc          3 of 3 items passed, 4484 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64
            note: the deck ran on 134 of the die's 667 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 4891 s
    SIGNOFF OPEN ldpc_dec (not signed off): 27 passed; open: mutants;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, because this run wrote the
record. The 19 figures it wrote equal run 13's, so ``runs/signoff.csv``
is unchanged. ``make`` exited 0 after 100.7 minutes.

6. Loop paths and bench figures
===============================

``scripts/loop_report.tcl`` timed the two one-cycle loops on the final DEF
with this run's SS parasitics, with no exception on them::

    ecn_bubble       registers   144  worst setup slack    102.2 ps
    post_insertion   registers  1800  worst setup slack    147.7 ps

The workload run of the bench check printed 2,874 iteration cycles, a
posterior loop of 54 cycles, 62,421 workload cycles and 9,264 cycles a
codeword, as in run 13, against bounds of 2,950 and 64 cycles.

7. Own checks
=============

Every own check passed in ``make signoff``, and each bad-input twin saw
its check fail. The SRAM edge check is retired (section 2).

=====================  ==============================================  ========
check                  figure                                          result
=====================  ==============================================  ========
bank schedule          clean, package current                          pass
floorplan, final DEF   macros, pins, layers, 17 chains                 pass
scan shift             17 chains, 0 mismatches                         pass
reset from X           4 control outputs known and at their values     pass
measure                SLVT 24.9%, insertion and skew at each corner   pass
views                  LEF, Liberty at SS and FF, SDC, copies          pass
activity               5 runs, selects and gates                       pass
activity survivors     10, 13, 14, 97, 105 caught, a blank change not  pass
=====================  ==============================================  ========

8. Release run
==============

The release run judged the same layout with the release bars, under
which an open item fails. It compared all 21 figures with the record that
``make signoff`` had just written, and ended after 84.5 minutes as::

    PASS  drc          3 of 3 items passed, 4634 s
    FAIL  mutants      1 of 2 items passed, 5036 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ldpc_dec (not signed off): 28 passed; failed: mutants;
        not applicable: frozen, antenna, rebuilt, levels, faults

The failure is the open item of section 3, with the same count and the
same survivors. Release 1.1 is therefore the layout of commit b8bdbba,
and it is not signed off.

9. Open items
=============

The mutant bar is missed by one after four attempts: the SRAM probes of
run 13 (withdrawn), the port-level runs, the activity check, and the
tenfold patience of this run. The row stays in ``signoff/pending`` with a
reason that starts with 'tool:'. The activity check's ``dump_wait`` run
still fails on a weakness listed in the block specification (section 6),
and is kept out of the default runs.
