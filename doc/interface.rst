.. ============================================================================
.. interface.rst : ldpc_dec ports, protocols, registers and resets
.. ============================================================================

===================================
ldpc_dec interface specification
===================================

1. Ports
========

``ldpc_dec`` has two clocks, two resets, three data interfaces and a scan
interface. Every input is registered inside the block before it is used,
and every output comes from a register, gated only by that domain's
synchronized reset where the table says so. The ports are listed below.

==================  ===  =====  =========  ====================================
port                dir  width  clock      function
==================  ===  =====  =========  ====================================
clk_core            in   1                 core clock, 1.2 GHz
rst_core_n          in   1                 core reset, active low
clk_cfg             in   1                 register-port clock, 250 MHz
rst_cfg_n           in   1                 register-port reset, active low
llr_valid           in   1      clk_core   soft-input beat valid
llr_ready           out  1      clk_core   soft-input beat accepted
llr_data            in   64     clk_core   sixteen 4-bit bit LLRs
llr_last            in   1      clk_core   last beat of a frame
dec_valid           out  1      clk_core   output beat valid
dec_ready           in   1      clk_core   output beat accepted
dec_data            out  64     clk_core   hard-decision bits
dec_last            out  1      clk_core   last beat of a frame (beat 89)
dec_status          out  8      clk_core   frame status, constant over a frame
cfg_req             in   1      clk_cfg    access request, a level
cfg_we              in   1      clk_cfg    1 for a write
cfg_addr            in   8      clk_cfg    register address
cfg_wdata           in   32     clk_cfg    write data
cfg_ack             out  1      clk_cfg    access done, a level
cfg_rdata           out  32     clk_cfg    read data, valid while cfg_ack
scan_en             in   1      both       scan shift enable
scan_mode           in   1      both       test mode
scan_in             in   17     both       chain inputs
scan_out            out  17     both       chain outputs
==================  ===  =====  =========  ====================================

Soft input, decoded output, register port and clocks sit on the west,
east, south and south edges. Chains 0 to 15 are clocked by ``clk_core``
and chain 16 by ``clk_cfg``.

2. Streams
==========

2.1 Transfers
-------------

Both streams transfer a beat in each ``clk_core`` cycle in which valid
and ready are both 1. A sender must hold valid, data and last until the
beat is taken. Ready may be 0 or 1 while valid is 0, and the decoder
never waits for ``dec_ready`` before it raises ``dec_valid``.

2.2 Soft input
--------------

A frame is the sequence of beats up to and including the beat with
``llr_last`` = 1. The format of a frame and the framing rule are given in
the block specification (sections 2.2 and 3.9). Frames pass through the
places below in input order, and a frame moves on as soon as the next
place is free.

================  ============================================  ============================================
place             holds                                         frees when
================  ============================================  ============================================
hold              one beat, taken while no slot was free        a slot frees and the beat is written to it
soft-input slots  two frames, loaded beat by beat               a codeword's fill ends, or a framing-error
                                                                frame moves to the output
decoder           one codeword, from the start of its fill to   its dump ends
                  the end of its dump into the output
output            one frame being sent and the next frame,      the last beat of the frame being sent is
                  which waits for it                            taken
================  ============================================  ============================================

Later frames therefore load while earlier ones are decoded or sent. A
codeword's dump also needs the output macro, which the frame being sent
releases when at most two of its beats are left.

``llr_ready`` is 0 while both slots are full or the hold is taken, and
while the core domain is in reset. It falls only after the ``clk_core``
edge at which the second slot fills, so a beat taken at that edge waits in
the hold until a slot is freed.

2.3 Decoded output
------------------

Each input frame gives exactly one output frame of 90 beats, in input
order. ``dec_last`` is 1 on beat 89 and 0 while ``dec_valid`` is 0, except
in the first ``clk_core`` cycle after the core reset reaches the logic,
where it may keep its last value. ``dec_status`` holds the value below on
every beat of the frame.

