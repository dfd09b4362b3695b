.. ============================================================================
.. 11_sram_pin_markers.rst : causes of the M4 markers at the SRAM pins
.. ============================================================================

=============================================
Run 11: causes of the M4 markers at the SRAMs
=============================================

1. Run
======

Sign-off's drc check was run alone on the layout of run 10 (the layout of
commit 1887c80, rebuilt byte for byte from the current flow) with its
default window draw and with ``--seed`` 1 to 10, each with its own
``--out``. Each draw covers 134 of the die's 667 windows. The markers of
every draw were sorted by the shapes at their place with::

    klayout -zz -rd gds=build/flow/final/ldpc_dec.gds -rd drc=OUT/drc \
        -r scripts/sram_pin_markers.py

The script reads the final GDS, where each SRAM is its abstract (pins and
supply strips), and the project's own M4 wiring lies in the top cell.

2. Findings
===========

Every M4.S.2 and M4.W.5 marker of the eleven draws lies at an SRAM signal
pin. The counts per draw are given below, as marker edges (two per
marker).

=========  ======  ======  ==========================  ======================
draw       M4.S.2  M4.W.5  SRAMs with a drawn pin      drawn pins unmarked
=========  ======  ======  ==========================  ======================
default    276     34      9                           0
seed 1     178     32      8                           0
seed 2     268     16      8                           0
seed 3     352     42      11                          0
seed 4     156     84      4                           0
seed 5     332     102     10                          0
seed 6     272     16      11                          0
seed 7     322     46      10                          0
seed 8     272     94      11                          0
seed 9     264     154     9                           0
seed 10    222     16      7                           0
=========  ======  ======  ==========================  ======================

Over the eleven draws all 19 SRAMs had pins in drawn windows, and every
drawn pin of the two kinds below carried its marker. No marker lay
anywhere else. The markers fall into two causes.

* M4.S.2 at a pin in line with a supply strip. The abstract draws each
  signal pin as a 24 nm square at the macro edge, and 1,112 of the 4,432
  pins overlap in y a supply strip that starts 24 nm further in, against a
  rule of 40 nm. Of the markers of the default draw, 133 lie at wired pins
  and 5 at pins without a wire. At a wired pin the router's M4 wire ends
  exactly on the pin's inner edge (access at the pin centre with the
  12 nm line-end extension), so the marker's edges are the pin's own. No
  wire of the 4,432 pins reaches past its pin.
* M4.W.5 at a pin without a wire. The 432 unused output bits of the
  check-message and posterior SRAMs are single-pin nets with no M4 shape,
  and a bare 24 nm pin is narrower than the 44 nm rule.

A marker with no project shape at all shows that the check counts the
abstract by itself: at ``rd_out[120]`` of ``u_cmsg_mem.u_ram_4``
(x 221.184 um, y 88.608 um), an unused pin, the window holds only the pin
and the strip on M4, and the check counted both an M4.S.2 and an M4.W.5
marker there. The markers of run 04, all at ``u_cmsg_mem.u_ram_5``, came
from that run's draw of windows, not from one macro.

3. Fixes considered
===================

None of the flow changes that were weighed can move a marker, because both
rules are broken between shapes of the abstract. A shorter wire end at a
wired pin leaves the pin's own edge 24 nm from the strip, which is exactly
the unwired case that the check already counts. Macro placement, track
offsets and the grid's vias act outside the abstract, and no marker
involves a via or a grid shape. A stub on each unused pin would widen it
past 44 nm but keep its spacing marker, and adds metal to unused outputs
only to satisfy the check, so it was not made.

The item therefore stays in ``signoff/pending`` as a fault of the check on
these macros. ``scripts/check_macro_edges.py`` stands in for it and now
also holds the wiring against the pins: the wiring merged with the pin
shapes may give no M4 width or spacing marker that the pin shapes do not
give alone with the same edges. On this layout the pin shapes alone give
5,544 markers and the merged layout adds none. Its bad-input layout gains
a wire that stops 30 nm short of a pin, which the check rejects.

4. Not run
==========

The drc check was not run on a layout with other SRAM abstracts, and the
deck itself was not run outside sign-off. The counts before and after are
the same, because no layout change was made.
