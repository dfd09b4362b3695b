.. ============================================================================
.. integration.rst : notes for placing ldpc_dec in the controller
.. ============================================================================

==============================
ldpc_dec integration notes
==============================

1. Block
========

1.1 Outline
-----------

``ldpc_dec`` is one flat hard block of 280.80 by 226.80 um, with its core
2.16 um inside the die on every side. The controller places four
instances. Each instance draws 144.5 mW at the typical corner on the
workload test (run 16, estimate, since the SRAM power rests on their
typical-only views and the figures of the block specification, section
5.3). The timing, power and clock figures in these notes come from run
16, release 1.3, whose layout was built from a fresh clone of commit
c744422 and taken through the whole sign-off. The clock arrivals and
port registers are those that ``make measure`` wrote in that build. The
outline, pins and straps are those of run 13, which releases 1.1 to 1.3
keep unchanged, and where a section names run 13 its figures still hold.

1.2 Orientation
---------------

Every SRAM inside the block stands upright (R0 or MY), because a FinFET
SRAM turned by 90 degrees would put its fins across those of the standard
cells (block specification, section 5.2). The soft-input, posterior and
hard-decision columns face their pins east and the check-message columns
west. Facing the posterior pins east cut the congested global-route edges
three to six times against the mirrored columns (run 01, pin edges of SRAM
columns).

The same rule holds for the block as a whole. Each instance may be placed
R0, MY, MX or R180, and must never be turned by 90 degrees, since that
would turn all 19 SRAMs with it. MY swaps the west and east edges, and MX
and R180 move the south pins to the north edge.

1.3 Keep-outs and halo
----------------------

The block keeps its own cells 2.16 um inside the die, so it needs no halo
for them, and the top's cells may abut the north edge, which has no
signal pins. The supply straps on M5 to M9 run up to the die edge, and the
abstract carries them as obstructions up to it, so the top's wires on
those layers keep their spacing to the edge. In front of the pin ranges of
section 2 the top should keep a channel free of cells, so that its router
can spread the pins out. The block keeps 10.8 um in front of its own SRAM
pin edges, and the same width is advised in front of the west and east pin
ranges and along the south edge from 5.6 to 35.6 um, where 83 of its 115
pins lie (run 13).

1.4 Layers above the block
--------------------------

Signals use M1 to M7 inside the block. The abstract obstructs these layers
only where the layout has shapes, so the top must add a routing blockage
on M1 to M7 over the whole instance. M8 and M9 carry the supply straps, in
pairs (VSS and VDD, each 2 um wide, 1.6 um apart) at a pitch of 10.8 um,
horizontal on M8 and vertical on M9. The top may route over the block on
M8 and M9 in the 5.2 um gaps between the pairs, which the abstract leaves
free. The gaps are listed below in block coordinates, as the final DEF of
run 13 has them.

=====  ==========  ============================================================
layer  direction   gaps free for the top
=====  ==========  ============================================================
M8     horizontal  y from 10.76 to 15.96 um, repeated every 10.8 um up to the
                   last from 215.96 to 221.16 um, and the edges from 0 to 5.16
                   and 223.16 to 226.80 um
M9     vertical    x from 12.76 to 17.96 um, repeated every 10.8 um up to the
                   last from 271.96 to 277.16 um, and the edges from 0 to 7.16
                   and 279.16 to 280.80 um
=====  ==========  ============================================================

2. Pins
=======

2.1 Edges
---------

The signal pins lie on three edges, each on one layer at the die edge.
The table below is the pin table of the layout measures report (``make
measure``), which ``scripts/layout_measures.py`` generates from the final
DEF of run 13. From and to are the first and last pin centres along the
edge, x on the south edge and y on the west and east edges, for the block
placed R0. The ports and their protocols are given in the Kailua-LDPC
decoder interface specification, section 1.

