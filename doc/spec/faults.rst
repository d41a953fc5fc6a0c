.. ============================================================================
.. faults.rst  Fault points and recomputation
.. ============================================================================

Fault Points
============

A fault is an XOR mask applied to one symbol slot of one lane. The slot is
named by the lane position, which counts every slot of the lane at the FEC
output, parity slots included, from 0 at the stream start. Slot *s* (0 to 3)
of core cycle *c* after the stream start has position ``4c + s``. The
position is taken before the programmed skew, so it names the same symbol
whatever the skew.

Points
------

The five fault points, the bits of the 10-bit mask that each uses, and what
is recomputed after each, are given in the following table. Mask bits that a
point does not use are ignored.

=========== ===================================== ============ ====================== ===============================================
Point       Applied to                            Mask bits    Not applied when the   Recomputed downstream
                                                               slot holds
=========== ===================================== ============ ====================== ===============================================
Stream      pixel byte before transfer-unit        7:0 to D     anything but a pixel   scrambler output, code, running disparity,
            stuffing and the scrambler                          byte                   FEC parity
Scrambler   stream symbol (K, D) before the        8 to K,      a parity slot          SR detection and LFSR state, code, running
            scrambler                              7:0 to D                            disparity, FEC parity
FEC         10-bit code after the encoder,         9:0          a parity slot          running disparity from the corrupted code,
            before the FEC                                                             FEC parity
Wire        10-bit slot after the FEC, markers     9:0          (always applied)       nothing with FEC on, running disparity from the
            and parity included                                                        corrupted code with FEC off
Training    10-bit code of a training pattern      9:0          (always applied)       running disparity from the corrupted code
            symbol
=========== ===================================== ============ ====================== ===============================================

Mask bit *b* of the 10-bit points flips code bit *b*, so bit 0 flips the
8b/10b bit *a*. The transfer-unit layout depends on the tables alone, so a
changed pixel byte moves no stuffing. With FEC off there are no parity slots
and the wire point is the same slot as the FEC point, so a wire event acts
exactly like an FEC event, but its record still gives the wire point. An
event counts as applied whenever its slot holds something its point can
change, even when its mask is zero.

With FEC on, a wire fault changes only the chosen bits. The sink's
Reed-Solomon decoder restores the slot before 8b/10b decoding, so
recomputing the disparity there would change later codes that the decoder
then cannot correct. A wire fault on a parity or marker slot is therefore
seen by the sink as one corrected FEC symbol and nothing else.

A fault placed at a slot that holds nothing it can change is not applied.
Its event still travels with the lane word in which it would have been
applied, marked as not applied, is confirmed at the gearbox like any other
event, and is logged with status NO_SYMBOL. It therefore advances the
resume point like an applied event.

Tags and confirmation
---------------------

Event records leave the lane pipeline in order of core cycle, then slot,
then lane, then list order.

An event travels with the lane word that carries its slot, from the
scheduler through the lane engine, the FEC unit, the skew delay line and the
gearbox FIFO. The tag holds the event's place in its lane's in-flight list
and whether it was applied. The event is confirmed when the bus word that
carries it is read out of the gearbox FIFO, and the log record and the
resume point are taken from confirmations only (section *Event Log*).

Training events
---------------

Training symbols are not reached by lane positions, because training starts
and ends at times set by the sink's AUX replies. Training faults are
therefore held in a list of four training event entries, separate from the
schedule. An entry names a lane, a training pattern (TPS1 to TPS4), a symbol
offset counted from the first symbol of that pattern, and a mask. An entry
is armed by a register write, which is taken only while the link is up. It
fires at the given offset of the next run of its pattern on its lane that
starts after the arm, and then disarms. If the pattern ends before the offset is reached, the entry
disarms with status NOT_REACHED, which is recorded in the last cycle of the
pattern. Every entry still armed when the link goes down disarms and is
logged with status NOT_REACHED during the drain of the stop. A training
record carries the entry number as its index, the offset as its position and
a zero tag. Two entries that name the same symbol both apply, so their masks
combine by XOR. Offsets count from the first TPS1 cycle after the alignment
phase, so the TPS1 codes sent while the bus shows the alignment word are not
counted. The control processor arms the entries it needs before each
training, including the retraining after a rate change or a reseat, and the
schedule is not needed for them.
