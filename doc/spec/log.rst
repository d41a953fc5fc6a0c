.. ============================================================================
.. log.rst  Confirmation, log records and the log FIFO
.. ============================================================================

Event Log
=========

Every schedule event and every training event gets exactly one 128-bit
record once it has been confirmed or retired. The records are built in
clk_ctrl, pass through the log FIFO to the host port and are sent to the
host as described in section *Host Protocol*.

Confirmation
------------

An event is confirmed when the bus word that carries it is read out of the
gearbox FIFO, not when its mask is applied. The lane tag of the event
(``lane_tag_t``: valid, applied and a 4-bit id) travels with the lane word
from the scheduler to the gearbox FIFO read (section *Fault Points*). An
event that found no symbol travels and is confirmed like any other, with
applied clear.

On every read of a word with at least one valid tag, the gear side writes
one entry into the confirmation FIFO: the four lane tags, the 12-bit
count of words read since rst_gear_n was released and a resume bit, which
marks the first stream word of a resumed run (see *Records*). The word
that wraps the count and that first stream word write an entry even
without a tag. The entry is written on
the same gear clock edge as the read, so a confirmation cannot be lost when
the clocks stop afterwards.

When a scheduler issues an event, it writes the event's fields into its
lane's issue FIFO in the same cycle. When it retires an event as LATE or
MALFORMED, it writes an entry carrying that status instead. A scheduler
whose issue FIFO is full holds its head, which is retired LATE if its
position passes meanwhile, so no event leaves without an entry. The record
builder in clk_ctrl reads the confirmation FIFO and the four issue FIFOs.

The record builder pairs in order within each lane. The head of a lane's
issue FIFO is matched with the next confirmation of that lane, and its
status becomes APPLIED or NO_SYMBOL from the tag's applied bit. A retired
entry at the head needs no confirmation and becomes a record at once. The
tag id equals the issue entry's event index mod 16, and the testbench
asserts that it always does. Records of one lane are therefore in fetch
order, and records of different lanes follow the order of confirmation.

A training event becomes a record when its entry fires or disarms with
status NOT_REACHED. CONFIRM0 to CONFIRM3 and APPLIED0 to APPLIED3 count the
confirmations at the gearbox FIFO read, so they agree with the EVENT records
once the confirmation FIFO has been read.

Records
-------

A record is 128 bits and is carried as 16 bytes, bits 127:120 first. Every
record has TYPE in bits 127:125 and TIME in bits 14:0. TIME is the low 15
bits of the log timestamp, a 48-bit count of microseconds since rst_ctrl_n
was released, taken when the record is built. The record types are given in
the following table.

==== ========= ==============================================================
TYPE Name      Written
==== ========= ==============================================================
0    EVENT     once for every confirmed or retired event
1    UNCERTAIN after a GAP record, a copy of an EVENT record whose event may
               not have reached the sink (section *Card Clock Loss*)
2    GAP       when the link stops after the core was released, after the
               drain
3    RESUME    when the first stream word of a resumed run is read out of
               the gearbox FIFO
4    OVERFLOW  when the log FIFO has room again after records were lost
5    TIME      when the low 15 bits of the timestamp wrap to zero
6, 7 (none)    reserved
==== ========= ==============================================================

The fields of the EVENT and UNCERTAIN records are given in the following
table.

======= ======= ============================================================
Bits    Field   Meaning
======= ======= ============================================================
127:125 TYPE    0 or 1
124:122 STATUS  0 APPLIED, 1 NO_SYMBOL, 2 LATE, 3 MALFORMED, 4 NOT_REACHED
121:120 LANE    lane 0 to 3
119:117 POINT   0 stream, 1 scrambler, 2 FEC, 3 wire, 4 training
116:107 MASK    10-bit mask as read from the schedule or training entry
106:91  TAG     user tag, zero for a training event
90:72   INDEX   event index in its list, or the training entry (0 to 3)
71      HALF    schedule half, zero for a training event
70:63   GEN     generation of the half when the event was read, zero for a
                training event
62:15   POS     absolute lane position (section *Fault Schedule*), or the
                offset from the pattern start for a training event
14:0    TIME    timestamp bits 14:0
======= ======= ============================================================

The status codes are those of ``event_status_t``. A LATE or MALFORMED event
is logged with the position it was scheduled for.

The GAP record is given in the following table. CAUSE 3 is written once,
as the first record after rst_ctrl_n is released.

======= ========== =========================================================
Bits    Field      Meaning
======= ========== =========================================================
127:125 TYPE       2
124:123 CAUSE      0 card clock stopped, a link domain reset alone or a hold,
                   1 selected PLL lost lock while the card clock ran, 2 rate
                   change commanded, 3 control reset
122:121 OLD_RATE   rate before the stop, coded as LINK_CFG.RATE
120     (none)     zero
119:112 UNCERTAIN  number of events confirmed within the uncertainty window,
                   saturating at 255
