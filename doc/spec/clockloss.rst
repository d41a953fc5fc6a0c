.. ============================================================================
.. clockloss.rst  Card clock loss, relock and resume
.. ============================================================================

Card Clock Loss
===============

The card stops its clock whenever it changes rate or is reseated. The
register file, host port, SRAM controller, CPU and record builder run from
the system PLL and are not disturbed, and host reads of link status are
served from snapshots in clk_ctrl. The link stops with the bus idle, every
event is accounted for, and when the clock returns the link relocks,
realigns, retrains and resumes the schedule so that every later event lands
on the symbol it would have had without the stop. The stop is logged as a
GAP record. The stream resumes from a checkpoint when the stop finds one,
and the restart is then logged as a RESUME record; otherwise the next
stream starts afresh (section *Resume*).

Detection
---------

A PLL keeps running for a while after its reference stops, so loss is
detected on the card clock itself. A 3-bit counter clocked by clk_card
toggles its bit 2 every 4 card cycles. clk_sram samples that bit through a
2-stage synchronizer and an edge flop, and a timer in clk_sram is cleared by
every edge. Once link control expects the link to run, loss is declared
when the timer reaches 11 cycles (110 ns), when fewer than 16 edges have
been seen since the last timeout, or when the LOCK output of the selected
link PLL is low. The LOCK of the other PLL is ignored. The loss flag is a
register in clk_sram. Once set, it holds until link control lowers
lock_expected, which link control does in the same cycle as it stops the
link clocks itself. A LOCK dip as short as one clk_sram cycle therefore
either passes unseen or stops the link through link control, and only link
control releases the clock primitives.

The bound follows from the figures in the following table. The longest
interval between toggles is 49.4 ns at RBR, and sampling adds at most one
clk_sram period, so a running clock never reaches the 110 ns limit. After
the last toggle the synchronizer and the edge flop take at most 30 ns, the
timer 110 ns and the flag 10 ns. The last toggle is at or before the last
card clock edge, so loss is declared at most 150 ns after that edge.

======== ============== ================= =================== =====================
Rate     F (MHz)        Toggle interval   Margin to the limit Loss declared after
                        (ns)              (ns)                the last edge (ns)
======== ============== ================= =================== =====================
RBR      81             49.4              50.6                93 to 150
HBR      135            29.6              70.4                108 to 150
UHBR10   125            32.0              68.0                106 to 150
======== ============== ================= =================== =====================

The detection bound is 200 ns from the last card clock edge to the stopped
edge clock, which leaves 40 ns for the stop actions and the routing of the
loss flag to the clock primitives.

Stop
----

The steps from the loss to the reset of the link domains are given in the
following table.

==== ================================================================= ===============
Step Action                                                            Bound
==== ================================================================= ===============
1    The loss flag in clk_sram sets ECLKSYNCB STOP, holds the CLKDIVF  10 ns
     and every ODDRX2F in reset and parks the DCSC, so clk_core
     stops. The bus is idle from here on.
2    Link control waits until the write pointers of the confirmation,  16 clk_ctrl
     issue and checkpoint FIFOs have reached clk_ctrl, then reads the  cycles
     frozen word count and the CONFIRM and APPLIED totals of the gear
     side and the frozen stream position of the core. The swap report
     and stream-start count are not read (section *Table Banks*).
3    The record builder drains those FIFOs to their frozen write       at most 64
     pointers. Every confirmation is paired and logged, and so is      records
     every retired entry ahead of its lane's first issue entry
     without a confirmation. Every other issue entry is left
     unconfirmed. The checkpoints go into the ring.
4    The builder writes the GAP record and the UNCERTAIN records.      1 us
5    Link control asserts rst_core_n and rst_gear_n. Every FIFO        1 us
     touching the link domains resets as a unit, and the prefetch
     FIFO and the cross-die pipeline are flushed in clk_sram, so the
     whole schedule path is empty. The prefetch stops.
==== ================================================================= ===============

The wait of step 2 also lets the card monitor time out a stopped card
clock, which the selected PLL can report first as a lost lock. The stop is
therefore given CAUSE 1 only if the card clock is still present at the end
of the wait. Steps 2 to 4 run only when the core had been released before
the stop. A stop earlier in the bring-up leaves nothing to drain, writes no
GAP record and resets the link domains at once. A reset of the gear or core
domain from elsewhere stops the link through the same steps, with both link
clocks stopped by link control instead of the loss flag, and the GAP record
gives it CAUSE 0. So does LINK_CMD 7 (HOLD) with AUTO clear, which the
control firmware writes to stop a running link before it trains it again
and when the sink is unplugged. LOSS_SEEN stays clear, the PLL keeps
running, and the link restarts at the alignment once LINK_CMD holds any
other value, resuming as after a loss. A pause of a running stream (section
*Stream Assembly*) stops the link in the same way, and the link restarts
at the alignment once the core has been reset.

