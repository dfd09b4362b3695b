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
instances. Each instance draws 143.9 mW at the typical corner on the
workload test (run 20, estimate, since the SRAM power rests on their
typical-only views and the figures of the block specification, section
5.3). The timing, power and clock figures in these notes come from run
20, release 1.6, whose layout was built from a fresh clone of commit
e2ab867 and taken through the whole sign-off. The clock arrivals, port
registers and pin places are those that ``make measure`` wrote in that
build. The pins are placed after a first placement of the netlist, so
they moved when release 1.6 laid the block out afresh. The outline and
straps are those of run 13, which releases 1.1 to 1.6 keep unchanged.
Release 1.5 added a derivative in a smaller outline, ``ldpc_dec_compact``,
described in section 8.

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
ranges and along the south edge from 212.4 to 223.4 um, where 82 of its
115 pins lie (run 20).

1.4 Layers above the block
--------------------------

Signals use M1 to M7 inside the block. The abstract obstructs these layers
only where the layout has shapes, so the top must add a routing blockage
on M1 to M7 over the whole instance. M8 and M9 carry the supply straps, in
pairs (VSS and VDD, each 2 um wide, 1.6 um apart) at a pitch of 10.8 um,
horizontal on M8 and vertical on M9. The top may route over the block on
M8 and M9 in the 5.2 um gaps between the pairs, which the abstract leaves
free. The gaps are listed below in block coordinates, as the final DEF of
run 20 has them.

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
DEF of run 20. From and to are the first and last pin centres along the
edge, x on the south edge and y on the west and east edges, for the block
placed R0. The ports and their protocols are given in the Kailua-LDPC
decoder interface specification, section 1.

=====  ==============  =========  ====  =======  =========  =========
edge   ports           direction  bits  layers   from (um)    to (um)
=====  ==============  =========  ====  =======  =========  =========
west   ``llr_data``    input        64  M4, M6      45.996     49.836
west   ``llr_valid``   input         1  M4          46.092     46.092
west   ``llr_ready``   output        1  M4          46.284     46.284
west   ``llr_last``    input         1  M4          46.380     46.380
south  ``scan_in``     input        17  M5, M7      21.264    269.968
south  ``scan_out``    output       17  M5, M7      35.820    271.404
south  ``scan_en``     input         1  M5         171.372    171.372
south  ``clk_core``    input         1  M7         176.144    176.144
south  ``cfg_wdata``   input        32  M5, M7     212.496    217.872
south  ``cfg_we``      input         1  M5         215.148    215.148
south  ``clk_cfg``     input         1  M7         216.080    216.080
south  ``cfg_rdata``   output       32  M5, M7     216.396    219.664
south  ``cfg_addr``    input         8  M5, M7     216.876    218.256
south  ``cfg_req``     input         1  M5         217.068    217.068
south  ``cfg_ack``     output        1  M7         218.640    218.640
south  ``rst_cfg_n``   input         1  M7         221.584    221.584
south  ``scan_mode``   input         1  M5         222.924    222.924
south  ``rst_core_n``  input         1  M7         223.376    223.376
east   ``dec_data``    output       64  M4, M6     104.336    114.348
east   ``dec_valid``   output        1  M6         130.064    130.064
east   ``dec_last``    output        1  M6         130.448    130.448
east   ``dec_ready``   input         1  M4         130.668    130.668
east   ``dec_status``  output        8  M4, M6     144.272    146.704
=====  ==============  =========  ====  =======  =========  =========

The supply pins are the M9 straps of section 1.4, which run the full
height of the block.

2.2 Placement grid
------------------

Every pin of run 20 lies on a routing track of the block, and the tracks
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
run 20 timed the block with the budgets listed below.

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
layout of run 20, and the model columns from the timing models of run 20
at a clock slew of 20 ps. Release 1.6 built the clock tree afresh with
the layout. At SS the ``clk_core`` reference now lies 25.1 ps earlier
and the ``clk_cfg`` reference 62.6 ps later than in run 17 (407.3 and
63.5 ps).

==========  ======  =========  ===============  ===============  ===============
clock       corner  reference  registers        SRAMs            model
                    (ps)       (ps)             (ps, estimate)   (ps, estimate)