111:104 LISTED     number of UNCERTAIN records that follow, at most 32
103:63  (none)     zero
62:15   STOP_POS   lane position of slot 0 of the last word that the stream
                   assembly produced before clk_core stopped, or the restart
                   position of the run if it stopped before its first stream
                   word (0 for the first run), or 0 after a reset of the
                   core domain alone
14:0    TIME       timestamp bits 14:0 when the loss was declared
======= ========== =========================================================

The UNCERTAIN records follow the GAP record in confirmation order. They are
the most recent EVENT records whose confirmation word count lies within the
last 24 words read before the edge clock stopped. The builder keeps the last
32 EVENT records for this purpose, so LISTED is smaller than UNCERTAIN only
for schedules denser than one event per 1,024 slots a lane.

A run that resumes from a checkpoint writes one RESUME record when the
first bus word of its stream is read out of the gearbox FIFO. That word is
the one in which a lane of zero skew carries its first stream symbol. In
clk_core the word before it, the last training word, carries lane 0's tag
with applied set and valid clear. A training word never carries an event
tag, and the gearbox counters count valid tags only. On the read of the
next word the gear side writes a confirmation entry with its resume bit
set, with or without tags. The builder writes the RESUME record when that
entry reaches the head of the confirmation FIFO, before it pairs the
entry's tags. From the release of the core until then it holds retired
issue entries, so every record of the resumed run follows the RESUME
record. A stop before that word ends the wait, and the run writes no
RESUME record. The fields are given in the following table.

======= =========== ============================================================
Bits    Field       Meaning
======= =========== ============================================================
127:125 TYPE        3
124:123 NEW_RATE    LINK_CFG.RATE of the resumed run
122:91  ITERATION   loop iteration of the checkpoint's fetch key, the key at
                    which the prefetch restarted, as the checkpoint holds it
90:72   INDEX       index of that key. A key one past the end of the list is
                    given either as that index or as the next iteration
                    with INDEX 0
71      HALF        schedule half that the prefetch reads when the record is
                    built
70:63   GEN         SCHED_GEN of that half when the record is built
62:15   RESTART_POS lane position of the checkpoint at which the stream
                    restarted, a multiple of 512
14:0    TIME        timestamp bits 14:0 when the record is built
======= =========== ============================================================

ITERATION and INDEX are zero when the checkpoint holds no key, which is the
case for an empty schedule, for a checkpoint taken before any event
reached a lane since the schedule path started, and when RUN has been
cleared since the stop that chose the checkpoint.

The OVERFLOW and TIME records are given in the following table.

======== ======= =========== =========================================================
Type     Bits    Field       Meaning
======== ======= =========== =========================================================
OVERFLOW 124:93  LOST        records lost at the log FIFO since the previous OVERFLOW
                             record, saturating at 2^32 - 1
OVERFLOW 62:15   NOW         full timestamp
TIME     62:15   NOW         full timestamp, whose bits 14:0 are zero
======== ======= =========== =========================================================

Bits not listed are zero. The host extends the TIME field of each record
from the NOW field of the latest TIME or OVERFLOW record before it.

Log FIFO
--------

The log FIFO crosses from clk_ctrl to clk_eth_tx and holds 512 records in
EBR. The record builder never waits for it. A record that finds the FIFO
full is dropped and counted, and when the FIFO next has room, the first
record written is an OVERFLOW record with that count. A reset of clk_eth_tx
empties the FIFO, and the records it held are counted the same way. An
OVERFLOW record that the reset throws away is not counted itself, and its
LOST count is carried into the next one.

Every record lost to a reset of clk_eth_tx is counted in this way, in
DROPPED and in the LOST field of an OVERFLOW record, because the records
that the host port has already taken stay in its frame buffer through the
reset and are sent after the next LOG_START (section *Host Protocol*). A
reset of clk_eth_rx does not touch the log.

Bandwidth
---------

The densest supported schedule places one event per 1,024 slots on every
lane. The log rates that it gives are listed in the following table, with
the wire rate for full-size frames, which carry 1,472 bytes of UDP payload
in 1,538 byte times on 1000BASE-T. The header of the host protocol's log
message is not included.

======= ===== ============== ============ ==================
Rate    Lanes Records (M/s)  Log (Mb/s)   On the wire (Mb/s)
======= ===== ============== ============ ==================
RBR     4     0.633          81.0         84.6
HBR     4     1.055          135.0        141.1
UHBR10  4     5.031          644.0        672.9
======= ===== ============== ============ ==================

At UHBR10 a lane advances 1.288 G positions/s (17 slots a block, 1.212
blocks a core cycle at 62.5 MHz), and events of lanes 1 to 3 are logged
with status NO_SYMBOL, so all four lanes count. The Ethernet port carries
957 Mb/s of UDP payload, or 7.5 M records/s, so the densest schedule uses
at most 17% of it at HBR and 70% at UHBR10. At HBR the 512 records of the
log FIFO hold 485 us of the densest log (102 us at UHBR10), so the host port can pause the log
for about 39 full-size frames of other traffic before a record is lost.
