.. ============================================================================
.. 13_release.rst : signed edge lane, sign-off and release run
.. ============================================================================

=====================================================
Run 13: signed edge lane, sign-off and release run
=====================================================

1. Run
======

The decoding check of run 12 changed the edge lane to the signed
difference and the chain ECNs to U_k on their rows (block specification,
sections 3.4 and 3.6). The new lane brings the cells to 15,974.5 um2,
against 15,351.9 um2 in the trial that set the outline, and the floorplan, which sized the core from the synthesized area, grew the die to
282.96 by 228.96 um, past the frozen outline. The flow now takes the core
from its settings (276.48 by 222.48 um), reports the starting utilization
(66.6%) and stops above 70%.

Commit 6f27c93 was cloned afresh with an empty build folder, and ``make
signoff RECORD=--record`` built the layout, wrote the views, ran the whole
sign-off with four cores, wrote ``runs/signoff.csv`` and ran the own checks
and their bad-input twins. ``make`` exited 0. The release run,
``signoff run signoff/ldpc_dec.toml -D flow=build/flow -j 4 --release``,
then judged the same layout. A layout built in a worktree of the same
sources earlier gave a byte-identical DEF.

2. Layout
=========

The stages of the flow are compared below with run 10, the last layout of
the unsigned lane, in the flow's own timing (SS setup, FF hold, ps).

=============  ==============  ==============
stage          run 10          run 13
=============  ==============  ==============
placement      +37.2 / -14.6   +64.2 / -14.1
global route   +58.7 / +15.0   +58.2 / +15.0
final          +60.0 / +4.6    +47.0 / +13.3
utilization    71.5%           72.3%
=============  ==============  ==============

The placement estimate at global route read -48.5 ps on the new lane,
against +37.2 ps before, and the repairs of the tree and route stages
recovered it. The global router left 1,362 gcell edges over their
adjusted capacity (1,484 in run 10), all with free tracks, and the
detailed router ended with no violation.

3. Sign-off results
===================

The figures below are sign-off's, on its own extraction. None of the
worst paths passes through an SRAM.

=====================  =============  =============  ========================
figure                 run 10         run 13         limit
=====================  =============  =============  ========================
setup, func, SS        +59.6 ps       +58.6 ps       0
hold, func, FF         +2.0 ps        +12.3 ps       0
setup, shift, SS       +272.9 ps      +232.8 ps      0
hold, shift, FF        +2.0 ps        +12.3 ps       0
clock pin slew, TT     38.4 ps        35.7 ps        60 ps
port skew, clk_core    8.6 ps (FF)    10.3 ps (FF)   41.7 ps
IR drop, VDD and VSS   2.18%, 2.28%   2.08%, 2.23%   3%
power, workload, TT    160.3 mW       161.5 mW
die area               63,685 um2     63,685 um2     63,686 um2 (goal)
M4 markers (drc)       310            302            tool fault, listed
mutants, all modules   25 of 30       25 of 30       26, listed
mutants, control       15 of 20       16 of 20       14
=====================  =============  =============  ========================

The worst setup path at SS runs inside posterior lane 3, from
``group_valid`` to ``new_list``. The worst hold path at FF is now an input
port path, and no longer ends at an SRAM::

    hold/func/FF  0.012307 ns (at least 0), cfg_wdata[3] to u_cfg_if.request_wdata[3]$_DFFE_PP_/D

So every path into an SRAM data pin holds by at least 12.3 ps at FF. That
margin still rests on the SRAMs' typical views, which give the same hold
time at every corner, and is an estimate. The verdict of ``make
signoff`` was::

    OPEN  drc          3 of 5 items passed, 4652 s
    OPEN  mutants      1 of 2 items passed, 5048 s
    SIGNOFF OPEN ldpc_dec (not signed off): 26 passed; open: mutants, drc;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, because this run wrote the
record.

4. Loop paths
=============

``scripts/loop_report.tcl`` timed the two one-cycle loops on the final DEF
with sign-off's SS parasitics, with no exception on them::

    ecn_bubble       registers   144  worst setup slack    102.2 ps
    post_insertion   registers  1800  worst setup slack    147.7 ps