=====  ==============  =========  ====  =======  =========  =========
edge   ports           direction  bits  layers   from (um)    to (um)
=====  ==============  =========  ====  =======  =========  =========
west   ``llr_data``    input        64  M4, M6      37.904     49.836
west   ``llr_valid``   input         1  M4          44.460     44.460
west   ``llr_last``    input         1  M4          47.532     47.532
west   ``llr_ready``   output        1  M6          49.424     49.424
south  ``scan_in``     input        17  M5, M7       5.648    269.004
south  ``cfg_wdata``   input        32  M5, M7       5.676     32.144
south  ``cfg_rdata``   output       32  M5, M7       6.252     30.732
south  ``clk_cfg``     input         1  M7          20.752     20.752
south  ``cfg_addr``    input         8  M5, M7      24.396     35.600
south  ``scan_out``    output       17  M5, M7      28.140    274.860
south  ``cfg_we``      input         1  M7          29.584     29.584
south  ``cfg_req``     input         1  M7          31.248     31.248
south  ``cfg_ack``     output        1  M5          33.132     33.132
south  ``scan_mode``   input         1  M7          33.424     33.424
south  ``rst_cfg_n``   input         1  M5          33.996     33.996
south  ``rst_core_n``  input         1  M5          34.572     34.572
south  ``scan_en``     input         1  M5         162.924    162.924
south  ``clk_core``    input         1  M5         189.132    189.132
east   ``dec_status``  output        8  M4, M6      68.076     78.348
east   ``dec_valid``   output        1  M4         102.444    102.444
east   ``dec_data``    output       64  M4, M6     104.172    114.444
east   ``dec_last``    output        1  M6         113.040    113.040
east   ``dec_ready``   input         1  M6         113.936    113.936
=====  ==============  =========  ====  =======  =========  =========

The supply pins are the M9 straps of section 1.4, which run the full
height of the block.

2.2 Placement grid
------------------

Every pin of run 13 lies on a routing track of the block, and the tracks
start from the block's origin with the offsets below. An instance whose
origin lies on a 0.96 um grid in x and y, the least common multiple of the
pitches, puts every pin on the top's tracks when the top uses the same
offsets from its own origin.

=====  ==========  ==========  =============
layer  direction   pitch (um)  offset (um)
=====  ==========  ==========  =============
M4     horizontal  0.048       0.012
M5     vertical    0.048       0.012
M6     horizontal  0.064       0.016
M7     vertical    0.064       0.016
M8     horizontal  0.080       0.116
M9     vertical    0.080       0.116
=====  ==========  ==========  =============

3. Timing
=========

3.1 Clocks and budgets
----------------------

``clk_core`` runs at 1.2 GHz (833.333 ps) and ``clk_cfg`` at 250 MHz
(4 ns), asynchronous to it. Both run at 10 ns in scan shift. The
uncertainty is 25 ps for setup and 8 ps for hold, and the on-chip
variation derates are 5% on cells and nets and 10% on the SRAMs. Every
input is driven as by a BUFx2 cell of the kit (clock ports included) and
every output is loaded with 4 fF.

Each port budget is the delay outside the block, counted from the clock
arrival at the block's reference register (section 3.2). An input budget
is the latest time after that arrival at which a new value may reach the
port, and an output budget is the time left to the top after the block's
output has settled. The minimum delay of every budget is 0, so the top
must hold an input until the reference arrival and may see an output move
right after it. The budgets hold at the slow corner (SS, 0.63 V, 100 C)
for setup and at the fast corner (FF, 0.77 V, 0 C) for hold. Sign-off of
run 16 timed the block with the budgets listed below.

==================  ======================================  =============  ==============
interface           ports                                   clock          budget
==================  ======================================  =============  ==============
soft input          ``llr_valid``, ``llr_data``,            ``clk_core``   330 ps
                    ``llr_last``, ``llr_ready``
decoded output      ``dec_ready``, ``dec_valid``,           ``clk_core``   375 ps
                    ``dec_data``, ``dec_last``,
                    ``dec_status``
register port       ``cfg_*``                               ``clk_cfg``    1.6 ns
scan, shift mode    ``scan_in``, ``scan_out``, chains 0     both at 10 ns  4 ns (40%)
                    to 15 on ``clk_core``, chain 16 on
                    ``clk_cfg``
resets              ``rst_core_n``, ``rst_cfg_n``           asynchronous   0.8 ns inside
                                                                           the block
==================  ======================================  =============  ==============

The reset bound is a ``set_max_delay`` from the pin, without clock
latency, and the reset pins have no hold relation to either clock. In
functional mode ``scan_out`` is bounded by 0.8 ns only and carries no
functional timing.

3.2 Insertion delay
-------------------