=====  ================  ================================================
bits   field             value
=====  ================  ================================================
0      converged         1 when decoding stopped with four clean layers
1      framing_error     1 when the input frame was not 360 beats long
2      reserved          0
7:3    iterations        iterations used; 0 for a framing error
=====  ================  ================================================

A framing-error frame carries zeros on ``dec_data``.

3. Register port
================

3.1 Handshake
-------------

An access is a four-phase handshake on ``clk_cfg``. The user raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all
four until ``cfg_ack`` is 1. ``cfg_rdata`` is valid while ``cfg_ack`` is
1, and during the acknowledge of a write it holds the register's value
before the write. The user then lowers ``cfg_req``, and the block lowers
``cfg_ack``. A new access starts only after ``cfg_ack`` has been seen at 0.

After power-up, ``cfg_req`` must be 0 at one ``clk_cfg`` edge or more
before the first access. The register that marks an access as done
across a reset (section 4.2) has no reset, and a ``cfg_req`` sampled at 0
clears it.

The access is carried out in ``clk_core``. Its request and acknowledge
cross through two-flop synchronizers, and address and data are held
stable while they are sampled. An access takes about 5 ``clk_cfg``
cycles from ``cfg_req`` to ``cfg_ack``.

3.2 Registers
-------------

The registers are 32 bits wide and addressed by word. Fields not listed
read 0, and writes to them are ignored. A read of an unlisted address
gives 0, and a write to one is acknowledged and has no effect. A write
to a read-only register is acknowledged and has no effect. The register
map is given below.

=======  ====================  ====  ==========  ==========================================
address  name                  type  reset       function
=======  ====================  ====  ==========  ==========================================
0x00     ID                    RO    0x4C445043  block identifier
0x01     CONTROL               RW    0           bit 0: write 1 to clear every counter; reads 0
0x02     MAX_ITER              RW    10          bits 4:0, iteration limit; 0 acts as 1
0x03     OFFSET_V              RW    16          bits 5:0, variable-to-check offset
0x04     OFFSET_C              RW    0           bits 5:0, check-message offset
0x05     STATUS                RO    0           bit 0 decoding, bit 1 sending, bits 3:2 frames held
0x06     FRAMES_IN             RO    0           input frames ended
0x07     FRAMES_OUT            RO    0           output frames sent
0x08     FRAMING_ERRORS        RO    0           input frames of a wrong length
0x09     DECODE_FAILURES       RO    0           codewords stopped at MAX_ITER, not converged
0x0A     LAST_ITERATIONS       RO    0           bits 4:0, iterations of the last decoded codeword
0x0B     MAX_ITERATION_CYCLES  RO    0           bits 15:0, longest iteration
0x0C     MAX_POSTERIOR_LOOP    RO    0           bits 7:0, longest posterior loop
0x0D     SCRATCH               RW    0           free for the user
=======  ====================  ====  ==========  ==========================================

The counters at 0x06 to 0x09 count up by one per event and wrap at
2^32. FRAMES_IN and FRAMING_ERRORS count a frame when its last beat
reaches a soft-input slot (section 2.2), so a last beat that waits in the
hold is counted only when a slot is freed. LAST_ITERATIONS is updated
when a codeword finishes decoding. MAX_ITERATION_CYCLES and
MAX_POSTERIOR_LOOP keep the largest value measured, and are updated as
each iteration or loop ends. A write of 1 to CONTROL bit 0 clears 0x06 to
0x0C. When a clear and an update fall in the same cycle, the clear wins.

The fields of STATUS follow the places of section 2.2, as given below.

====  ===========  ==================================================================
bits  field        value
====  ===========  ==================================================================
0     decoding     1 from the start of a codeword's fill to the end of its dump
1     sending      1 while the output sends a frame, from a few cycles before its
                   first beat is offered until its last beat is taken
3:2   frames held  number of full soft-input slots, 0 to 2
====  ===========  ==================================================================

