.. ============================================================================
.. 12_decoding_check.rst : decoding check of the reference model
.. ============================================================================

=============================================
Run 12: decoding check of the reference model
=============================================

1. Run
======

The reference model was run on 32 noisy codewords at each of 4, 5 and
6 dB, as specified and with one simplification lifted at a time, next to
a floating-point belief-propagation decoder on the same code and frames.
Frame k (k = 0 to 31) is codeword seed 7000 + k with noise seed 8000 + k,
so the same codewords and noise samples are used at every point. The
table comes from::

    python3 model/decoding_check.py

which made the 2,688 decodes of the table and traced 40 frames (section 4)
on six processes in 5 minutes 14 seconds. The
variants are keyword options of ``decode`` in the model and of
``transmit`` in the channel, whose defaults are the specified arithmetic.
The belief-propagation decoder is ``model/bp_reference.py`` (flooding
schedule, Walsh-Hadamard check nodes, at most 50 iterations).

2. Channel
==========

The SNR is Eb/N0 at rate 0.8. Every coded bit is sent as BPSK with bit 0
as +1 in AWGN of variance 1 / (2 * 0.8 * Eb/N0), so Es/N0 is Eb/N0 less
0.97 dB. The channel LLR 2y/sigma^2 is multiplied by the scale 0.7, rounded
half up and clipped to the 4-bit range -8 to 7. The sigma and LLR gain of
each point are given below.

=======  =======  ==========  =====================
Eb/N0    Es/N0    sigma       LLR per unit of y
=======  =======  ==========  =====================
4 dB     3.03 dB  0.4988      5.63
5 dB     4.03 dB  0.4446      7.08
6 dB     5.03 dB  0.3962      8.92
=======  =======  ==========  =====================

Bit LLR 6i + k belongs to bit k (the coefficient of x^k) of symbol i. The
intrinsic list takes the hard bits from the signs and gives every symbol
the sum of the magnitudes of the bits in which it differs from them, which
is its log-likelihood distance from the hard symbol in LLR units. The 12
least (metric, symbol) pairs are kept.

3. Results
==========

The table below gives the frame errors out of 32 at each point. A frame
counts as decoded when the model reports convergence and every symbol
equals the sent one. The right half adds the fix of section 5 to each
variant.

======================  ======  ======  ======  ======  ======  ======
variant                 as specified            with the fix
----------------------  ----------------------  ----------------------
Eb/N0                   4 dB    5 dB    6 dB    4 dB    5 dB    6 dB
======================  ======  ======  ======  ======  ======  ======
specified               32      32      32      30      6       1
MAX_ITER 30             32      32      32      29      1       0
OFFSET_V 8              32      32      32      29      5       0
OFFSET_V 32             32      32      32      30      8       1
OFFSET_C 4              32      32      32      32      32      29
OFFSET_C 16             32      32      32      32      32      32
scale 0.35              32      32      32      32      11      1
scale 1.0               32      32      32      30      4       0
6-bit LLRs              32      32      32      31      6       0
lists 16 and 12         32      32      32      32      30      9
4 bubble rows           32      31      4       2       1       0
8 bubble rows           32      1       0       2       1       0
signed difference       32      32      31
U_k on the bubble rows  32      32      17
BP, float LLRs          0       0       0
BP, 4-bit LLRs          0       0       0
======================  ======  ======  ======  ======  ======  ======

The specified row uses MAX_ITER 10 and the reset offsets (OFFSET_V 16,
OFFSET_C 0). "6-bit LLRs" keeps the scale 0.7 and widens the range to -32
to 31. "lists 16 and 12" is a 16-entry posterior and a 12-entry check
message. "BP, 4-bit LLRs" decodes the model's own input, divided by the
scale. The script reported::

    decodes 2688, converged words failing H 0, converged to another codeword 0

Belief propagation decodes every frame, from the 4-bit LLRs as well, so the
channel, the quantization, the bit order, the code tables and the encoder
are not the cause. The stopping rule passed no word that fails a check.

4. Cause
========