==========  ======  =========  ===============  ===============  ===============
clk_core    SS      382.2      362.5 to 405.2   413.4 to 461.9   352.6 to 450.7
clk_core    TT      282.7      268.5 to 299.9   305.9 to 342.0   none written
clk_core    FF      225.5      213.0 to 240.8   243.9 to 273.4   210.4 to 270.3
clk_cfg     SS      126.1      123.5 to 129.0   none             95.7 to 100.2
clk_cfg     TT      91.5       89.4 to 93.8     none             none written
clk_cfg     FF      71.3       69.5 to 73.4     none             59.5 to 63.0
==========  ======  =========  ===============  ===============  ===============

The measure drives each clock port by a BUFx2, whose slew on the
``clk_cfg`` port's load is larger than the models' 20 ps, so the measured
``clk_cfg`` arrivals lie about 28 ps after the models' at SS.

Sign-off's own extraction put the ``clk_core`` reference at 381.3 ps at
SS and its worst port register 8.9 ps (SS), 6.9 ps (TT) and 6.0 ps (FF)
from it in functional mode, against a limit of 41.7 ps (run 20).

3.3 Port registers
------------------

The port registers are the first register behind each input port and the
last register before each output port, found through the arcs that the
functional mode times. An output gated by a reset also counts the last
stage of each reset synchronizer that gates it. The arrivals at these registers are
listed below, as the mean with the earliest early and the latest late
arrival in parentheses, all in ps. They come from ``make measure`` on the
layout of run 20 (``build/flow/reports/layout_measures.txt``).

===============  =====  ==========  =========  ======================  ======================  ======================
interface        ports  clock       registers  SS                      TT                      FF
===============  =====  ==========  =========  ======================  ======================  ======================
soft input       in     clk_core    66         386.0 (379.9 to 392.0)  287.6 (283.2 to 291.9)  230.0 (226.7 to 233.1)
soft input       out    clk_core    2          383.6 (378.5 to 388.7)  285.8 (282.3 to 289.2)  229.2 (226.3 to 232.1)
decoded output   in     clk_core    134        374.1 (365.3 to 381.9)  278.0 (271.4 to 283.7)  222.7 (217.5 to 227.0)
decoded output   out    clk_core    75         374.3 (365.3 to 388.7)  278.2 (271.5 to 289.2)  222.8 (217.6 to 231.5)
register port    in     clk_cfg     42         126.2 (123.5 to 129.0)  91.6 (89.4 to 93.8)     71.5 (69.5 to 73.4)
register port    out    clk_cfg     35         126.1 (123.5 to 128.8)  91.4 (89.5 to 93.4)     71.3 (69.7 to 73.0)
scan chains      in     clk_core    16         382.0 (365.7 to 397.3)  282.9 (271.2 to 295.4)  225.7 (217.1 to 236.4)
scan chains      out    clk_core    16         381.4 (365.6 to 397.2)  282.5 (271.1 to 295.3)  225.5 (217.0 to 236.3)
scan chains      in     clk_cfg     1          125.2 (123.5 to 126.9)  90.6 (89.4 to 91.8)     70.4 (69.6 to 71.3)
scan chains      out    clk_cfg     1          127.0 (125.1 to 128.9)  92.3 (91.0 to 93.7)     72.3 (71.3 to 73.3)
resets           in     clk_core    1          383.9 (379.0 to 388.7)  285.8 (282.3 to 289.3)  228.9 (226.3 to 231.6)
resets           in     clk_cfg     1          125.4 (123.7 to 127.2)  90.8 (89.6 to 92.0)     70.7 (69.8 to 71.5)
===============  =====  ==========  =========  ======================  ======================  ======================

Every mean lies within 8.1 ps of its clock's reference. On ``clk_core``
the input stream registers arrive late by 3.8 to 4.9 ps, the registers of
``llr_ready`` late by 1.4 to 3.7 ps, those of the decoded output early by
2.7 to 8.1 ps, the reset synchronizer late by 1.7 to 3.5 ps, and the scan
chain ends between 0.8 ps early and 0.2 ps late. On ``clk_cfg`` every
mean lies within 0.9 ps of the reference.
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
drop check of run 20 on the workload's power, is given below. Both
figures are estimates, since the SRAM power rests on their typical-only
views.

