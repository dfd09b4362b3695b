.. ============================================================================
.. 05_floorplan_check.rst : floorplan check against a broken layout
.. ============================================================================

==================================
Run 05: floorplan check must fail
==================================

1. Purpose
==========

``scripts/check_floorplan.py`` holds a placed DEF and ``flow/settings.tcl``
to the floorplan and scan targets. It passed on the placed and final layouts
of run 02, so it was run once on a layout broken on purpose, to see that each
kind of fault is caught.

2. Faults put in
================

A copy of the placed DEF of run 01 (planned orientation, first seed) was
edited by hand in four places, as listed below.

====  ============================================================  ==========================
#     fault                                                         expected finding
====  ============================================================  ==========================
1     ``u_post_bank_0.u_ram_lo.u_macro`` turned by 90 degrees (FW)   not upright
2     ``llr_data[0]`` moved from M4 to M5                            pin on a wrong layer
3     ``u_cmsg_mem.u_ram_2.u_macro`` moved 12 um west                channel blocked
4     the SI pin of one flop of chain 13 taken off its net           chain broken
====  ============================================================  ==========================

3. Result
=========

The check exited with 1 and listed 17 failures, among them::

    FAIL  u_post_bank_0.u_ram_lo.u_macro stands upright (FW)
    FAIL  u_cmsg_mem.u_ram_2.u_macro has a 10.8 um channel at its pin edge (blocked by u_cmsg_mem.u_ram_0.u_macro)
    FAIL  67 pins llr_* on the left edge (1 wrong, such as llr_data[0] on M5)
    FAIL  chain 13: 252 flops from scan_in to scan_out (stops: net _000001_ reaches 0 scan inputs)
    FAIL  clk_core chains within 10% of each other (252 to 1553 flops, 516.3%)
    FAIL  every scan flop is on a chain (1301 off, such as ...)

The turned macro also blocks the channels of its neighbours, and both moved
macros put standard cells inside their halos and leave channel ends without
a soft blockage, which the check reports as well. A missing DEF ends the
check with 2 and the message that the file cannot be read.

4. Notes
========

The first try showed that a turned macro was still measured at its upright
size, so its channel was checked in the wrong place; the check now swaps
width and height for the turned orientations. The broken DEF was made in a
scratch folder and is not kept.
