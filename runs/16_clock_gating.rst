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