The top must balance its own registers that exchange data with an
instance against that instance's clock pin plus the reference arrival
below. The reference is the mean clock arrival at the block's registers,
midway between early and late, without derates, since the port budgets
count from it. The arrivals are measured from the clock port as driven
by a BUFx2 cell, and the timing models (section 6.3) give the same delay
from the port as a function of the clock slew there. The register and
SRAM columns give the earliest early and the latest late arrival. The SRAM
clock pins, and the late end of the models, rest on the typical-only SRAM
views and are estimates. The figures come from ``make measure`` on the
layout of run 16, and the model columns from the timing models of run 16
at a clock slew of 20 ps. The clock gates of release 1.3 added about 60 ps
to the insertion delay of ``clk_core`` against release 1.2.

==========  ======  =========  ===============  ===============  ===============
clock       corner  reference  registers        SRAMs            model
                    (ps)       (ps)             (ps, estimate)   (ps, estimate)
==========  ======  =========  ===============  ===============  ===============
clk_core    SS      379.6      357.1 to 421.6   414.0 to 463.2   352.4 to 457.2
clk_core    TT      281.1      264.6 to 312.5   304.5 to 342.7   none written
clk_core    FF      224.3      210.4 to 249.3   241.6 to 274.0   210.1 to 273.0
clk_cfg     SS      62.5       59.8 to 65.2     none             59.3 to 63.3
clk_cfg     TT      46.4       44.5 to 48.3     none             none written
clk_cfg     FF      37.2       35.7 to 38.6     none             37.1 to 39.5
==========  ======  =========  ===============  ===============  ===============

Sign-off's own extraction put the ``clk_core`` reference at 378.1 ps at
SS and its worst port register 10.7 ps (SS), 9.4 ps (TT) and 8.4 ps (FF)
from it in functional mode, against a limit of 41.7 ps (run 16).

3.3 Port registers
------------------

The port registers are the first register behind each input port and the
last register before each output port, found through the arcs that the
functional mode times. An output gated by a reset also counts the last
stage of each reset synchronizer that gates it. The arrivals at these registers are
listed below, as the mean with the earliest early and the latest late
arrival in parentheses, all in ps. They come from ``make measure`` on the
layout of run 16 (``build/flow/reports/layout_measures.txt``).

===============  =====  ==========  =========  ======================  ======================  ======================
interface        ports  clock       registers  SS                      TT                      FF
===============  =====  ==========  =========  ======================  ======================  ======================
soft input       in     clk_core    66         388.9 (381.1 to 395.1)  289.2 (283.1 to 293.7)  231.6 (226.5 to 235.2)
soft input       out    clk_core    2          373.8 (368.6 to 379.1)  278.7 (275.2 to 282.3)  223.4 (220.6 to 226.1)
decoded output   in     clk_core    134        374.4 (366.9 to 382.0)  276.1 (270.7 to 281.7)  219.6 (215.3 to 224.1)
decoded output   out    clk_core    75         374.7 (367.2 to 382.0)  276.5 (271.2 to 282.3)  220.0 (215.9 to 225.8)
register port    in     clk_cfg     42         62.5 (59.9 to 65.2)     46.4 (44.6 to 48.3)     37.2 (35.8 to 38.6)
register port    out    clk_cfg     35         62.5 (59.8 to 65.1)     46.3 (44.5 to 48.2)     37.1 (35.7 to 38.5)
scan chains      in     clk_core    16         381.5 (358.6 to 408.5)  282.1 (264.9 to 302.0)  224.8 (210.6 to 240.5)
scan chains      out    clk_core    16         380.7 (358.6 to 408.6)  281.7 (264.9 to 302.1)  224.6 (210.6 to 240.6)
scan chains      in     clk_cfg     1          62.8 (60.7 to 64.9)     46.8 (45.4 to 48.2)     37.6 (36.6 to 38.5)
scan chains      out    clk_cfg     1          62.8 (60.8 to 64.8)     46.8 (45.5 to 48.2)     37.7 (36.8 to 38.6)
resets           in     clk_core    1          374.6 (368.8 to 380.4)  279.8 (275.8 to 283.8)  224.6 (221.7 to 227.5)
resets           in     clk_cfg     1          62.0 (60.0 to 64.0)     46.0 (44.7 to 47.3)     36.8 (35.9 to 37.7)
===============  =====  ==========  =========  ======================  ======================  ======================

