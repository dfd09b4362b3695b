.. ============================================================================
.. 16_clock_gating.rst : clock gating of the check-node unit, release 1.3
.. ============================================================================

================================================
Run 16: clock gating of the check-node unit
================================================

1. Measurement before the change
================================

Release 1.2 (run 15) clocks most of the check-node unit on the ungated
``clk_core``. The unit's present gates cover 7,920 of its 20,896 flops,
and the other 12,976 take every edge, through the fill, the dump and
every cycle in which no frame waits. The measurement below was made from
the run 15 records and the release RTL before any RTL change.
``scripts/cnu_groups.py`` sorts every register of the unit into its group
by name, sums the sign-off's ``power/instances.tsv`` for each group, and
shares each tree buffer of ``clk_core`` among the groups by the flops below
it. Its output for run 15 is ``runs/16_groups.txt``.

The workload run of the sign-off testbench was simulated on the release
RTL with a probe on ``slot_start``. It starts 2,544 checks (48 checks in
each of 53 layers), and a check is in flight (slot cycles 0 to 65) in
38,142 of its 62,421 cycles, 61.1%. The activity check's workload run gives
the same counts. The power table is averaged over 63,070 clock edges.

1.1 Expected saving
-------------------

Each gate is expected to save the internal power of its flops and the
clock power below it, in proportion to the edges that it removes. The
flops of the ungated groups draw 1.52 to 1.60 uW each at any data
activity, while those behind the present gates, which take 4.1% of the
edges, draw 0.08 to 0.14 uW. So a flop's internal power is mostly per
clock edge, with about 0.02 to 0.08 uW that does not scale and makes the
figure below 0.2 to 0.7 mW optimistic. Switching power, the enable logic
and the new gates (about 1 uW each) are left out.

The table gives the planned window of each group, its edges on the
workload (window length times 2,544 checks, or the simulated count where
windows of consecutive checks overlap) and the expected saving at TT.

==================  ===========  ======  ==========  ========  =========
group               window       flops   new edges   removed   saving mW
==================  ===========  ======  ==========  ========  =========
unit control        0 to 52      102     37,683      40.3%     0.12
old history         0 to 6       840     17,808      71.8%     1.37
lane list           11 to 21     2,070   27,984      55.6%     2.61
U stream            22 to 29     140     20,352      67.7%     0.22
network 0 to 6      23 + 2n to   5,404   22,896      63.7%     7.61
                    31 + 2n              each
network 7           37 to 45     1,620   22,896      63.7%     2.28
message             39 to 46     400     20,352      67.7%     0.68
posterior list      40 to 50     1,920   27,984      55.6%     2.55
group merge         47 to 50     480     10,176      83.9%     0.95
total                            12,976                        18.38
==================  ===========  ======  ==========  ========  =========

The expected saving is 18.4 mW, 12.7 mW of it in flop internal power and
5.7 mW in the clock network, or 36% of the cells' 51.17 mW. With the
optimism above, 17.7 to 18.4 mW is expected. The target (15%) needs 7.68
mW.

The SRAM views charge their power at every clock edge whatever the chip
enable, so the soft-input and dump select changes do not move the
sign-off's power figure, and they are left out of the expected saving.

1.2 Idle coverage before the change
-----------------------------------

A flop's domain is the nearest clock gate above its clock pin in the run 15
netlist. While the block idles, the 13,616 flops on the ungated
``clk_core`` (53.8% of 25,321) take every edge: 12,976 in the check-node
unit, 269 in the schedule, 240 in the registers, 87 at the input port, 25
in the syndrome unit and 19 in the gate and reset logic. The 82 flops of
``clk_cfg`` run as well. With the unit gated, 640 flops outside it stay
on ``clk_core``.

1.3 Baselines
-------------

``.ci/run`` took 2,830 s on a clean clone of commit 7c2cc84 with an empty
HOME, on this machine while a layout, the mutant check and other jobs
ran beside it. The ten locked bench runs took 48.6 s and 52.8 s on the
release RTL in two passes on the same loaded machine.

2. Change
=========

Every register group of the check-node unit runs on a clock gate of its
own, open for the slot cycles of its window (block specification,
section 4.6). The 15 new gates and their enables are the whole of the
change inside the unit:

* the unit control (slot counter, check parameters, window registers and
  valid flags), open for cycles 0 to 52;
* the old-message history (0 to 6), the lane lists (11 to 21) and the U
  outputs (22 to 29);