======  ===========  ===============  ====================  ====================
rail    block drop   worst cell at    left to the top       source
======  ===========  ===============  ====================  ====================
VDD     2.17%,       (111.7, 221.7)   0.83%, 5.8 mV         run 20, estimate
        15.2 mV
VSS     2.08%,       (10.5, 114.6)    0.92%, 6.4 mV         run 20, estimate
        14.6 mV
======  ===========  ===============  ====================  ====================

The controller's grid may therefore add at most 0.83% on VDD and 0.92% on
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
and the 83 registers of ``clk_cfg`` take clock edges: 723 of 25,341 (2.85%) of the
registers of the routed netlist (``make idle-clock``, run 20). The 274
free spare flops (section 7.1) have tied clock pins and are not counted.
On the workload the cells draw 35.19 mW of the block's 143.90 mW at the
typical corner (run 20, estimate).


5. Test and reset
=================

5.1 Scan
--------

The block has 17 scan chains. Chains 0 to 15 hold the ``clk_core`` flops,
1578 or 1579 each, and chain 16 holds the 83 ``clk_cfg`` flops (run 20).
The 274 free spare flops (section 7.1) are on no chain.
The chains are stitched leaf by leaf of the clock tree, so their order
follows the tree, not the placement, and it changes with every layout.
``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n. In shift mode
``scan_en`` and ``scan_mode`` are 1, both clocks run at 10 ns and both
resets are held at 1, since scan mode would otherwise hand them straight
to every register. ``scan_en`` also holds every clock gate open. Shift
mode met setup by 108.1 ps at SS and hold by 8.0 ps at FF (run 20). The
hold figure equals the functional one. Its worst path is not a port path
but a scan link in engine 3 of the intrinsic generator, from
``pointer[6]`` straight to the scan input of ``column_metric[10]``, and
touches no SRAM, so the figure is not an estimate. The hold margins of
the paths into the SRAMs are at least as large but rest on their
typical-only views, and are estimates.

In functional use ``scan_en``, ``scan_mode`` and every ``scan_in`` must be
held at 0, as the functional constraints assume, and ``scan_out`` may be
left open. Capture mode was not simulated on the netlist (runs 13 to
20). The scan-mode reset bypass was run on the routed netlist only by
sign-off's gate-level runs of the scan_reset case, which have no cell
delays. The top's test patterns are therefore the first to exercise
capture mode and the first to run the bypass with delays.

5.2 Clocks and resets
---------------------

Each reset pin is asynchronous and is synchronized in its own domain, and
``scan_mode`` = 1 bypasses the synchronizers. The clock of each domain must
run while its reset is held, and ``clk_cfg`` must also run during a core
reset, since the core reset crosses into that domain. Outside these resets
either clock may stop, and either may run slower than its rated frequency
(section 3.1). While ``clk_core`` is stopped, the streams stop and a
register access waits for it. The edge counts of the interface
specification, section 4, hold at the rated frequencies only.

The minimum low times are given below (Kailua-LDPC decoder interface
specification, section 4.3). Either reset may end first.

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
the layout (section 6.4). The views of run 20 were written from its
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
  derates (not repeated on the models of runs 13 to 20),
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

7. Spare cells and metal-only changes
=====================================

7.1 Spare groups
----------------

The block carries 137 groups of spare cells for a fix in metal alone
(run 20). Each group holds the 19 cells below, in three rows of 3.24 um.
The logic spares are LVT, which keeps the SLVT share down, and their x1
and x2 drives serve the short wires of a local fix at SS.