The PLL output after the loss of its reference is assumed to slow down, not
speed up, because the phase detector sees only feedback edges *(assumed)*.
The link logic therefore stays within its timing until step 1 stops it.

Uncertain events
----------------

A word read out of the gearbox FIFO after the card clock stopped never
reaches the sink, nor does a word that was still inside the card when its
clock stopped. Such words hold events that are confirmed but uncertain. At
HBR 200 ns is 13.5 core cycles, or 13.5 words, and the card is assumed to
hold at most 4 words *(assumed)*, which gives 17.5 words. The window is set
to the last 24 words read before the edge clock stopped, at every rate, to
cover the slower rates and a drifting PLL. Uncertain events are logged
normally, listed after the GAP record and not replayed.

Relock and realign
------------------

Link control in clk_ctrl waits until the monitor has seen 16 toggles
without a timeout, selects the PLL for LINK_CFG.RATE and holds the other in
standby. It resets the selected PLL for 64 clk_ctrl cycles and waits until
its LOCK has been high for 256 cycles in a row. A PLL that has not locked
within 65,535 cycles is reset again, and the PLL is selected anew for
LINK_CFG.RATE at that reset. A card that returns at another rate therefore
leaves the link down until the CPU writes the new rate into LINK_CFG.RATE,
and the link comes up after the lock wait in progress has timed out.

The alignment then runs the steps of the following list, each for 8
clk_ctrl cycles, with rst_core_n still asserted:

1. Stop ECLKSYNCB and hold the CLKDIVF and every ODDRX2F in reset.
2. Release the CLKDIVF and ODDRX2F resets with the edge clock stopped.
3. Restart the edge clock, so the divider and all 20 cells start on the same
   edge clock cycle.
4. Release rst_gear_n, so the gearbox FIFO read side runs before the core
   writes.
5. Select the core clock in the DCSC.
6. Release rst_core_n with the restart state loaded.

The link is up 8 clk_ctrl cycles after rst_core_n is seen released. Every
unit reset between clk_ctrl and clk_core (section *Unit resets*) has ended
by then, so an entry armed at LINK_UP reaches the core.

Retrain
-------

The link starts in ALIGN, and the bus carries the card alignment word until
the card reports word alignment over SPI. The CPU then trains the link over
AUX as for a first start. Training faults come only from the training event
list (section *Fault Points*). Every armed entry disarms when the link goes
down, and the CPU arms the entries it needs again after the relock. The
schedule is not used during training.

Resume
------

The stream state is checkpointed at every FEC block start, which is every
128 core cycles with FEC on or off in 8b/10b mode and every 24 blocks in
128b/132b mode. A checkpoint holds the lane position, the frame count, line
and slot, the BS count mod 512, the transfer unit and its fill, the pattern
index accumulators, the active bank, the fetch key of the oldest event that
the schedulers still need, and, in 128b/132b mode, the LFSR. That key is the
oldest head of the four lane queues when the block starts, or the key after
the last event that left if every queue is empty. An event that a scheduler
drops at its mark is not needed, so it never holds the key back, even while
its position still lies ahead. The FEC block phase is zero at a checkpoint
by definition.

clk_ctrl keeps the last 8 checkpoints, in LUT RAM with a valid flag each in
flops. Once a stop has been drained and the checkpoint crossing is empty,
the resume scan reads one entry a clock from the newest, compares it with R
as it is read and takes the first at or before R a clock later, so the
restart point is ready 10 clk_ctrl cycles after the scan starts. In 8b/10b mode they reach at least
896 core cycles back, and an unconfirmed event lags the stream assembly by
at most 512 cycles of skew, 8 cycles of gearbox FIFO and the constant lane
pipeline, so the ring is deep enough while that pipeline is at most
896 - 512 - 8 = 376 core cycles. In 128b/132b mode they reach at least 138
core cycles back, against one FEC block (20 cycles) and the gearbox FIFO, so
the builder's pipeline must be at most 138 - 20 - 8 = 110 core cycles. The
ring is kept through every restart, and the checkpoint at which a stream
restarts is pushed again when that stream starts. A checkpoint reaches the
ring only once clk_core has run four cycles past its block start, so a stop
within those cycles restarts at the checkpoint before it.