The specified decoder comes close in its first iteration and diverges from
the second. Its loss comes from two rules that act together.

* The ECN (section 3.5) keeps two bubble rows, and the forward and
  backward chains (section 3.6) put the partial list on the rows. Every
  step of a chain therefore keeps only its two best partial sums. When
  the edges ahead carry near ties, the sum that holds the sent symbol is
  dropped, and the message then gives the sent symbol R[7] + OFFSET_C and
  puts wrong symbols at 0.
* The edge lane (section 3.4, step 1) sets a negative difference
  P[i].LLR - R(P[i].symbol) to 0. P[0].LLR is 0, so the least q is always 0
  and step 2 never acts (the edge lane of the RTL relies on this). From
  the second iteration, every symbol that the old message over-counted
  ties with the hard decision at q' = 0, which feeds the ECN more near
  ties.

The script also traced the first two iterations of frames 0 to 7 at
6 dB. The table below gives the share of variable-to-check lists with two
or more entries at 0 (tie), the share of new check messages that lack the
sent symbol (miss), and the symbol errors summed over the eight frames.

======================  ======  ======  ======  ======  =====  =====  =====  =====
variant                 tie 1   miss 1  tie 2   miss 2  1 it   2 it   3 it   10 it
======================  ======  ======  ======  ======  =====  =====  =====  =====
specified               1.8%    5.4%    5.2%    15.5%   49     422    3108   6796
signed difference       1.8%    5.4%    0.4%    10.6%   49     235    2384   1074
U_k on the bubble rows  1.7%    2.9%    1.1%    1.6%    11     11     113    1970
with the fix            1.7%    2.9%    0.1%    0.2%    11     0      0      0
8 bubble rows           1.6%    0.8%    0.3%    0.0%    1      0      0      0
======================  ======  ======  ======  ======  =====  =====  =====  =====

In the first iteration there is no old message, and the ECN alone misses
the sent symbol in 5.4% of the messages. In the second the clipped
differences triple the ties, the misses reach 15.5%, and the symbol errors
grow to 6,796 of 7,680 after ten iterations. Either change alone leaves the
decoder diverging (31 and 17 frame errors at 6 dB). None of the register
settings, the scale, the wider LLRs or the wider lists helps as specified.
A nonzero OFFSET_C and the 12-entry message are worse with the fix as well,
because the sent symbol is still absent from some messages and a larger
penalty for a missing symbol removes it for good.

5. Fix
======

The fix has two parts, and the table's right half is computed with both as
model options (``signed_difference=True, edge_on_rows=True``).

The clip is a fault of the specified arithmetic. Section 3.4 step 1 (and
the rule of section 3.1 that a difference below zero is 0) should keep
q_i = P[i].LLR - R(P[i].symbol) signed, so that step 2 subtracts a true
least and q' saturates at 255. In the model this is the line
``q.append(difference if difference > 0 else 0)`` of ``_cn_lane`` in
``ldpc_model.py`` (line 92 before the options were added). In the RTL it
is the ``q`` assignment of ``cn_lane``, and P[0], now inserted with q = 0
and no lookup, needs a lookup as well. Sorting on q gives the same order
as sorting on q', so the least can be taken off as U and V leave the
sorted list. The key of the sorted list grows by one bit.

The operand order is a specified choice. Section 3.6 should give U_k as
the first argument (the rows) of the forward and backward ECNs, so that
the partial list walks the columns and keeps its eight entries. The merge
ECNs are unchanged. In the model this is ``_check_network``, and in the
RTL the ``a_entry`` and ``b_entry`` connections of ``g_forward`` and
``g_backward`` in ``cnu``. The ECN reads its rows at cycles T and T+1 and
its columns one a cycle in either order, so the ECN timing and the
54-cycle posterior loop do not change.

With both parts, the decoder fails 30, 6 and 1 frames at 4, 5 and 6 dB,
and 29, 1 and 0 with MAX_ITER 30. Four bubble rows bring it to 2, 1 and 0,
the same as eight. A four-row ECN needs A[3], which arrives at T+3, before
its first output, so by the timing of section 4.3 each ECN takes two more
cycles and the eight-deep chains 16 more. The posterior loop would be 70
cycles against the 64 of section 4.4. This is derived from the timing
table and was not built.