* eight network gates, one for each start cycle 23 + 2n of the ECN
  chains, each shared by the ECNs that start then and by every delay stage
  pair whose data passes in the same nine cycles;
* the posterior message candidates (39 to 46), lists (40 to 50) and merge
  groups (47 to 50).

Each enable is one register that decodes the slot counter a cycle ahead,
ORed with the reset, and the two windows that start at cycle 0 also take
``slot_start``. The hold multiplexers of the U outputs and of the
posterior matches went, since their windows equal their load conditions.
The other load enables of the unit stay, because they load in only some
cycles of their window.

At the top, ``u_gate_banks`` now closes while a finished codeword waits
for the output macro, and opens again when the dump starts to read. A
soft-input read selects only the macros that hold the symbol's 24 bits,
600 reads for each macro in a fill against 960, and a dump read leaves the
high posterior macro deselected, 240 reads fewer for each bank. The
function at the ports is unchanged.

3. Checks
=========

3.1 Function
------------

The locked testbench passes its ten runs on the gated RTL with the figures
of release 1.2: 2,874 iteration cycles, a posterior loop of 54 cycles,
9,264 cycles a codeword and 62,421 workload cycles. The ten runs took
24.8 s and 28.2 s against 48.6 s and 52.8 s for the release RTL, timed in
turn on the same loaded machine. The simulator skips the registers behind
a closed gate, so the gated RTL runs faster. The unit benches drive the new lane gates from their own
slot counters and pass, and a list window opened a cycle late fails the
edge-lane bench.

3.2 Gates and selects
---------------------

The activity check (``tests/activity``) gained a rule for the window of
each new gate, in which an edge outside the window and a missing edge
inside it both fail, the rule of ``u_gate_banks`` during a dump wait, the
per-read and per-codeword select counts of section 4.5, and an idle
window. ``dump_wait`` is now a default run. The release 1.2 RTL fails
every run, with the lines below among others.

.. code-block:: text

   codeword 0: u_llr_in.u_soft_ram_0 has 960 reads in the fill, expected 600 for slot 0
   codeword 0: u_post_bank_0.u_ram_hi has 720 reads and 720 writes, expected 480 and 720
   u_gate_banks passed the edge of core cycle 12575 while the dump waited for the output macro
   idle window from core cycle 13718: 13722 of 25458 register bits took a clock edge, more than 10%

The gated RTL passes all six runs. Four new planted faults (a network
gate opened a cycle early, a fill read of both soft-input macros, the bank
gate held open in a dump wait, the list gate held open at rest) and a
stale clock table each fail, in ``make activity-check-bad``.

3.3 Idle clock coverage
-----------------------

Each activity run ends with 1,000 idle cycles after the last frame has
left, the run's ``scan_en`` pulse and the gates' hold. The register bits
behind each clock are counted from the RTL by ``scripts/clock_bits.py``.
On the netlist, ``make idle-clock`` holds the routed block idle for 1,000
cycles after reset and configuration and counts the registers whose clock
net rose. Its twin holds the unit's gates open and leaves one enable
undriven, and passes only when the check fails on both.

============================  ==================  ==================
design                        RTL (bits)          netlist (registers)
============================  ==================  ==================
release 1.2                   13,722 of 25,458    13,698 of 25,321
                              (53.9%)             (54.1%)
gated                         722 of 25,477       722 of 25,340
                              (2.8%)              (2.85%)
============================  ==================  ==================

The 722 are the 640 registers outside the unit on ``clk_core`` (schedule,
register file, input port, syndrome unit, gate and reset logic) and the
82 of ``clk_cfg``.

3.4 Release RTL against the gated RTL
-------------------------------------

``tools/eq_release.sh`` was run once. It compares the release 1.2 RTL
with the synthesized netlist of the gated RTL, with ``scan_en`` at 1 in
both so that every gate is open, after a reset of 16 cycles, with the
registers free. The netlist was first proved equal to the gated RTL in 30
s. The comparison with the release RTL ended as not equivalent after
1,185 s, refuting the chip enable of ``u_post_bank_3.u_ram_lo`` in the
first frame after the reset with an incomplete witness. The select logic
of the low macros did not change, so this is most likely a pair of
registers without reset that the search took apart, but it was not
resolved. With registers paired, 175 points differ, and the 64 listed are
the high posterior chip enables, the soft-input select registers and the
U output registers whose hold multiplexer went. A second job with the
soft-input and posterior chip enables cut ran out of its budget of 1,500
s, so the equality of the rest is not proved.

