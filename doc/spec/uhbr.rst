.. ============================================================================
.. uhbr.rst  128b/132b blocks, scrambler, FEC and gearbox
.. ============================================================================

128b/132b Coding
================

At UHBR10 the whole 160-bit bus carries one lane. The 128b/132b builder
turns the stream into 132-bit blocks, each a 4-bit header and a 128-bit
payload, scrambles the payload, adds Reed-Solomon parity in the header bits
and hands the blocks to a 264-to-160 bit gearbox, two blocks at a time.

Public descriptions of DisplayPort 2.0 give the 132-bit block, the 23-bit
scrambler with a seed per lane, FEC by RS(198,194) with two codewords
interleaved, FEC that is always on in the stream, and a link layer of four
logical lanes. None of this could be checked against the standard's text,
so every figure in this section is *(assumed)*. The bit assignments, which
those descriptions do not give, and the mapping of the stream into blocks
are the project's own. A DisplayPort 2.0 sink expects the standard's
multi-stream transport framing, which this image does not produce.

Blocks
------

A block is sent as 132 bits, block bit 0 first. Bits 0 to 3 are the header
``h[3:0]``, sent from ``h[0]``. Block bit ``4 + 8k + m`` is bit *m* of
payload byte *k* (k = 0 to 15, m = 0 to 7). The block types are given in the
following table.

============== ============== ===================================== =========================================
Block          Header without Header with FEC (stream)              Payload
               FEC (training)
============== ============== ===================================== =========================================
Data           ``4'b1100``    ``h[0]`` = 0, ``h[3:1]`` FEC bits     16 stream bytes
Control        ``4'b0011``    ``h[0]`` = 1, ``h[3:1]`` FEC bits     byte 0 = ``{4'h0, KMAP[3:0]}``, then the
                                                                    control codes and data bytes
SYNC           ``4'b0011``    ``h[0]`` = 1, ``h[3:1]`` FEC bits     byte 0 = ``8'h10``, bytes 1 to 15 =
                                                                    ``8'h55``, not scrambled
============== ============== ===================================== =========================================

``h[0]`` is the control/data indicator (CDI), sent first in both forms, so
a data header starts with 0 and a control header with 1 *(assumed)*.

Stream mapping
--------------

The stream of section *Stream Assembly* is produced for four logical lanes,
exactly as for the four 8b/10b lanes but without FEC parity slots. A symbol
clock is one slot of every logical lane, and every logical lane carries the
same control symbols in the same slots. A data or control block carries four
symbol clocks (t = 0 to 3). A SYNC block carries none.

A block whose four symbol clocks hold data symbols only is a data block, and
payload byte ``4t + L`` is the byte of logical lane *L* at clock *t*. Any
other block is a control block, and ``KMAP[t]`` is set when clock *t* holds
control symbols. Its payload is byte 0, then the D byte of the control
symbol of each clock with ``KMAP[t]`` set, in clock order (one byte, since
the four lanes carry the same code), then the four bytes of each data
clock, in clock order with lane 0 first, then ``8'h00`` up to byte 15. A
control block uses ``17 - 3n`` bytes for *n* control clocks, so it always
fits.

Stream block 0, and block 0 of every 16th FEC block after it, are SYNC
blocks, which is one block in 384. Note that a payload loss of one block in
384 matches the 77.37 Gb/s that public descriptions give for four UHBR20
lanes (80 Gb/s x 128/132 x 383/384). SR symbols of the stream are carried
as control codes like any other and reset nothing in this mode.

Block scrambler
---------------