6. Checks
=========

The options leave the default arithmetic unchanged. ``model/make_cases.py``
was run into ``build/decoding/cases`` and ``tests/units/make_vectors.py``
into ``build/decoding/units``, and every case file, the cases README and
the four unit vector files are byte-identical to ``tests/cases``. The
51 tests of ``tests/model/test_model.py`` pass.

The script fails when a converged word does not satisfy every check. It
was seen to fail once with ``decode`` replaced by one that flips a symbol
and reports convergence::

    decodes 84, converged words failing H 78, converged to another codeword 78
    ERROR: the stopping rule passed a word that is not a codeword

An earlier run of the script gave the same tables.

7. Fix carried
==============

The specification now keeps the difference of the edge lane signed
(section 3.4) and gives U_k as the first argument of the chain ECNs
(section 3.6). The model's defaults follow it, and the arithmetic of
sections 1 to 6 is reached through the options ``clipped_difference`` and
``partial_on_rows`` of ``decode``. The edge lane now orders its lists on q
before q' saturates at 255, as the RTL does, where the option of the first
run saturated first. ``decoding_check.py`` was changed to give the
arithmetic before this run in its left half and the specified one in its
right half, and ``python3 model/decoding_check.py`` ran again in 5 minutes
41 seconds on six processes. "clipped difference" and "partial list on
the rows" each take back one part of the fix. The table below gives the
frame errors out of 32.

========================  ======  ======  ======  ======  ======  ======
variant                   before run 12           as specified
------------------------  ----------------------  ----------------------
Eb/N0                     4 dB    5 dB    6 dB    4 dB    5 dB    6 dB
========================  ======  ======  ======  ======  ======  ======
specified                 32      32      32      30      6       1
MAX_ITER 30               32      32      32      29      1       0
OFFSET_V 8                32      32      32      29      5       0
OFFSET_V 32               32      32      32      30      8       1
OFFSET_C 4                32      32      32      32      32      29
OFFSET_C 16               32      32      32      32      32      32
scale 0.35                32      32      32      32      11      1
scale 1.0                 32      32      32      30      4       0
6-bit LLRs                32      32      32      31      6       0
lists 16 and 12           32      32      32      32      30      9
4 bubble rows             32      31      4       2       1       0
8 bubble rows             32      1       0       2       1       0
clipped difference                                32      32      17
partial list on the rows                          32      32      31
BP, float LLRs                                    0       0       0
BP, 4-bit LLRs                                    0       0       0
========================  ======  ======  ======  ======  ======  ======

Every figure equals the one of section 3 with the fix, so the order of
the saturated entries changed no frame. The script again reported::

    decodes 2688, converged words failing H 0, converged to another codeword 0

The traced lists of section 4 came out the same for the first four
variants. The row of 8 bubble rows now runs on the specified arithmetic,
which gives the table below.

========================  ======  ======  ======  ======  =====  =====  =====  =====
variant                   tie 1   miss 1  tie 2   miss 2  1 it   2 it   3 it   10 it
========================  ======  ======  ======  ======  =====  =====  =====  =====
before run 12             1.8%    5.4%    5.2%    15.5%   49     422    3108   6796
partial list on the rows  1.8%    5.4%    0.4%    10.6%   49     235    2384   1074
clipped difference        1.7%    2.9%    1.1%    1.6%    11     11     113    1970
specified                 1.7%    2.9%    0.1%    0.2%    11     0      0      0
8 bubble rows             1.6%    0.9%    0.1%    0.0%    1      0      0      0
========================  ======  ======  ======  ======  =====  =====  =====  =====