A checkpoint taken before RUN was cleared holds a key of the cleared list,
so the ring is emptied while RUN is clear and stays shut until the first
mark load answered after the clear. The last checkpoint with a live key of
the cleared list reaches clk_ctrl before that answer at any core clock
above 34 MHz. A stop whose R lies before the clear therefore finds no
checkpoint, and so does a stop while RUN is clear. A stop that finds no
checkpoint at or before R ends the stream: the GAP and UNCERTAIN records
are written as for any stop, no RESUME record follows, and the next
stream starts afresh at position 0, where the list that SCHED_CTRL names
plays from key 0/0.

Events are identified in fetch order by a fetch key, which is the loop
iteration and the index. The iteration counts the loop ends since the
stream start, or since RUN was last set after a clear, over every
activation of either half, so a switch, whose new half starts again at
index 0, moves a lane's keys on to the next iteration and never back. RUN
set again after a clear starts the list at fetch key 0/0 (section *Fault
Schedule*), so its events whose positions have gone by are retired LATE.
clk_ctrl keeps a mark for each lane, the key of the last event that the
lane logged. A retired entry behind an unconfirmed one is not logged at the
stop and moves no mark, so it is replayed and retired again. Each scheduler
compares its heads with its own copy of the mark in clk_core. The copies
are loaded by a handshake while the schedule path is held in reset on the
clk_core side, at every core start and after every path reset (RUN cleared,
a reset of clk_sram alone), and the path leaves reset only once they are
loaded. clk_ctrl answers a load only after the record builder has taken
every issue entry written before the path reset, so a copy holds the key of
every event that its lane issued before. The copies never change while the
path runs.

The marks are void while RUN is clear. The first load answered after RUN
was cleared gives void copies and voids the marks in clk_ctrl, so a record
of the cleared list never reaches a mark that the new list is compared
with, and no event of a list that RUN starts again is dropped. The key of
the restart checkpoint is voided while the core is stopped with RUN clear,
and with the first load answered after a clear, when both sides of the
schedule path are held in reset, so the prefetch of a list started again
begins at 0/0 even in a resumed run. The RESUME record names that key only
while RUN has stayed set since the scan that chose the checkpoint. A clear
while a resumed run aligns and trains leaves the key to the prefetch but
gives a record with ITERATION and INDEX zero (section *Event Log*,
*Records*).

A scheduler recovers the iteration of its head from the index, since an
index not above that of the event before it starts the next iteration. At a
restart it takes the key of the checkpoint as the key after the event
before its first head, so a head whose index lies below the key's index
belongs to the next iteration. The iteration (32 bits) travels with the
issue entry, and clk_ctrl loads a
lane's mark with the iteration and index of every entry that the record
builder takes from that lane. The builder takes the entries of a lane in
fetch order, so the last key taken is the highest. A position cannot stand
for the key, because an event listed after another can lie below it, and
such an event is logged LATE after the resume like any other.

The restart uses the following rules.

* The resume position R is the lowest position of an unconfirmed event, or
  the stop position if there is none. The stream restarts at the latest
  checkpoint at or before R, and the lane position counters restart with it.
* The prefetch restarts at the checkpoint's fetch key. If every event of
  that key's activation has been confirmed or retired, it starts at the first
  event of the next activation. A switch that took effect after the
  checkpoint takes effect again at the same position.
* A scheduler drops, without a record, every event whose key is not above
  its lane's mark. Every other event is applied at its position or retired
  LATE as usual. The highest handled position of each lane (section *Fault
  Schedule*) starts afresh at the restart, and a dropped event does not set
  it.
* An event is dropped as soon as it reaches the head of its lane queue in
  STREAM, without waiting for its position. The checkpoint pushed again at
  the restart keeps the key it was taken with, and every later checkpoint
  takes its key past the dropped events. A later stop that restarts at such
  a checkpoint therefore fetches from above the dropped events, which were
  logged before the earlier stop.
* An event that finds no symbol is confirmed as NO_SYMBOL and moves its
  lane's mark like an applied event.