========  ======================  =====================================================
kind      cell                    reason
========  ======================  =====================================================
inv2      INVx2_ASAP7_75t_L       inversion, and the polarity of a paired net
inv4      INVx4_ASAP7_75t_L       an inverter for a longer wire or more loads
buf2      BUFx2_ASAP7_75t_L       buffering, and a split of a net's loads
buf4      BUFx4_ASAP7_75t_L       a stronger buffer
nand2     NAND2x1_ASAP7_75t_L     general logic, and any gate built from spares
nor2      NOR2x1_ASAP7_75t_L      general logic
and2      AND2x2_ASAP7_75t_L      enables and qualifiers
or2       OR2x2_ASAP7_75t_L       merged conditions
aoi21     AOI21x1_ASAP7_75t_L     and-or in one stage
oai21     OAI21x1_ASAP7_75t_L     or-and in one stage
xor2      XOR2x2_ASAP7_75t_L      compares, parity and count bits
ao22      AO22x1_ASAP7_75t_L      a 2:1 selector, with an inverter on the select
hb1       HB1xp67_ASAP7_75t_R     hold delay, since no cell can be added in metal
hb2       HB2xp67_ASAP7_75t_R     a longer hold delay
flop0/1   SDFHx1_ASAP7_75t_L      two registers of the design's scan kind
icg       ICGx2_ASAP7_75t_R       a clock gate of the design's kind
tielo     TIELOx1_ASAP7_75t_L     the tie of every spare input of the group
tiehi     TIEHIx1_ASAP7_75t_L     a constant one for an input that a fix releases
========  ======================  =====================================================

The kit's scan flops have no reset, so a register that needs one takes it
from spare gates. The groups stand on a lattice of 21.6 um, moved into
the channels beside the SRAM columns where a point falls on a macro, and
are added until every cell is within reach. In run 20 every standard cell
lies within 26.51 um (Manhattan, centre to centre) of each member of some
group, against a bar of 30 um, and the 2,603 spares take 331.6 um2, 1.62%
of the standard-cell area. The groups are the dark boxes of the README's
picture.

A spare is named ``spare_cCC_rRR_KIND``, where CC and RR count half
pitches of 10.8 um from the core's lower left corner, so that the name
gives the place. Every input of a group is on the net
``spare_cCC_rRR_low`` of its own TIELO cell, and every output is open. A
free spare flop (the prefix, with its clock pin on a tie net) is on no
scan chain and no clock tree. The spares are FIRM in the database, and
the logic spares and tie cells carry dont_touch. Together they draw
0.003 mW of leakage at TT.

7.2 Metal-only ECO
------------------

A fix after tape-out is made as follows. The masks of M6 and above, the
base layers and the pins stay as they are, so only the masks of M1 to M5
and their vias are made again.

1. The fixed RTL is synthesized by the project's synthesis script.
2. ``scripts/eco_patch.py`` compares the synthesized fix with the base's
   final netlist. Registers are paired by name, and the nets of the
   changed cones by random simulation signatures (or their complements).
   Where both netlists drive a changed register's D net with the same
   gate, only the gate inputs that differ move, so a changed enable
   shared by a bank of registers costs one new net. Only the logic left
   unpaired is mapped onto the spare kinds and placed on the nearest free
   spares, taken first from groups whose cells stay within 30 um of
   another complete group. A new register takes a spare flop and its
   name, is clocked from the nearest leaf behind the clock gate of the
   registers that it joins, and is stitched into that leaf's scan chain.
   The patched netlist is proved equal to the fixed RTL before the patch
   is written.
3. The ECO stage (``flow/eco_metal.tcl``) applies the patch to the base's
   final database. It refuses a patch that changes a cell's type, place
   or existence, uses more than 32 spares or touches more than 2,500 um
   of nets. It routes only the changed nets, with every other net held
   as fixed wiring, below M6. It times setup at SS and hold at FF in both
   modes on the extraction, mends hold with spare delay cells, and
   refuses a patch that still misses.
4. Sign-off judges the result with a configuration that holds the base
   layers, the pins, their order, the outline and M6 to V7 against the
   base (``signoff/ldpc_dec_eco_drill.toml`` for the drill,
   ``signoff/ldpc_dec_compact.toml`` for the derivative). The spare check
   takes the patch, whose spares are in use by design.

Adding a spare flop to a chain adds one inversion to it, since the scan
flops have only QN, so the top's test patterns must be written from the
changed netlist. The drill of run 18 carried the procedure through on a
copy of the block with a planted bug (section 7.3), and release 1.6 on the
derivative (section 8.5).

