.. ============================================================================
.. schedule.rst  Fault schedule in the external SRAM
.. ============================================================================

Fault Schedule
==============

The schedule is a list of events sorted by lane position, kept in the
external SRAM (36 bits by 1M words). The SRAM controller's prefetch reads it
in a loop, the events cross the die to the four injection schedulers, and
each scheduler applies its lane's events at their positions.

Event record
------------

An event takes 72 bits in two SRAM words, event *i* of a list at words
``base + 2i`` (word 0) and ``base + 2i + 1`` (word 1). The fields are given
in the following table.

====== ======= ======== =========================================================
Word   Bits    Field    Meaning
====== ======= ======== =========================================================
0      35:0    POS      Lane position bits 35:0 within one loop iteration
1      3:0     POS      Lane position bits 39:36
1      5:4     LANE     Lane 0 to 3
1      7:6     POINT    0 stream, 1 scrambler, 2 FEC, 3 wire
1      17:8    MASK     10-bit XOR mask, used as in section *Fault Points*
1      19:18   --       Reserved, must be zero
1      35:20   TAG      User tag, copied into the event's log record
====== ======= ======== =========================================================

An event with a reserved bit set is not applied and is logged with status
MALFORMED.

Layout and loop
---------------

In double-buffered mode the SRAM holds two independent schedules of up to
262,144 events, one in each half. Half *h* has ``base = h * 2^19``. In
single mode one schedule of up to 524,288 events starts at ``base = 0``.
Each half has its own event count, loop period and generation number in the
schedule registers (*DisplayPort Compliance Source Interface*, section
*Registers*). Every position of a list must be below its loop period.

A schedule that becomes active at absolute lane position *B* plays event
*i* in loop iteration *k* at absolute position ``B + k * PERIOD + POS[i]``.
The first schedule becomes active at position 0, which is the stream start.
A list that RUN activates while a stream runs, the first one or one started
again after RUN was cleared, also has *B* = 0 and starts at iteration 0, so
every play at a position that the stream has already passed is retired LATE.
A list started again is fetched only once every event of the cleared list
that had left its scheduler has been logged (section *Card Clock Loss*).
With the longest skew and a schedule within the spacing below, the first
read comes at most 14.2 us after RUN is set at RBR and 8.9 us at HBR.
A switch to the other half takes effect at the end of an iteration, so the
new schedule's *B* is the end of the last iteration of the old one.

The event index in the log is *i*, together with the half and the half's
generation number at the time the event was read. The host raises the
generation each time it loads a new list into a half.

Spacing
-------

The image supports one event per 1,024 slots on each lane, on all four
lanes at once, across iteration ends and schedule switches. That is
1.05 M events/s at HBR, or 2.1% of the SRAM's word rate (3.0% at 70%
efficiency). At UHBR10 a lane advances 1.288 G positions/s, so the same
spacing gives 5.03 M events/s, or 10.1% of the word rate (14.4% at 70%
efficiency). A schedule that
places events of one lane closer still runs. Every event is then either
applied at its own position or, if it reaches the head of its lane queue
after its position has gone by, retired with status LATE and logged. An
event is never applied at any other position. Which events become late in
such a schedule depends on the SRAM traffic, and the reference model does
not predict it.

Events of different lanes may share a position. Events of one lane must be
in increasing position order. An event is retired with status LATE when its
absolute position is not above the highest position already handled on its
lane (applied, not applied or malformed), or when it reaches its scheduler
after its position has gone by. LATE takes precedence over MALFORMED, and a
late event does not raise the highest handled position. A late event keeps
its own position in the record. It is recorded in the slot of the event that
passed it when that slot lies in the current core cycle, and in slot 0 of
the current core cycle otherwise.

Schedule file
-------------

Schedules are kept as text files for tests and for the host tools. The
lines ``PERIOD <slots>`` and ``GEN <generation>`` may each appear once, and
every other line is one event, ``<pos> <lane> <point> <mask> <tag>
[<reserved>]``, in list order. Numbers are decimal or ``0x`` hexadecimal and
``#`` starts a comment. PERIOD is required when there are events, and every
position must be below it. The optional reserved field fills word 1 bits
19:18, so that MALFORMED can be tested.