The worst ECN path runs from a delay register of forward ECN 8 into its
``column1``. The worst insertion path stays inside the sorted list of
posterior lane 2.

5. Bench figures
================

The workload run of the sign-off's bench check printed::

    FIGURE iteration_cycles 2874
    FIGURE posterior_loop_cycles 54
    FIGURE cnu_units 1
    FIGURE workload_cycles 62421
    FIGURE codeword_cycles 9264

The iteration bound is 2,950 cycles and the posterior loop 64 cycles.

6. Open items
=============

drc counted 238 M4.S.2 and 64 M4.W.5 marker edges in 134 windows, at pins
of 8 of the 19 SRAMs. ``scripts/sram_pin_markers.py`` sorted all 302 into
the classes of run 11: 222 at wired pins in line with a supply strip, 16 at
unused pins in line with a strip, and 64 at unused pins narrower than the
rule. No marker lies at a project shape alone, and no wire passes a pin.
The row stays listed as a fault of the command.

The survivors are those of run 10 except mutant 101, which the limit run
now catches. Mutant 21 (check failures dropped from the layer flag)
survived a mutant check of the new arithmetic before the lists case gained
an erased codeword, which settles with failing checks, and is now caught. The five
survivors over all modules (10, 12, 13, 14, 30) and four in control logic
(94, 97, 99, 105) are argued in the testbench README (section 8). The
activity check catches 10, 13, 14, 97 and 105 when applied to copies of
the RTL, which the sign-off does not count.

Three attempts on the mutant bar are recorded. The block specification
gained the SRAM selects and the gate windows (sections 4.5 and 4.6), and
probes in the SRAM models let the sign-off's testbench check them, which
reached 28 of 30. The probes were withdrawn because they watch the macro
pins past the rule that the testbench must not reach inside the design.
Port-level runs were then added (the iterations run, and the erased
codeword that catches 21), which hold the count at 25 against the new
arithmetic. Last, the same rules went into the project's own activity
check, which catches the three power-only survivors of the count but is
not counted by the sign-off. The best figure stays 25 of 30, and the two
survivors left beyond those (12 and 30) change no output in any reachable
cycle.

The drc item was diagnosed in run 11 on eleven draws, and no flow change
can move a marker that lies between the abstract's own shapes. Its row
keeps the 'tool:' reason, with ``scripts/check_macro_edges.py`` standing
in.

7. Own checks
=============

Every own check passed, and each bad-input twin saw its check fail. The
figures are from the own checks of ``make signoff``. The survivors' check
was added after commit 6f27c93 and ran on its own on the later commit.

=====================  ==============================================  ========
check                  figure                                          result
=====================  ==============================================  ========
bank schedule          clean, package current                          pass
floorplan, final DEF   macros, pins, layers, 17 chains                 pass
SRAM edge wiring       no M4 width or spacing marker, none past a pin  pass
scan shift             17 chains, 1577 or 1578 flops, 82 on clk_cfg,   pass
                       0 mismatches
reset from X           4 control outputs known and at their values     pass
measure                SLVT 24.9%, clk_core reference 392.5 ps (SS)    pass
views                  LEF, Liberty at SS and FF, SDC, copies          pass
activity               5 runs, 32 codewords, selects and gates         pass
activity survivors     10, 13, 14, 97, 105 caught, a blank change not  pass
=====================  ==============================================  ========

8. Release run
==============

The release run judged the same layout with the release bars, under
which an open item fails. It compared all 21 figures with the record that
``make signoff`` had just written, and ended as::

    FAIL  drc          3 of 5 items passed, 4301 s
    FAIL  mutants      1 of 2 items passed, 4766 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL ldpc_dec (not signed off): 27 passed; failed: mutants, drc;
        not applicable: frozen, antenna, rebuilt, levels, faults

The two failures are the open items of section 6, with the same counts
(302 markers, 25 of 30 mutants) and the same survivors. Release 1.0 is
therefore the layout of commit 6f27c93, and it is not signed off.
