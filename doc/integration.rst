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

The views describe the block as routed and are written from the finished
layout by ``make views``, into the ``views`` folder of the build. They must
be written again after every layout run. ``make views-check`` holds them to
the layout (section 6.4).

6.1 Files
---------

The views are listed below.

=====================  ======================================================
file                   content
=====================  ======================================================
``ldpc_dec.gds``       layout of the block, as the flow streams it
``ldpc_dec.v``         routed netlist, without supply connections
``ldpc_dec.spef``      parasitics of the routed block
``ldpc_dec.lef``       abstract: outline, pins, obstructions
``ldpc_dec_ss.lib``    timing model at the slow corner
``ldpc_dec_ff.lib``    timing model at the fast corner
``ldpc_dec_func.sdc``  functional-mode constraints as the block is timed
=====================  ======================================================

The GDS, netlist and SPEF are copies of the flow's own results. The corners
of the timing models are those of the cell libraries below. No model is
written at the typical corner.

======  =======  ===========  =========================
corner  voltage  temperature  model
======  =======  ===========  =========================
SS      0.63 V   100 C        ``ldpc_dec_ss.lib``
TT      0.70 V   25 C         none
FF      0.77 V   0 C          ``ldpc_dec_ff.lib``
======  =======  ===========  =========================

6.2 Abstract and constraints
----------------------------

The abstract and the SDC are written in one session from the final
database, with the slow libraries and the extracted parasitics. The
abstract has the size of the die, every signal pin with the shapes and
layers of the layout, the supply pins as the M9 straps, and obstructions
merged from the shapes of each layer.

The SDC holds the functional mode as sign-off times it. The clocks are
propagated, and the port budgets count from the register clock pin nearest
the mean clock arrival, which the SDC names with ``-reference_pin``. That
pin lies inside the block, so its name must be prefixed with the instance
path of each copy at the top. The port drivers (BUFx2) and loads (4 fF) of
section 3 are included. The flow's extra timing of the scan inputs, which
serves only hold repair, is not.

6.3 Timing models
-----------------

Each model is written in a session of its own, with only that corner's
libraries read. With several corners loaded, the fast model would take the
slow clock-to-output times and hide hold misses at the top. Both corners
read the same SPEF, since one extraction serves every corner.

The models are written from the functional constraints without their
``set_driving_cell`` line. The model writer counts the driving cell of the
clock ports into every arc, so that a top with its own drivers would count
it twice. The line is left out only while the models are written, and the
flow and sign-off read the constraints unchanged.

The arcs of each port group are given below.

====================================  ===================================================
ports                                 arcs
====================================  ===================================================
``clk_core``, ``clk_cfg``             insertion delay (early and late), minimum period,
                                      minimum pulse width
``llr_*``, ``dec_ready``, ``cfg_*``   setup and hold to their clock
inputs
``rst_core_n``, ``rst_cfg_n``         setup only, from the 0.8 ns bound
outputs, ``scan_out`` included        clock to output, early and late
``scan_en``, ``scan_mode``,           none, since they are held low in functional mode
``scan_in``
====================================  ===================================================

The models leave out the following, which the top must cover itself:

* the scan shift mode,
* drivers of the input ports,
* on-chip variation derates, the SRAMs' 10% among them, since the arcs
  came out the same with and without the block's derates,
* path exceptions given with ``-through`` or ``-to``, which the model
  writer does not carry over, so that such paths are held to the ordinary
  clock relation (the loose bound on the scan chain outputs among them),
* leakage and internal power,
* crosstalk, since the couplings in the SPEF are timed as capacitance to
  ground.

The SRAMs have a typical view only, which both models use.

6.4 Checks
----------

``make views-check`` reads every view and holds it to the final DEF, as
listed below. It fails on any check that fails and on any view that it
cannot read.

=========  ==================================================================
view       check
=========  ==================================================================
LEF        size equal to the die, class BLOCK, obstructions present, every
           DEF pin present with its direction and no other, signal pin
           shapes equal to the DEF's
Liberty    single cell ``ldpc_dec``, every signal port of the DEF with its
           direction and no other, both clocks marked as clock pins, a
           clock arc to every output (each corner)
SS and FF  the same clock-to-output arcs, each faster at FF than at SS,
           insertion delay of each clock lower at FF
SDC        both clocks created on their ports and propagated, every input
           delayed or held constant, every output delayed
copies     GDS, netlist and SPEF equal to the flow's files
=========  ==================================================================

``make views-check-bad`` feeds the check an abstract without the
``clk_cfg`` pin and the slow model in place of the fast one, and passes only
when the check fails on both.

Not checked: the GDS and netlist beyond their being the flow's own files,
the timing of the models against flat timing of a top, and the SDC's
budgets against section 3.