3.5 Mutants
-----------

The mutant check was run on the first gated RTL that passed the bench.
Its draw caught 27 of 30 over all modules and 17 of 20 in control logic,
against bars of 26 and 14, proved four equivalent and set one aside, so
the item passes and its pending row is gone. Of the six survivors, four
change only selects or gate edges (12, 15, 16 and 95) and are caught by
``make activity-survivors``, and two (93 and 97) change no output or
select in any reachable cycle, an argument given in the testbench
README, section 8. None lies in the new window decodes.

4. Layout
=========

The flow is that of release 1.2. The tree builder builds a tree below
each gate, and each gate is placed by the placer with its registers, so
the shared network gates sit in the middle of the network with trees
that reach every ECN and delay line of their window. The first gated
layout (commit 1112607 and later) failed only the sign-off's slew check,
on one input of the scan-enable tree at 320.2 ps against 320 ps, where
the global routes had shown it inside the repair margin. The ECO stage
now repairs slew and load again on the extracted wires, with the case
analysis on ``scan_en`` lifted. It found 49 slew violations against the 20%
margin and mended them with 33 resized cells and 39 buffers, and setup
and hold at the end of the flow did not change (commit
c744422). Run 16 is that layout, judged by ``make signoff`` on a fresh
clone with an empty build folder.

The stages of run 16 are given below, in ps, with the cells and macros
in um2.

=========  ======  ======  ====================  =======
stage      setup   hold    edges over capacity   area
=========  ======  ======  ====================  =======
place      +19.0   -14.8                         41,895
cts        +30.6   +5.1                          42,908
groute     -1.3    +5.0    1,356                 43,171
eco        +11.8   +7.1    1,356                 43,214
final      +11.6   +7.1    1,356                 43,214
signoff    +20.5   +6.7                          43,214
=========  ======  ======  ====================  =======

4.1 Area account
----------------

The cells of run 16 are compared with run 15 by class below, from the
final DEFs with the kit's cell sizes.

==================  ========  ========  ==========
class               cells 15  cells 16  area (um2)
==================  ========  ========  ==========
clock gates         19        34        +4.2
clock buffers       1,588     1,917     +56.0
registers           25,321    25,340    +10.7
hold cells (HB)     6,699     7,918     +71.2
hold buffers        4,359     4,363     -6.5
other logic         95,839    94,414    -129.6
total                                   +5.8
==================  ========  ========  ==========

The 19 new registers are the 15 window decodes and the four high-macro
selects of the posterior banks. The logic lost 1,425 cells, the removed
hold multiplexers and a smaller synthesis (105,585 cells against
106,808). The hold cells grew in the check-node network, where the delay
lines pass data from one network gate's pair of stages to the next
gate's, register to register, across two trees: 1,645 of them guard ECN
and delay-line inputs against 442 in run 15. Utilization stays at
70.25%, above the bar of 70%.

4.2 Clock tree and gate enables
-------------------------------

902 buffers below the 15 new gates draw 4.33 mW, and the 14 gates of
release 1.2 now have 600 buffers below them against 527. The enable of
each of the 34 gates is timed at SS against its own gate's clock arrival,
with no exception. On the sign-off's extraction at SS
(``scripts/loop_report.tcl``) the worst of them has +74.1 ps, at the
output gate, whose enable comes from the dump unit. The ECN and insertion
loops have +27.9 ps and +50.1 ps (+35.6 ps and +86.5 ps in run 15). Sign-off read a clock slew of
23.9 ps at TT (34.2 ps in run 15), a port skew of 10.7 ps on ``clk_core``
in functional mode and 22.1 ps in shift mode, and clocks, electrical and
timing checks passed in both modes.

5. Power
========

The sign-off reads 144.45 mW on the workload at TT, of which the cells
draw 35.71 mW against 51.17 mW in run 15, 30.2% less (estimate, since the
SRAM power rests on their typical-only views). ``runs/16_groups_gated.txt``
compares each group of the unit with run 15, written by
``scripts/cnu_groups.py`` from both sign-offs' power tables and netlists.
The groups with new gates saved 16.09 mW against the 18.38 mW expected in
section 1.1.

