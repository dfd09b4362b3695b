.. ============================================================================
.. 07_grid_and_slew_fixes.rst : layout after the run 04 fixes
.. ============================================================================

=========================================
Run 07: layout after the run 04 fixes
=========================================

1. Run
======

The layout was rebuilt at commit 251727c, with M5 straps at half the
pitch and the repair on the global routes keeping 20% of slew and
capacitance in hand. CI's checks then ran on a clean clone of the same
commit, which rebuilt the layout from the committed files, and sign-off's
electrical check ran on the rebuilt layout of the working tree. No whole
sign-off run was made on this layout.

2. Results
==========

The figures below come from those runs. The setup and hold figures are
sign-off's slack check in CI.

======================  ===========  ===========
figure                  run 04       run 07
======================  ===========  ===========
setup, SS               +50.2 ps     +42.5 ps
hold, FF                +5.0 ps      +5.2 ps
router violations       0            0
utilization, final      71%          71%
worst SE pin slew, SS   378 ps       350 ps
======================  ===========  ===========

The electrical check still fails on four scan-enable pins::

    fail slew/func/SS: 4 pins over; worst u_cmsg_mem.write_word[110]$_DFF_P_/SE 0.3504 ns (at most 0.32),
         g_cnu[0].u_cnu.g_post_lane[9].u_post_lane.candidate[2]$_DFF_P_/SE 0.3504 ns (at most 0.32)

The margin in the repair lowered the worst slew by 28 ps but did not bring
these pins under the limit, so the repair does not judge the nets that
drive them as sign-off does. Finding why is the next step. The drop and
the M4 markers of run 04 were not measured again on this layout.

CI passed on the clone in 41 minutes: model and unit tests, the function
checks (mutants open as listed), the layout through detailed routing, the
floorplan check, the early check, the layout and slack checks, and the
proof of the routed netlist against the RTL (31 s).