7.3 ECO drill
-------------

The procedure was carried through on a copy of the block whose output
unit takes the last-beat flag one word late, a bug that fails every run
of the locked testbench (run 18). The base was laid out from that copy by
the release flow, and the fix, one register and its compare logic, took
nine spares of one group and its neighbours: a flop and eight gates of
five kinds, with nine nets of the base reused and 339 um of touched nets.
The stage rerouted 26 nets on M1 to M5 in 96 s and left timing as the
base had it. Sign-off of the result, with the base layers, pins, outline
and M6 to V7 held, passed frozen, equiv and rtl against the release RTL,
the locked testbench in gate simulation, timing in both modes (hold at FF
+3.6 ps, setup at SS +17.7 ps), drc and lvs.

8. The derivative ldpc_dec_compact
==================================

8.1 Outline
-----------

``ldpc_dec_compact`` is the same decoder in a smaller outline, for a
controller that needs the area (block specification, section 5.6). Its
function, ports, protocols, clocks, modes, constraints, scan chains,
resets, registers, SRAMs and spare groups are those of ``ldpc_dec``, and
sections 1 to 7 hold for it except where this section says otherwise. Its
layout is that of release 1.5 (run 19), mended in metal with the
register-port repair of release 1.6 (section 8.5). Pins, cells and the
masks of M6 and above are those of release 1.5. Its figures come from
run 20, whose mended layout was built from a fresh clone and taken
through the whole sign-off.

The die is 267.84 by 213.84 um (57,275 um2), with the core 2.16 um inside
it on every side, against 280.80 by 226.80 um (63,685 um2) for
``ldpc_dec``. Each instance saves 6,410 um2 (10.1%), and a controller die
of four instances 25,640 um2. The orientation rules of section 1.2 hold:
an instance may be placed R0, MY, MX or R180, never turned by 90 degrees.

The SRAMs stand in the same columns from west to east, except that the
output macro stands under the last check-message pair at the east edge
and faces east, so its pin edge and the ``dec_`` pins share one channel
of 10.8 um. The top should keep the same channel free of cells in front
of the east pin range.

8.2 Pins
--------

The pins lie on the same edges and layers as in section 2.1, at other
places along them. The table is the pin table of the layout measures
report of run 19, for the block placed R0, and holds for run 20, whose
pins sign-off found unchanged.

=====  ==============  =========  ====  =======  =========  =========
edge   ports           direction  bits  layers   from (um)    to (um)
=====  ==============  =========  ====  =======  =========  =========
west   ``llr_ready``   output        1  M6          25.232     25.232
west   ``llr_valid``   input         1  M4          25.356     25.356
west   ``llr_last``    input         1  M4          25.836     25.836
west   ``llr_data``    input        64  M4, M6      26.128     29.868
south  ``scan_in``     input        17  M5, M7      24.592    257.552
south  ``cfg_rdata``   output       32  M5, M7      30.732     47.916
south  ``cfg_wdata``   input        32  M5, M7      33.516     50.704
south  ``clk_cfg``     input         1  M7          41.104     41.104
south  ``scan_out``    output       17  M5, M7      46.992    261.520
south  ``cfg_addr``    input         8  M5, M7      47.244     50.700
south  ``cfg_req``     input         1  M5          47.820     47.820
south  ``cfg_we``      input         1  M5          49.644     49.644
south  ``cfg_ack``     output        1  M7          51.216     51.216
south  ``rst_cfg_n``   input         1  M7          59.920     59.920
south  ``scan_mode``   input         1  M5          61.164     61.164
south  ``rst_core_n``  input         1  M5          61.452     61.452
south  ``clk_core``    input         1  M7          63.248     63.248
south  ``scan_en``     input         1  M5         152.748    152.748
east   ``dec_status``  output        8  M4, M6      10.764     11.536
east   ``dec_valid``   output        1  M4          11.052     11.052
east   ``dec_last``    output        1  M4          11.340     11.340
east   ``dec_ready``   input         1  M6          11.408     11.408
east   ``dec_data``    output       64  M4, M6      12.300     26.124
=====  ==============  =========  ====  =======  =========  =========