The lane has a 23-bit LFSR with the polynomial
``x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1`` *(assumed)*. One step with state
``s[22:0]`` produces the key bit ``s[22]`` and then sets
``s = {s[21:0], 1'b0} ^ (s[22] ? 23'h210125 : 23'h000000)``. Every SYNC
block loads the seed of lane 0, ``23'h1DBFBC``, which is the lane 0 seed
that public descriptions give for the same polynomial in PCI Express
*(assumed)*. The SYNC block itself takes no steps.

The payload of every data and control block takes 128 steps, and key bit
*i* is XORed into payload bit *i* (byte *i* div 8, bit *i* mod 8). SYNC
payloads and all header bits are not scrambled. After a load of the seed,
the key bytes of an all-zero payload are
``6C BD 94 98 53 C6 D8 CE 50 6A 75 C1 04 4F C3 07``.

FEC
---

FEC is on for the whole stream and off during training. LINK_CFG.FEC is
ignored in 128b/132b mode. Stream blocks are grouped into FEC blocks of 24,
counted from stream block 0. An FEC block holds two RS(198,194) codewords
*(assumed)*, A and B, over GF(2^8) with ``p(x) = x^8 + x^4 + x^3 + x^2 + 1``
and alpha = ``8'h02``. The generator is
``g(x) = (x - alpha^0)(x - alpha^1)(x - alpha^2)(x - alpha^3)``, which is
``x^4 + 8'h0F x^3 + 8'h36 x^2 + 8'h78 x + 8'h40``. The field and generator
are *(assumed)*.

The 388 message bytes ``M[0]`` to ``M[387]`` of an FEC block are the
following. Consecutive payload bytes belong to different codewords, so a
burst of up to 9 bits within a payload costs each codeword at most one
byte.

=============== ========================================================== ========
Bytes           Content                                                    Codeword
=============== ========================================================== ========
M[16j + k]      payload byte *k* of block *j* (j = 0 to 23), after the      A if k
                scrambler                                                   even
M[384]          bit *b* = CDI of block 2b (blocks 0, 2, ..., 14)            A
M[385]          bit *b* = CDI of block 2b + 1 (blocks 1, 3, ..., 15)        B
M[386]          bits 3:0 = CDI of blocks 16, 18, 20, 22, bits 7:4 zero      A
M[387]          bits 3:0 = CDI of blocks 17, 19, 21, 23, bits 7:4 zero      B
=============== ========================================================== ========

Codeword A takes ``M[0], M[2], ..., M[386]`` and codeword B takes
``M[1], M[3], ..., M[387]``. In each, the first byte is the coefficient of
x^197, and the parity is ``r(x) = m(x) * x^4 mod g(x)``. Parity byte ``A0``
is the coefficient of x^3 of codeword A's r(x), down to ``A3`` for x^0, and
likewise for B.

The parity is sent in the header bits 3:1 of the 24 blocks. The 72 bits
``P[0]`` to ``P[71]`` are eight zero bits followed by ``A0 B0 A1 B1 A2 B2 A3
B3``, each byte from bit 0. Block *j* sends ``h[1] = P[3j]``,
``h[2] = P[3j + 1]`` and ``h[3] = P[3j + 2]``. The first parity bit is
therefore sent in block 2, so the builder holds a whole FEC block (24
blocks, 3,168 bits) before its first block leaves. ``P[0]`` to ``P[7]``
(``h[3:1]`` of blocks 0 and 1, ``h[2:1]`` of block 2) are padding outside
both codewords, so a wire fault on them changes no syndrome. This is
intended.

Training blocks
---------------

The 128b/132b training patterns are given in the following table. Each is
built of 132-bit blocks from its first block, and neither uses FEC
*(assumed)*.

======= ======= ======================================================================
Pattern Period  Blocks
======= ======= ======================================================================
TPS1    1       block bit *j* = *j* mod 2, so the lane alternates 0, 1, 0, 1 (a Nyquist
                pattern), no header, not scrambled
TPS2    16      a SYNC block, then 15 data blocks whose payload is 16 bytes ``8'h00``
                scrambled from the seed
======= ======= ======================================================================

LINK_CMD values TPS3 and TPS4 send TPS2 in 128b/132b mode, and SKEW0 to
SKEW3 are not used *(project rules)*. Each change of LINK_CMD among TPS2,
TPS3 and TPS4 starts TPS2 again from its SYNC block. The lane carries TPS1 blocks during
ALIGN, while the gear side replaces the bus with the card alignment word.

Positions and fault points
--------------------------

A lane position in 128b/132b mode names a slot of a stream block. Block *b*
holds positions ``17b`` to ``17b + 16``: slot 0 is the header and slots 1 to
16 are payload bytes 0 to 15. A training entry's offset counts the same
slots from the first block of its pattern, and for TPS1 that is the first
block made in a TPS1 cycle, so the TPS1 blocks made during ALIGN are not
counted. A late event that section *Fault Schedule* records in slot 0 of the
current core cycle is recorded in slot 0 of the current block instead. Only
lane 0 exists. An event for lane 1, 2 or 3 travels with the bus word of its
position and is confirmed with status NO_SYMBOL, and a training entry for
lane 1, 2 or 3 fires at its offset with status NO_SYMBOL and changes
nothing. The points act as given in the following table.

=========== ============================================= ========== ==================== ====================
Point       Applied to                                    Mask bits  Not applied when the Recomputed
                                                                     slot holds           downstream
=========== ============================================= ========== ==================== ====================
Stream      pixel byte before it is mapped into a block   7:0        anything but a pixel scrambler output,
                                                                     byte                 FEC parity
Scrambler   payload byte before the scrambler             7:0        the header           FEC parity
FEC         payload byte, or CDI in the header, after the 7:0, or 0  nothing (always      FEC parity
            scrambler and before the FEC                  for CDI    applied)
Wire        payload byte or header bits after the FEC     7:0 or 3:0 nothing (always      nothing
                                                                     applied)
Training    payload byte or header bits of a training     7:0 or 3:0 nothing (always      nothing
            block                                                    applied)
=========== ============================================= ========== ==================== ====================

A fault never changes the type or layout of its block, which is decided
before the fault points, and a SYNC block loads the seed whatever its
payload. The scrambler is additive, so a fault changes no key bit.

Bus word and gearbox
--------------------

The lane bit stream ``L[n]`` is counted from the first block that the
builder produces after rst_core_n is released. Block *n* since that release
(training and stream blocks alike) occupies ``L[132n]`` to ``L[132n + 131]``,
and bus word *w* written to the gearbox FIFO since the release carries
``bus[i] = L[160w + i]``. An event's tag travels with the bus word that
carries bit 0 of its slot, and the record of the event, a training event
included, is emitted with that word. Whether a bus word is replaced by the
alignment word, and the link state reported with it, follow the link state
of its own core cycle, not the blocks that it carries.

The builder advances by a step of two blocks (264 bits) and the gearbox
sends 160 bits in every core cycle. A step is made in cycle *c* exactly when
the gearbox holds fewer than 160 bits after the read of cycle *c* - 1, and
the builder stalls otherwise. The content of a block follows the link state
that the builder samples in the cycle of its step, so patterns change at
even block boundaries.

The buffer size follows from this rule. The fill after a read is a multiple
of 8, because 264 and 160 are. A step is made only from a fill of at most
152 bits, so the fill before a read never exceeds 152 + 264 = 416 bits, and
it never falls below 160 bits before a read. The gearbox buffer holds 416
bits. The rule makes 20 steps in every 33 cycles, which is 40 blocks for 33
bus words, or 1.212 blocks per cycle, against a capacity of two. Counted
from the release of rst_core_n, the steps fall in the cycles marked 1 in the
33-cycle pattern ``110110101101011010110101101011010``, which repeats.

Resume after a card clock stop
------------------------------

In 128b/132b mode the link rides through a card clock stop as section *Card
Clock Loss* describes. Detection, the stop and its drain, the uncertain
window, the relock, the realignment and the retraining are the same, and so
are the ring of eight checkpoints, the fetch keys and the marks. The stream
restarts at the start of an FEC block. SR resets nothing in this mode and an
FEC block carries no state into the next, so a restart there with the LFSR
restored gives exactly the blocks of an uninterrupted run.

Stream blocks are numbered from stream block 0 of the first run after a
fresh start, and the numbering goes on through every resume. FEC block *n*
is stream blocks ``24n`` to ``24n + 23`` and starts at lane position
``408n``. Its SYNC phase is *n* mod 16, and its block 0 is a SYNC block
exactly when that phase is 0.

A checkpoint is taken with the step that takes block 0 of every FEC block.
Its fields are given in the following table. Both RS(198,194) codewords are
empty at an FEC block start and the parity of an FEC block is sent in its
own headers, so nothing of the FEC is held. The gearbox restarts with the
core and holds nothing either.

================= ==========================================================
Field             Value at the start of FEC block *n*
================= ==========================================================
Position          ``408n``, the lane position of slot 0 of stream block ``24n``
Frame, line, slot stream place of the next symbol clock to be mapped, which
                  belongs to block ``24n``, or to block ``24n + 1`` when block
                  ``24n`` is a SYNC block
BS count          blanking starts before that line, mod 512
Pattern           row accumulator of that line
SYNC phase        *n* mod 16
LFSR              state with which the first scrambled block at or after
                  block ``24n`` begins
Bank              table bank active at the step
Fetch key         key of the oldest event that the schedulers still need
================= ==========================================================

The LFSR of a checkpoint depends on the SYNC phase alone, because a SYNC
block loads the seed and every other block takes 128 steps. At phase *m*
above 0 it is the seed advanced by ``128 (24m - 1)`` steps. The values are
given in the following table, so a design can hold the phase and look the
state up instead of holding 23 bits.

===== ============== ===== ==============
Phase LFSR           Phase LFSR
===== ============== ===== ==============
0     ``23'h1DBFBC`` 8     ``23'h682FD1``
1     ``23'h74A582`` 9     ``23'h7C791E``
2     ``23'h067E88`` 10    ``23'h42FDC4``
3     ``23'h59CA4F`` 11    ``23'h4ACFF7``
4     ``23'h2B026D`` 12    ``23'h15BE2D``
5     ``23'h2977C6`` 13    ``23'h668CDE``
6     ``23'h73A88D`` 14    ``23'h7FF236``
7     ``23'h2E6B18`` 15    ``23'h20BC81``
===== ============== ===== ==============

An event is issued with the step that takes the block of its position. A
LATE or MALFORMED event is retired with the step that takes the block in
which its scheduler meets it. Confirmation, the pairing and the marks then
follow sections *Event Log* and *Card Clock Loss*. The stop position
(STOP_POS) is the lane position of slot 0 of the first block of the last
step that the builder took in STREAM before clk_core stopped, which is a
multiple of 34. A run that took no step in STREAM has its restart position
as STOP_POS.

The resume position R is the lowest position of an unconfirmed event, or
STOP_POS if there is none, and the stream restarts at the latest checkpoint
of the ring at or before R. After the retraining, which runs ALIGN, TPS1 and
TPS2 as for a first start, the restart takes the following steps.

1. The first step in STREAM takes stream blocks ``24n`` and ``24n + 1`` of
   the checkpoint. The builder's block count within the FEC block starts at
   0 and its SYNC count at the checkpoint's SYNC phase.
2. The lane position counters start at ``408n`` with that step, so block
   ``24n + k`` holds positions ``408n + 17k`` to ``408n + 17k + 16``.
3. The LFSR is loaded from the checkpoint with that step. At phase 0 the
   SYNC block loads the seed, which is the same value.
4. The stream sequencer restarts at slot 0 of the checkpoint's line and
   drops the words ahead of the checkpoint's slot, as in section *Card Clock
   Loss*, which sets the same lower bound on the retraining. No SR is
   forced, and the BS count continues from the checkpoint.
5. The prefetch restarts at the checkpoint's fetch key, the schedulers drop
   every event whose key is not above its lane's mark, and the bank of the
   checkpoint is loaded, all as in section *Card Clock Loss*.

The lane bits count from the new release of rst_core_n (section *Bus word
and gearbox*), and the step pattern restarts with them. Every replayed
event lands in its own slot, and no event logged before the stop is applied
again. With the same tables, stream block ``24n + k`` after the restart
therefore carries the same 132 bits as in an uninterrupted run, except in
an FEC block that holds a fault logged before the stop, whose bytes and
parity bits differ by that fault alone.

The GAP record has OLD_RATE 2 and the STOP_POS above, and the UNCERTAIN
records follow it as in 8b/10b mode. The RESUME record has NEW_RATE 2,
RESTART_POS ``408n`` and the key of the checkpoint, and it is written when
the bus word that carries bit 0 of stream block ``24n`` is read out of the
gearbox FIFO. A relock at a rate of the other coding does not resume. The
next run then starts afresh, empties the ring, clears the marks and writes
no RESUME record.

A sink loads its descrambler only at a SYNC block. After a restart at phase
*m* above 0 it descrambles the payload wrongly until the next SYNC block,
which comes ``24 (16 - m)`` blocks later, at most 360 blocks or about 297
core cycles. The FEC parity can be checked from the first block.

The reference model takes the delay from a bus word to its pairing in the
record builder as a parameter *d*, the confirmation depth. At a stop after
*c* core cycles of a run, an event carried by bus word *w* counts as
confirmed when ``w + d < c``, and an event whose bus word has not been
written is unconfirmed. The model carries no table swap.

In the following example the default table set is used (LINE_SYMS = 116,
V_TOTAL = 10). Lane 2 has a wire event at position 4,400 and lane 0 a wire
event at 4,420. The card clock stops after the step at STOP_POS = 4,556,
when the event at 4,400 has been confirmed and the event at 4,420 has not.

1. R = 4,420, the position of the unconfirmed event.
2. The latest checkpoint at or before R is 4,080, which is FEC block 10 with
   SYNC phase 10, LFSR ``23'h42FDC4``, frame 0, line 8 and slot 28.
3. The resumed stream starts with stream block 240 at position 4,080. The
   event at 4,400 is at or below lane 2's mark and is dropped when it is
   fetched again. The event at 4,420 is applied in slot 0 of block 260,
   the block it would have had without the stop.