==================  ==========  ========  ==========
group               expected    saved     edges kept
==================  ==========  ========  ==========
unit control        0.12        -0.14     59.7%
old history         1.37        1.30      28.2%
lane list           2.61        2.36      44.4%
U stream            0.22        0.13      32.3%
network 0 to 6      7.61        6.63      36.3%
network 7           2.28        2.09      36.3%
message             0.68        0.54      32.3%
posterior list      2.55        2.29      44.4%
group merge         0.95        0.88      16.1%
total               18.38       16.09
==================  ==========  ========  ==========

Each gate passes exactly the edges of its window on the sign-off's
activity, so the shortfall comes from what the estimate left out. The
flops' internal power that does not follow the clock is 0.10 to 0.21 uW a
flop, not 0.02 to 0.08 uW, which accounts for about 1.4 mW, and the trees
below the new gates, which reach flops across the whole unit, about
0.9 mW. The unit control lost power, since its 117 registers are spread
over the unit and took 45 buffers of their own. Outside the groups, the
trunk above the unit's gates (+0.12 mW), the trees of the 640 registers
left on ``clk_core`` and of the top gates (+0.29 mW) and the logic
(+0.14 mW, more SLVT cells) took back 0.6 mW, for 15.46 mW in all.

By the sign-off's classes, the registers draw 16.70 mW (27.90 mW in run
15), the clock network 8.22 mW (12.65 mW), the logic 10.52 mW
(10.38 mW) and the hold cells 0.26 mW (0.24 mW). The SRAM select changes
do not move these figures, since the SRAM views charge their power at
every edge.

6. Sign-off and release
=======================

``make signoff RECORD=--record`` on a fresh clone of commit c744422 with
an empty build folder ended as below, and every own check passed with
each bad-input twin failing as it must, in 92 minutes.
``runs/signoff.csv`` was renewed by that run, and ``runs/16_spend.txt`` is
the spend report of the same build.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 602 s
   PASS  electrical   13 of 13 items passed, 1186 s
   PASS  slack        36 of 36 items passed, 1192 s
   PASS  power        4 of 4 items passed, 1590 s
   PASS  ir           2 of 2 items passed, 2135 s
   PASS  clocks       16 of 16 items passed, 2455 s
   PASS  drc          3 of 3 items passed, 3864 s
   PASS  mutants      2 of 2 items passed, 4084 s
   SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (``signoff run signoff/ldpc_dec.toml --release``) on the
same layout took 70 minutes and ended as below.

.. code-block:: text

   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run are compared with the targets below.

===============================  ====================  ==========  ==========
figure                           bar                   run 15      run 16
===============================  ====================  ==========  ==========
cell power                       at most 43.49 mW      51.17 mW    35.71 mW
``power_mw``                     at most 152.24 mW     159.92 mW   144.45 mW
setup at SS                      at least +10 ps       +16.5 ps    +20.5 ps
hold at FF, both modes           met                   +6.5 ps     +6.7 ps
shift setup at SS                met                   +159.9 ps   +145.4 ps
ECN loop at SS                   met, no exception     +35.6 ps    +27.9 ps
insertion loop at SS             met, no exception     +86.5 ps    +50.1 ps
clock-gate enables at SS         met, no exception                 +74.1 ps
hold cells (HB1 to HB4)          at most 14,000        6,699       7,918
SLVT cells                       at most 18,544        11,908      15,585
utilization                      under 70%             70.25%      70.25%
IR drop, VDD / VSS               at most 3%            2.15/2.37%  2.19/2.20%
clock slew at TT                 at most 60 ps         34.2 ps     23.9 ps
idle clock coverage, netlist     at most 10%           54.1%       2.85%
mutants, all                     at least 26 of 30     25          27
mutants, control                 at least 14 of 20     16          17
ten bench runs                   under 40 s            48.6 s      24.8 s
CI on a clean clone              no slower             2,830 s     2,914 s
===============================  ====================  ==========  ==========

7. Open and unchecked
=====================

* Utilization is 70.25%, above the bar of 70%. The gating added 5.8 um2
  in all (section 4.1), and no new attempt was made, so the limits found
  in release 1.2 stand.
* The two CI times were taken with different jobs beside them (section
  1.3), so the 3% between them does not show that CI is slower or faster.
  CI now also runs the dump-wait run and the clock table of the activity
  check.
* The comparison of section 3.4 refuted one low posterior chip enable
  with an incomplete witness, which was not resolved, and did not prove
  the rest equal.
* Survivors 93 and 97 are argued, not proved, to change no output.
* The bench times were taken on a loaded machine, in turn with the
  release RTL.
* The idle coverage on the netlist covers one idle window after
  configuration, and the RTL check one window at the end of each run.