Every mean lies within 9.3 ps of its clock's reference. On ``clk_core``
the input stream registers arrive late by 7.3 to 9.3 ps, the output
registers and the reset synchronizer early by up to 5.9 ps, and the scan
chain ends late by 0.3 to 1.9 ps. On ``clk_cfg`` every mean lies within
0.4 ps of the reference.
``dec_ready`` has no register of its own and reaches 134 registers of the
output queue (block specification, section 6). ``scan_en`` and
``scan_mode`` reach no register in functional mode, where they are held
at 0.

4. Power
========

4.1 Feed points and drop
------------------------

The block's supply pins are its M9 straps. The controller must feed each
rail at least at the points below, which sign-off takes as ideal sources.
They lie on every fourth M9 strap of each net, 43.2 um apart, at four
heights 56.7 um apart, as bumps would. A sparser feed raises the drop
beyond what was signed off.

======  =====  ====================================================  ==========================
rail    layer  x (um)                                                y (um)
======  =====  ====================================================  ==========================
VDD     M9     11.36, 54.56, 97.76, 140.96, 184.16, 227.36, 270.56   28.35, 85.05, 141.75,
                                                                     198.45
VSS     M9     29.76, 72.96, 116.16, 159.36, 202.56, 245.76          28.35, 85.05, 141.75,
                                                                     198.45
======  =====  ====================================================  ==========================

The static drop is held to 3% per rail at the typical corner (0.70 V),
counted from the feed points. The block's share of it, from sign-off's
drop check of run 16 on the workload's power, is given below. Both
figures are estimates, since the SRAM power rests on their typical-only
views.

======  ===========  ===============  ====================  ====================
rail    block drop   worst cell at    left to the top       source
======  ===========  ===============  ====================  ====================
VDD     2.19%,       (58.4, 171.5)    0.81%, 5.6 mV         run 16, estimate
        15.4 mV
VSS     2.20%,       (58.0, 113.4)    0.80%, 5.6 mV         run 16, estimate
        15.4 mV
======  ===========  ===============  ====================  ====================

The controller's grid may therefore add at most 0.81% on VDD and 0.80% on
VSS between its bumps and the feed points of each instance, if the cells
are to stay within 3% in all.

4.2 Clock gates and idle power
------------------------------

Every unit of the block that idles runs on a clock gate of its own. The
top-level gates hold the clock for three cycles after their unit's work,
and every register group of the check-node unit has a gate that is open
only for the slot cycles in which a check uses it (block specification,
section 4.6). The gates and their windows are listed below. A gate is
also open while the core reset acts and while ``scan_en`` is 1.

==================================  ==============================================
gate                                open for
==================================  ==============================================
``u_gate_soft``                     a soft-input beat, select or read in flight
``u_gate_intrinsic``                the fill of a codeword
``u_gate_banks``                    the fill, the decoding with its drain, and the
                                    dump's bank reads, but not a wait for the
                                    output macro
``u_gate_cmsg``                     the decoding with its drain
``u_gate_output``                   a dump and the frame's output
unit, check-node unit               slot cycles 0 to 52 of every check
history, old, posterior lists       slot cycles 0 to 6, 7, and 8 to 10 as each
                                    list arrives
list, wait, U stream                slot cycles 11 to 21, 22, and 22 to 29
eight network gates                 slot cycles 23 + 2n to 31 + 2n (n = 0 to 7)
load, message, update, group, out   slot cycles 36, 39 to 46, 40 to 50, 47 to 50,
                                    and 51
==================================  ==============================================

While no frame is in the block, only the 640 registers of the schedule,
register file, input port, syndrome unit and reset logic on ``clk_core``
and the 82 registers of ``clk_cfg`` take clock edges: 722 of 25,340 (2.85%) of the
registers of the routed netlist (``make idle-clock``). On the workload
the cells draw 35.71 mW of the block's 144.45 mW at the typical corner
(run 16, estimate).


5. Test and reset
=================

5.1 Scan
--------

The block has 17 scan chains. Chains 0 to 15 hold the ``clk_core`` flops,
1578 or 1579 each, and chain 16 holds the 82 ``clk_cfg`` flops (run 16).
The chains are stitched leaf by leaf of the clock tree, so their order
follows the tree, not the placement, and it changes with every layout.
``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n. In shift mode
``scan_en`` and ``scan_mode`` are 1, both clocks run at 10 ns and both
resets are held at 1, since scan mode would otherwise hand them straight
to every register. ``scan_en`` also holds every clock gate open. Shift
mode met setup by 145.4 ps at SS and hold by 6.7 ps at FF (run 16). The
hold figure equals the functional one. Its worst path runs from the port
``cfg_we`` to its register in the register port and touches no SRAM, so
the figure is not an estimate. The hold margins of the paths
into the SRAMs are at least as large but rest on their typical-only
views, and are estimates.