The register port, clocks and resets lie at the south-west corner here,
where ``ldpc_dec`` has them at the south-east, so the top's register-port
wiring differs between the two blocks. The tracks and the placement grid
of section 2.2 are the same.

M8 and M9 carry the same supply straps as in section 1.4. The gaps free
for the top are, in block coordinates: on M8, y from 10.76 to 15.96 um,
repeated every 10.8 um up to the last from 205.16 to 210.36 um, and the
edges from 0 to 5.16 and 212.36 to 213.84 um; on M9, x from 12.76 to
17.96 um, repeated every 10.8 um up to the last from 250.36 to 255.56 um,
and the edges from 0 to 7.16 and 261.16 to 267.84 um.

8.3 Timing and power
--------------------

The budgets of section 3.1 hold. At SS the mean ``clk_core`` arrival at
the registers, from which the port budgets count, is 381.6 ps (382.2 ps
in ``ldpc_dec``), and the ``clk_cfg`` arrival 73.5 ps (126.1 ps). The
port registers sit within the offsets below of that reference at SS (run
20, ``make measure``).

==============  ==========  =========  ==========
group           clock       direction  offset (ps)
==============  ==========  =========  ==========
soft input      clk_core    in         -8.8
decoded output  clk_core    out        -15.3
register port   clk_cfg     in, out    -0.1, +0.1
==============  ==========  =========  ==========

Each instance draws 143.4 mW at the typical corner on the workload test
(run 20, an estimate on the SRAMs' typical-only views), of which the
cells take 34.6 mW. The static drop at the feed points below was 2.42% on
VDD and 1.59% on VSS, against 3% per rail.

The controller feeds the derivative as it feeds ``ldpc_dec``, on every
fourth M9 strap of each net, at four heights a quarter of the die's
height apart. In block coordinates:

=====  ====================================================  ==========================
net    x (um)                                                y (um)
=====  ====================================================  ==========================
VDD    11.36, 54.56, 97.76, 140.96, 184.16, 227.36           26.73, 80.19, 133.65,
                                                             187.11
VSS    29.76, 72.96, 116.16, 159.36, 202.56, 245.76          the same
=====  ====================================================  ==========================

The narrower die holds six such straps of VDD against seven in
``ldpc_dec``, so 24 points feed each net.

8.4 Against ldpc_dec
--------------------

The derivative's figures are given beside those of ``ldpc_dec``, both
from run 20. Power and timing through the SRAMs are estimates.

=============================  ================  ================
figure                         ldpc_dec          ldpc_dec_compact
=============================  ================  ================
die (um)                       280.80 x 226.80   267.84 x 213.84
die area (um2)                 63,685            57,275
utilization, with spares       70.37%            78.33%
setup at SS, hold at FF (ps)   +18.5, +8.0       +12.9, +6.1
power, cells (mW)              143.9, 35.2       143.4, 34.6
IR drop, VDD / VSS             2.17%, 2.08%      2.42%, 1.59%
clock slew at TT (ps)          29.0              55.2
clk_core arrival at SS (ps)    382.2             381.6
spare groups, spares free      137, 2,603        128, 2,425
=============================  ================  ================

8.5 Metal-only changes
----------------------

The derivative carries spare groups by the rules of section 7.1 (128
groups, 2,432 spares, 1.52% of the standard-cell area). Release 1.6
takes the register-port repair onto seven of them by the procedure of
section 7.2: the scan flop ``spare_c02_r00_flop0``, renamed
``u_cfg_if.ack_seen``, and six gates of groups ``c02_r00`` and
``c00_r00`` (an AND2, an inverter, two NOR2 and two AOI21). The patch
(``tests/cases/eco_register_port/compact/metal_fix.patch``) reroutes 22
nets on M1 to M5. The new flop joins the scan chain of its ``clk_cfg``
leaf, which gains one flop and one inversion, so the top's scan patterns
must be written from the netlist of release 1.6. Every standard cell
still lies within 29.16 um of a complete group, with the two groups in
use left out. The derivative's own ECO drill was not carried through,
since its base did not route clean (run 19 record, section 6).