The RTL now carries both parts. The edge lane sorts its twelve entries on
the 15-bit key {k, h * symbol} with k = P[i].LLR + 127 - R(P[i].symbol),
where 127 - R is the complement of the 7-bit R. P[0] is looked up by a
second comparator bank while its list is registered at slot cycle 8, 9 or
10, and its key enters the list at cycle 11 beside the insertion network.
The list is kept unsaturated in the waiting register, and q' = k - k[0],
saturated at 255, is formed behind it, so that U[0] still leaves at cycle
23. In the check-node unit the U input and the partial list of every
forward and backward ECN were exchanged. No slot cycle moved, and the
workload run gives::

    FIGURE iteration_cycles 2874
    FIGURE posterior_loop_cycles 54

The checks made on the fix are given below.

=====================  ====================================================
check                  result
=====================  ====================================================
model tests            55 tests of ``tests/model/test_model.py`` pass
unit benches           pass: ECN 1,320 lists, edge lane 2,250 cases,
                       posterior lane 2,340 cases, check-node unit 352
                       slots
RTL before the fix     edge lane on the new vectors 16,493 errors, unit
                       with the old operand order 59,375 errors
bench                  every run of ``tests/bench/run.sh`` passes, 31.6 to
                       37.6 s in five runs
sign-off bench         ``--only design,bench,coverage``: all pass, lines
                       99.8%, branches 98.5%
=====================  ====================================================

The edge-lane vectors gained 50 cases in which P[0] misses at 63 + 63 and
the other entries pass 255, and 66 of the 2,250 vectors now hold saturated
entries out of their (255, h * symbol) order. The new cases of the bench
follow from the new arithmetic. The iterations case takes the seeds of 900
to 999 that converge at 7 dB in the third iteration (940, 942, 955, 965
and 976). The workload case drops codewords 716 and 107 for 699 at 6.5 dB,
which converges after 13 layers but would stop after 7 without the rule
that a changed hard decision makes a layer unclean. The lists case takes
codeword 889 at 6.5 dB for 623, because 623 no longer depends on the order
of U on ties, while 889 fails when U is sorted on the symbol before
multiplication.

8. Layout
=========

One layout of the fixed RTL was built with ``make all BUILD_DIR=build/flow
THREADS=8`` in 4 minutes 18 seconds. The table below sets its flow reports
beside those of run 10. Slack is the flow's, at SS for setup and FF for
hold.

=====================  =================  =================
figure                 run 10             fixed RTL
=====================  =================  =================
cells, synthesis       102,216            106,827
registers              24,921             25,321
cell area, synthesis   37,701 um2         38,334 um2
core                   276.48 x 222.48    278.64 x 224.64
die area               63,686 um2         64,786 um2
utilization, final     72%                71%
setup slack, SS        +59.98 ps          +54.27 ps
hold slack, FF         +4.58 ps           +10.16 ps
router violations      0                  0
=====================  =================  =================

The worst setup paths of ``clk_core`` are in the changed logic::

    g_forward[8].u_delay.g_stages.stage[13][7] -> g_forward[8].u_ecn.c_entry[9]   54.3
    g_cn_lane[8].u_cn_lane.candidate[0] -> g_cn_lane[8].u_cn_lane.list[57]     60.3

The first runs from the delay line of U_8, now on the bubble rows, through
the adder of row 1 and the bubble compare. The second is the insertion of
the 15-bit key. A synthesis of the edge lane alone gave 374.5 um2 before
the fix and 443.1 um2 after it, of which the eleven subtractors of q'
take 36 um2 and the lookup of P[0] 14 um2.

The floorplan script sizes the core from the synthesized area at 66%, so
the outline grew by 2.16 um each way and the die passed the goal of
63,686 um2 frozen with the RTL. The same cells would start at 66.6% on the
frozen core. This is left open.

9. Not run
==========

The layout of section 8 was judged on the flow's reports only. The whole
sign-off (its extraction and timing, electrical rules, IR drop, DRC,
equivalence, mutants and goals) was not run on it. The four-row loop
figure is derived, not simulated. The points below 4 dB, the frame error
rate below 1 in 32 and the figures of section 6 of the specification at
7 and 8 dB were not run with these frames. No other message offset than
OFFSET_C, and no ECN that merges equal symbols, was tried.