In functional use ``scan_en``, ``scan_mode`` and every ``scan_in`` must be
held at 0, as the functional constraints assume, and ``scan_out`` may be
left open. Capture mode was not simulated on the netlist (runs 13 to
16). The scan-mode reset bypass was run on the routed netlist only by
sign-off's gate-level runs of the scan_reset case, which have no cell
delays. The top's test patterns are therefore the first to exercise
capture mode and the first to run the bypass with delays.

5.2 Resets
----------

Each reset pin is asynchronous and is synchronized in its own domain, and
``scan_mode`` = 1 bypasses the synchronizers. The clock of each domain must
run while its reset is held, and ``clk_cfg`` must also run during a core
reset, since the core reset crosses into that domain. The minimum low times are given below (Kailua-LDPC decoder
interface specification, section 4.3). Either reset may end first.

==============  =============================================
reset           minimum low time
==============  =============================================
``rst_core_n``  16 ``clk_core`` cycles and 3 ``clk_cfg`` cycles
``rst_cfg_n``   4 ``clk_cfg`` cycles
==============  =============================================

What each reset does, and how the streams and the register port behave
around it, is given in the interface specification, section 4.2.

5.3 Registers
-------------

The register map, with the handshake of the register port, is given in
the Kailua-LDPC decoder interface specification, section 3. The block
identifier at address 0x00 reads 0x4C445043 in every instance, so the
top tells the four instances apart by their ports.

6. Views
========

The views describe the block as routed and are written from the finished
layout by ``make views``, into the ``views`` folder of the build. They must
be written again after every layout run. ``make views-check`` holds them to
the layout (section 6.4). The views of run 16 were written from its
final layout and passed the check, and the bad-input twin failed on both
of its inputs.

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

The GDS, netlist and SPEF are copies of the flow's own results. The GDS
holds the cells of the standard-cell library with their layouts, and the
three SRAM cells ``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_128x64`` as empty cells, referenced by name and placed as in
the DEF: the kit ships these macros as abstracts only. The integrator
merges the memories' layouts into those cells by name. The corners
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
merged from the shapes of each layer. These leave gaps on M1 to M7, which
the top must block itself (section 1.4).

The SDC holds the functional mode as sign-off times it. The clocks are
propagated, and the port budgets count from the register clock pin nearest
the mean clock arrival, which the SDC names with ``-reference_pin``. That
pin lies inside the block, so its name must be prefixed with the instance
path of each instance at the top. The port drivers (BUFx2) and loads
(4 fF) of section 3.1 are included. The flow's extra timing of the scan
inputs, which serves only hold repair, is not.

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
* on-chip variation derates, the SRAMs' 10% among them, since the arcs of
  the run 10 models came out the same with and without the block's
  derates (not repeated on the models of runs 13 to 16),
* path exceptions given with ``-through`` or ``-to``, which the model
  writer does not carry over, so that such paths are held to the ordinary
  clock relation (the loose bound on the scan chain outputs among them),
* leakage and internal power,
* crosstalk, since the couplings in the SPEF are timed as capacitance to
  ground.

The SRAMs have a typical view only, which both models use, so every arc
through an SRAM and the late insertion delay of ``clk_core`` are
estimates.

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
budgets against section 3.1.

6.5 Reference model
-------------------

The hand-off includes the reference model, ``model/ldpc_model.py``, which
holds the decoding algorithm bit for bit (block specification, section
3). The block must match it in hard decisions, status and iteration count
for every input. A top-level
testbench can use ``run_stream``, which takes the input beats as
(``llr_data``, ``llr_last``) pairs with MAX_ITER, OFFSET_V and OFFSET_C,
and returns each frame's ``dec_status`` and 90 output words, to predict
every instance's output. The model needs Python 3.11 and its own folder
alone, and its tests run with::

    make test-model

which runs ``python3 -m unittest discover -s tests/model`` and the bank
schedule check. ``python3 model/make_cases.py`` writes the testbench cases
of ``tests/cases`` again from their fixed seeds. Its encoder also needs
NumPy.
