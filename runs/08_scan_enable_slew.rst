.. ============================================================================
.. 08_scan_enable_slew.rst : scan-enable slew, runs 08 and 09
.. ============================================================================

======================================
Runs 08 and 09: scan-enable slew
======================================

1. Cause
========

Runs 04 and 07 failed sign-off's electrical check on four SE pins. Run 08
added ``-case_ports`` to the repair on the global routes, which buffers the
nets of ports under case analysis, and gave the same four pins at the same
350.4 ps. The pins were then read in the final database with the slow
libraries and the extracted parasitics::

    net589, driver rebuffer606/Y (HB1xp67_ASAP7_75t_L), 3 loads
    Wire capacitance: 15.85   Total capacitance: 18.47-19.19
    u_cmsg_mem.write_word[110]$_DFF_P_/SE   320.00  366.98  -46.98 (VIOLATED)

The net lies three buffers below the ``scan_en`` port. Case analysis holds
every net of the tree constant, so the repair skips them all, and
``-case_ports`` reaches only the port's own net. The weak buffer came from
placement.

2. Fix
======

The route stage lifts the case analysis on ``scan_en`` for one design
repair after the timing repair and sets it again. In run 09 that repair
found 18 slew and 1 capacitance violations on the tree and inserted 7
buffers. The cells that it moved cost hold at FF, so a last hold pass
follows it from run 10 on.

3. Results
==========

The figures below are sign-off's slack and electrical checks, run alone
on each layout.

======================  ===========  ===========  ===========
figure                  run 07       run 08       run 09
======================  ===========  ===========  ===========
setup, SS               +42.5 ps     +42.5 ps     +46.1 ps
hold, FF                +5.2 ps      +5.2 ps      +2.6 ps
worst SE pin slew, SS   350.4 ps     350.4 ps     within limit
electrical check        fail         fail         pass
======================  ===========  ===========  ===========

Run 09 passed the electrical check with no pending row, so the row was
taken out of ``signoff/pending``. Other checks were not run on runs 08 and
09.