A slot is full from the time the last beat of a frame reaches it until
the fill of the codeword ends, or until the framing-error frame moves to
the output. A
frame still loading, a beat in the hold and a codeword past its fill are
not counted in bits 3:2. A framing-error frame never sets bit 0.

MAX_ITER, OFFSET_V and OFFSET_C are sampled when a codeword's fill
starts, which is when STATUS bit 0 rises, and hold for that codeword. A
write during the fill or the decoding applies to the next codeword.

3.3 Figures
-----------

An iteration is counted from the first cycle of its first check slot to
the cycle of the last posterior write of its fourth layer, inclusive. A
posterior loop is counted from the cycle of a check's first posterior
read to the cycle of its last posterior write, inclusive. Both cycles are
those in which the command is presented to the macro.

4. Resets
=========

4.1 Synchronization
-------------------

Each reset pin is sampled by a two-flop synchronizer in its own domain,
on both edges, so the block's reset asserts and ends on that domain's
clock edges. Every output gated by a reset therefore changes only on a
clock edge. The core reset is also synchronized into ``clk_cfg``. In scan
mode (``scan_mode`` = 1) the synchronizers are bypassed and each reset
pin acts directly.

4.2 What each reset does
------------------------

The effect of each reset is given below.

===========================  ================================================================
event                        outcome
===========================  ================================================================
``rst_core_n`` alone         Decoding, framing, output and the core registers return to their
                             reset state. Every frame whose last output beat had not been
                             taken before ``rst_core_n`` fell is lost, whether it was
                             loading, held, being decoded or being sent. The reset reaches
                             the core logic on the second ``clk_core`` edge after
                             ``rst_core_n`` falls and ends there on the second ``clk_core``
                             edge after the pin rises. ``llr_ready`` and ``dec_valid`` are 0
                             from the first of these edges until the reset ends. In
                             ``clk_cfg`` the reset acts from the third edge after
                             ``rst_core_n`` falls at the latest, and ``cfg_ack`` is 0 from
                             there. It ends in ``clk_cfg`` on the second edge after it has
                             ended in ``clk_core``. A register access in progress is
                             abandoned, with the outcome given below.
``rst_cfg_n`` alone          The register-port side returns to idle and ``cfg_ack`` is 0.
                             A write already passed to ``clk_core`` completes there. Decoding
                             and the streams continue.
both                         Both of the above. The order in which they end is free.
===========================  ================================================================

A register access that either reset meets, or both, ends in one of two
ways. An access whose ``cfg_ack`` had been 1 is done, and a ``cfg_req``
still held across or after the reset starts nothing. The next access
starts only after ``cfg_req`` has been sampled at 0, so the user lowers
``cfg_req``, sees ``cfg_ack`` at 0 and may then raise the next access at
once. An access that a reset cut before its ``cfg_ack`` rose is carried
out again after the reset, with the fields that the user still holds,
and acknowledged once. After a core reset it starts at the first
``clk_cfg`` edge after the reset has ended in ``clk_cfg``, at the
earliest.

No port accepts a transfer while the logic behind it is in reset. A beat
taken at the first or second ``clk_core`` edge after ``rst_core_n``
falls, before the reset reaches the core logic, belongs to a lost frame,
and an output beat taken at those edges does not complete its frame. A
sender that resends after a core reset must therefore resend whole
frames, starting with the oldest frame whose output did not complete.

4.3 Minimum lengths
-------------------

The minimum length of each reset is given below. It covers the two
synchronizer stages, the pipeline and the crossing into the other domain.

=============  =================================================
reset          minimum low time
=============  =================================================
rst_core_n     16 ``clk_core`` cycles and 3 ``clk_cfg`` cycles
rst_cfg_n      4 ``clk_cfg`` cycles
=============  =================================================

An input may change in the first cycle after a reset ends. A beat or an
access offered then waits until the block accepts it.
