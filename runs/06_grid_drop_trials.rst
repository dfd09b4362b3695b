.. ============================================================================
.. 06_grid_drop_trials.rst : strap pitches against static drop
.. ============================================================================

==================================
Run 06: strap pitches and drop
==================================

1. Trial
========

The final database of run 02 (strap pitches 5.4 um on M5 and M6, 21.6 um on
M7 to M9) read 4.4% of static drop on VDD in the flow's own grid analysis at
the typical corner, against the 3% limit. The grid was taken off a copy of
that database and built again with other pitches, and the drop was read
again each time. The cells and their power (0.33 W by the flow's default
activity, without the SRAM power) stayed the same.

2. Results
==========

The drop for each set of pitches is given below. Widths are those of
``flow/settings.tcl`` (M5 0.12 um, M6 0.288 um, M7 0.544 um, M8 and M9
1.6 um).

=========  =========  ==============  =========
M5 pitch   M6 pitch   M7 to M9 pitch  VDD drop
(um)       (um)       (um)
=========  =========  ==============  =========
5.4        5.4        21.6            4.43%
5.4        5.4        10.8            3.79%
2.7        5.4        21.6            3.35%
2.7        5.4        10.8            2.06%
2.7        2.7        10.8            1.72%
=========  =========  ==============  =========

3. Finding
==========

In the flow's analysis the M5 straps carry as much of the drop as the top
layers: halving the M5 pitch alone gains about as much as halving all three
top pitches, and both together bring the drop to 2.1%. The worst cells lay
in the channels beside the soft-input and posterior columns and in spots of
the south strip. Halving the M6 pitch gains little more and would take a
fifth of the only horizontal layer over the SRAMs, so it was not pursued.

4. Notes
========

The sign-off analysis feeds the grid at other points and adds the SRAM
power. The first sign-off run (run 03) found the top layers dominant there,
and the committed grid halves the M7 to M9 pitch and widens M8 and M9.
Whether the M5 pitch of 2.7 um is also needed at sign-off was not checked,
nor what it costs in M5 routing (about a tenth of the tracks).
