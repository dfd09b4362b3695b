.. ============================================================================
.. integration.rst : notes for placing ldpc_dec in the controller
.. ============================================================================

==============================
ldpc_dec integration notes
==============================

1. Block
========

``ldpc_dec`` is one flat hard block of 280.80 by 226.80 um, with the
core 2.16 um inside the die on every side. The controller places four
copies. Signals use M1 to M7 inside the block, and M8 and M9 carry its
supply. The routing layers above the block are free for the controller
only on M8 and M9 between the block's straps.

2. Pins
=======

Pins are on the edges below. The port list and the protocols are given in
the interface specification.

========  ============================================  ==========
edge      ports                                         layers
========  ============================================  ==========
west      ``llr_*``                                     M4, M6
east      ``dec_*``, at mid-height                      M4, M6
south     ``cfg_*``, ``clk_*``, ``rst_*``, ``scan_*``   M5, M7
========  ============================================  ==========

3. Timing
=========

Every port is timed against the mean clock arrival at the block's
registers. The budgets below hold at the slow corner (SS, 0.63 V, 100 C)
for setup and at the fast corner for hold. Each port is driven as by a
BUFx2 cell of the kit and loaded with 4 fF.

==================  =============  ===========================
interface           clock          input and output budget
==================  =============  ===========================
soft input          clk_core       330 ps
decoded output      clk_core       375 ps
register port       clk_cfg        1.6 ns
reset inputs        asynchronous   0.8 ns (set_max_delay)
scan, shift mode    both, 10 ns    40% of the period
==================  =============  ===========================

``clk_core`` runs at 1.2 GHz (833.333 ps) and ``clk_cfg`` at 250 MHz,
asynchronous to it. Both clocks run at 10 ns in scan shift. The clock
latency of the block is reported with each sign-off run.

4. Power
========

The block's supply pins are its M9 straps (VDD and VSS, pitch 10.8 um
each). The drop limit of 3% per rail assumes that the controller's grid
feeds every second M9 strap of each net at four heights 56.7 um apart, as
bumps would. A sparser feed raises the drop.

5. Test
=======

``scan_mode`` = 1 bypasses the reset synchronizers, and ``scan_en`` = 1
shifts the 17 chains (``scan_in[15:0]`` and ``scan_out[15:0]`` on
``clk_core``, bit 16 on ``clk_cfg``). Both must be held at 0 in
functional use.

6. Views
========

The Makefile builds the GDS and the routed netlist. The LEF abstract and
the Liberty views at SS and FF are not built yet.