* In 8b/10b mode the running disparity runs on from the retraining, and the
  LFSR is loaded with the seed at the restart. The BS of the restart line is
  sent as SR when the checkpoint's slot is at or before A + 1 (section
  *Stream Assembly*), and the BS of the next line otherwise. This forced SR
  does not change the BS count, which continues from the checkpoint, so the
  regular SR positions do not move. In 128b/132b mode the LFSR is restored
  from the checkpoint and the SYNC blocks keep their places.
* The stream sequencer restarts at slot 0 of the checkpoint's line and
  drops the words ahead of the checkpoint's slot, two a core cycle, before
  the lanes take the first word. A resume therefore needs ALIGN_LEN +
  TPS1_LEN + TPS2_LEN of at least LINE_SYMS / 8 + 64 core cycles.
* The core is loaded with the bank that was active at the checkpoint. A swap
  that took effect after the checkpoint takes effect again at the same frame
  number, and a swap requested during the stop takes effect at the first
  frame start after the restart.

The RESUME record is written when the first stream word after the restart is
read out of the gearbox FIFO, ahead of every record of the resumed run
(section *Event Log*).

A resume places every replayed event on its own position, but the sink does
not always see it as it would have without the stop. In 8b/10b mode the
running disparity after the retraining can differ from that of an
uninterrupted run, so a mask at the FEC or wire point can give another corrupted code. A
scrambler fault that sets K on a byte that is not a valid K code is sent as
the data code of that byte and descrambled by the sink, so the sink's byte
depends on the key phase, which differs until the next regular SR.

The reference model carries the resume in both codings (section *Resume
after a card clock stop* of the 128b/132b coding gives the 128b/132b
rules). The RTL resumes in 8b/10b mode only, and a 128b/132b stop is
followed by a realignment and a fresh stream.

The sink's view of a replayed event differs from that of an uninterrupted
run in exactly two cases. An FEC fault, or a wire fault with FEC off, gives
the code of the symbol at the retrained running disparity XOR the mask, and
the disparity errors that follow it can change with it. A scrambler fault
that sets K on a byte with no K code shows as that byte XOR the key of the
restarted LFSR, until the next regular SR. A wire fault with FEC on is still
one corrected symbol, and every other point and slot is seen unchanged.

Restart example
---------------

The following example has FEC off, LINE_SYMS = 1,000 and V_TOTAL = 1,000,
so a frame is 1,000,000 slots of a lane and frame *f* starts at position
1,000,000 *f*. Lane 0 has events at positions 1,290,000, 1,300,000 and
2,000,000, the last a wire fault meant for the first symbol of the third
frame (frame 2, line 0, slot 0). The card is reseated while the event at
1,300,000 is in the pipeline, after the event at 1,290,000 was confirmed.

1. R = 1,300,000, the position of the unconfirmed event.
2. The latest checkpoint at or before R is 1,299,968 (512 x 2,539), which is
   frame 1, line 299, slot 968.
3. The stream restarts there with the lane position at 1,299,968. The event
   at 1,290,000 is at or below lane 0's mark and is dropped if it is fetched
   again. The event at 1,300,000 is applied 32 slots after the restart.
4. The position and the frame count advance together, so position 2,000,000
   is again frame 2, line 0, slot 0, and the third event lands on the first
   symbol of the third frame.

A restart that began a new frame while the positions went on from 1,300,000
would place the third event at line 700 of a frame instead.

Writes during the replay window
-------------------------------

A resume replays unconfirmed events from their SRAM words, so a half accepts
schedule writes, and writes to its SCHED_COUNT, SCHED_PERIOD and SCHED_GEN
registers, only when it is neither active nor the target of a pending
switch and every event fetched from it has been confirmed or retired, not
merely when the prefetch has left it. Link control knows this when the
fetch key of the latest checkpoint lies beyond the half's last fetched event
and no issue entry from the half waits for its confirmation. A bank that a
swap has just made inactive accepts table writes only after 8 more
checkpoints, because a resume may restart before the swap.

Commanded rate change
---------------------

A rate change that the CPU commands stops the schedule and drains the
pipeline before the card is told, so it leaves no uncertain events.

1. The CPU requests a schedule hold. The schedulers stop issuing and
   retiring at the next checkpoint, which becomes the resume position R.
2. The CPU waits until every issue entry has been paired with its
   confirmation, which takes at most the skew, the pipeline and the gearbox
   FIFO.
3. The CPU stops the link, tells the card the new rate over SPI and sets
   LINK_CFG.RATE.
4. The card clock stops, and the loss runs as above with cause 2, followed
   by the relock at the new rate and the resume from R.
