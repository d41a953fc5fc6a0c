.. ============================================================================
.. host.rst  Host protocol, sequence rules and request pipeline
.. ============================================================================

Host Protocol
=============

The host port is a 1000BASE-T Ethernet port on RGMII. It answers ARP and
carries requests and responses in UDP datagrams over IPv4. Every request
carries a 16-bit sequence number, and the port executes the requests of its
host in sequence order. It keeps the last sequence number together with the
response that it sent, so a retransmitted request is answered again from
that copy and is never executed twice. The event log and the bank swap
acknowledgements leave on a second UDP port as a stream of numbered frames,
which are never retransmitted.

Addresses and ports
-------------------

The port's own addresses are held in the registers listed in the following
table. They are kept inside the port in clk_eth_tx and are reached only by
REG_READ and REG_WRITE from the host, never over the register bus. A write
to one of them takes effect after the response to that write has been sent,
and a reset of clk_eth_tx returns all three to their reset values.

======= ============ ====== =========== ===========================================
Address Name         Access Reset       Fields
======= ============ ====== =========== ===========================================
0x040   HOST_MAC_HI  RW     0x0000_0244 15:0 MAC address bytes 0 and 1
0x041   HOST_MAC_LO  RW     0x5000_0001 MAC address bytes 2 to 5
0x042   HOST_IP      RW     0xC0A8_010A IPv4 address (192.168.1.10 after reset)
======= ============ ====== =========== ===========================================

Byte 0 of the MAC address is the first byte on the wire, so the reset value
is the locally administered address 02:44:50:00:00:01. The port uses the two
UDP ports given in the following table.

===== ============ ==============================================================
Port  Direction    Use
===== ============ ==============================================================
17488 host to port Requests, each answered from this port to the request's source
17489 port to host Log frames, sent from this port to the log destination
===== ============ ==============================================================

The port answers ARP requests for HOST_IP and sends no ARP request of its
own. A response goes to the source MAC address, IPv4 address and UDP port of
its request, and log frames go to those of the last LOG_START request, so the
port needs no address cache. An IPv4 datagram is accepted only with version
4, a five-word header, no fragmentation, a correct header checksum and
HOST_IP as its destination. The UDP checksum is checked when it is not zero.
Every other frame is dropped, including frames with a bad FCS and frames
longer than 1,518 bytes. The datagrams that the port sends carry TTL 64, the
DF bit, identification 0 and a UDP checksum of zero.

Message header
--------------

Every message starts with a 12-byte header. Multi-byte fields are sent most
significant byte first, and every payload is a sequence of 32-bit words. The
request header is given in the following table.

====== ===== ======= ===========================================================
Offset Bytes Field   Content
====== ===== ======= ===========================================================
0      2     MAGIC   0x4450
2      1     VERSION 0x01
3      1     OPCODE  Operation, bit 7 clear
4      2     SEQ     Sequence number
6      2     LENGTH  Payload bytes after the header, a multiple of 4
8      4     ARG     Argument of the operation, unused bits zero
====== ===== ======= ===========================================================

The response header is given in the following table.

====== ===== ======= ===========================================================
Offset Bytes Field   Content
====== ===== ======= ===========================================================
0      2     MAGIC   0x4450
2      1     VERSION 0x01
3      1     OPCODE  Opcode of the request with bit 7 set
4      2     SEQ     Sequence number of the request
6      2     LENGTH  Payload bytes after the header
8      1     STATUS  Status code
9      1     FLAGS   Bit 0 FRESH, other bits zero
10     2     EXPECT  Sequence number that the port will execute next
====== ===== ======= ===========================================================

FRESH is set only in a BAD_SEQ or BAD_VERSION response, and only while no
request has been executed since configuration or the last reset of
clk_eth_tx. A frame whose UDP payload is shorter than the header, whose
MAGIC differs or whose OPCODE has bit 7 set is dropped without a response.

Operations
----------

The operations are listed in the following table. ARG bits that are not
named must be zero and are ignored.

====== =========== ============================ ==================== ====================
Opcode Name        ARG                          Request payload      Response payload
====== =========== ============================ ==================== ====================
0x01   NOP         none                         none                 none
0x02   REG_READ    24:16 COUNT, 11:0 ADDRESS    none                 COUNT words
0x03   REG_WRITE   11:0 ADDRESS                 1 to 256 words       none
0x04   TABLE_WRITE 16 BANK, 15:0 OFFSET         1 to 365 words       none
0x05   SCHED_WRITE 23:0 EVENT                   1 to 121 events      none
0x06   BANK_SWAP   0 BANK                       none                 none
0x07   BANK_STATUS none                         none                 4 words
0x08   LOG_START   none                         none                 1 word, next LOG_SEQ
0x09   LOG_STOP    none                         none                 none
====== =========== ============================ ==================== ====================

REG_READ reads COUNT (1 to 256) consecutive registers from ADDRESS, and
REG_WRITE writes its payload words to consecutive registers from ADDRESS.
Both use the word addresses of the register bus, which the *DisplayPort
Compliance Source Interface* lists in its section *Registers*. A read is
served by the register file in clk_ctrl and never waits for clk_core.

TABLE_WRITE writes its payload to bank BANK from word OFFSET on, in the
layout of section *Table Banks*. The words go straight into the write ports
of the table memories in clk_eth_tx.

SCHED_WRITE writes events EVENT onwards, and event *e* occupies SRAM words
2\ *e* and 2\ *e* + 1 (section *Fault Schedule*). Each event takes three
payload words. The first holds bits 31:0 of SRAM word 0, the second holds
bits 31:0 of SRAM word 1, and the third holds bits 35:32 of word 0 in its
bits 3:0 and bits 35:32 of word 1 in its bits 7:4, with bits 31:8 zero. The
words pass to the SRAM controller through its write FIFO, and the response
is sent only after the controller has written the last word. A following
write to SCHED_CTRL therefore cannot overtake the events.

BANK_SWAP and BANK_STATUS are described in section *Table Banks*. LOG_START
makes the source of its request the log destination and enables the log
stream, and LOG_STOP disables the stream.

Status codes
------------

The status codes are listed in the following table. A new request is checked
in the order of the table, from BAD_OPCODE down, and nothing is written
unless every check passes.

==== =============== ====== =====================================================
Code Name            Cached Meaning
==== =============== ====== =====================================================
0x00 OK              yes    Executed
0x01 BAD_SEQ         no     SEQ outside the window, nothing executed
0x02 BAD_VERSION     no     VERSION is not 0x01, nothing executed
0x03 BAD_OPCODE      yes    Opcode not in the table of operations
0x04 BAD_LENGTH      yes    LENGTH differs from the payload, or the payload or
                            COUNT is outside the opcode's limits
0x05 BAD_ADDRESS     yes    Range outside its target, see below
0x10 REFUSED_ACTIVE  yes    Table write into the active bank, or swap to it
0x11 REFUSED_PENDING yes    Table write or swap while a swap is pending or
                            settling
0x12 REFUSED_HALF    yes    Schedule write, or write to the schedule registers
                            of a half, while its region is busy
==== =============== ====== =====================================================

A range is outside its target when ADDRESS + COUNT exceeds 4,096, when
OFFSET plus the word count exceeds 1,024, when EVENT plus the event count
exceeds 524,288, or, in double-buffered mode, when the events straddle the
boundary between the halves at event 262,144.

Every cached status takes the request's sequence number. A retransmission is
therefore answered with the same status even when its cause has gone away,
and a refused request must be sent again under a new sequence number.

Sequence and replay
-------------------

The port holds the sequence state listed in the following table in
clk_eth_tx.

=========== ==== ====== ==========================================================
Name        Bits Reset  Content
=========== ==== ====== ==========================================================
LAST_SEQ    16   0xFFFF Sequence number of the last executed request
LAST_CRC    32   0      CRC of the UDP payload of that request
CACHE_VALID 1    0      LAST_CRC and the cached response are valid
CACHE_PTR   1    0      Response buffer that holds the cached response
=========== ==== ====== ==========================================================

The CRC is the CRC-32 of IEEE 802.3 (reflected, with initial value and final
XOR of all ones) over the whole UDP payload, header included. A request that
has passed the frame and VERSION checks falls into the first class of the
following table whose condition it meets.

============= =========================================== ==========================================
Class         Condition                                   Action
============= =========================================== ==========================================
Duplicate     CACHE_VALID, SEQ = LAST_SEQ, CRC = LAST_CRC Cached response sent again
New           SEQ = LAST_SEQ + 1 modulo 2^16              Executed, response cached, LAST_SEQ = SEQ
Out of window any other SEQ                               BAD_SEQ with EXPECT = LAST_SEQ + 1
============= =========================================== ==========================================

After configuration the first request to be executed is therefore SEQ 0. The
CRC is part of the duplicate test because a restarted host can reuse the
last sequence number for another request, which must not receive the old
response. The cases that a network with loss, duplication and reordering
produces are worked through in the following table for LAST_SEQ = 7.

================================= ================ ====================================================
Case                              Arriving request Port action
================================= ================ ====================================================
Next request                      SEQ 8            Executed
Retransmission of request 7       SEQ 7, same CRC  Response of request 7 sent again, nothing executed
Other payload under the same SEQ  SEQ 7, new CRC   BAD_SEQ, EXPECT 8
Late copy of an older request     SEQ 6            BAD_SEQ, EXPECT 8
Request after a lost one          SEQ 9            BAD_SEQ, EXPECT 8
Reordered pair                    SEQ 9, then 8    9 gets BAD_SEQ, 8 is executed, and 9 must be resent
================================= ================ ====================================================

These rules give exactly-once execution for a host that behaves as follows.
It keeps one request outstanding and sends the next one only after it has
the response to the current one. It retransmits a request with a
byte-identical UDP payload. It accepts only the response whose SEQ and
OPCODE match its outstanding request, and it drops every other response,
because late copies of earlier responses are normal. A host that starts, or
that receives BAD_SEQ for its outstanding request, sends NOP and continues
with the EXPECT of the answer. One sequence state serves all hosts, so only
one host at a time may send requests.

A copy of a request must never arrive after the host has issued 32,768 later
requests, or it could be taken for a new one. A direct link or a switched
LAN meets this with a wide margin, because a frame lives well under a
millisecond there and 32,768 requests take at least 0.1 s.

A reset of clk_eth_tx alone returns the sequence state to its reset values,
stops the log stream and clears LOG_SEQ. It also empties the request FIFO
and drops the frame being received. A reset of clk_eth_rx alone drops only
the frame being received, and the requests already in the FIFO are executed.
After either reset the port takes a request whose preamble starts in the
first RXC cycle after the reset ends. A retransmission that arrives after a
reset of clk_eth_tx is answered BAD_SEQ with EXPECT 0 and FRESH set. The
host cannot tell from this answer whether its request was executed before
the reset, so it must read back what the request would have changed before
it sends the request again. The bank state, the tables and
the schedule are kept outside the Ethernet domains and are not changed by
either reset.

Schedule writes
---------------

A schedule write is refused with REFUSED_HALF while its region is busy. In
double-buffered mode the region is the half that holds the events, and the
half is busy while any of the following holds:

- the schedule runs (SCHED_CTRL.RUN) and the prefetch reads the half
  (SCHED_CTRL.ACTIVE_HALF),
- a switch to the half is pending,
- an event read from the half has been neither confirmed nor retired.

The last condition keeps a half busy after the prefetch has moved on,
because a card reseat resumes the schedule from the oldest unconfirmed event
and reads it again from its SRAM words. When that event lies in the older
half, the prefetch resumes there and the switch to the newer half is pending
again, so both halves stay busy until the older half's events are confirmed.
The port takes the busy state from the SRAM controller before it writes the
first word. An idle half only becomes busy through a write to SCHED_CTRL,
which the port executes in order with the schedule writes, so the answer
holds until the last word is written.

In single mode the region is the whole SRAM, which is busy while the schedule
runs or while any event is neither confirmed nor retired. A REG_WRITE that
touches SCHED_COUNT, SCHED_PERIOD_LO, SCHED_PERIOD_HI or SCHED_GEN of a half
whose region is busy is refused in the same way, and none of its registers
is written. Events that a core
reset flushes from the schedule path while the schedule runs stay
unconfirmed, because the schedule resumes from them. Events flushed while it
is stopped are retired.

The busy state is kept beside the schedule registers in clk_ctrl. The
prefetch counts the events that it reads from each half, from the read of an
event's first word, and the counts cross from clk_sram in Gray code. In
clk_ctrl the issue entries that the record builder of the event log takes,
paired with a confirmation or retired, are counted per half. A half has an
outstanding event while its two counts differ. Once RUN has been clear, the
prefetch in reset and no issue entry waiting for 32 clk_ctrl cycles in a
row, every event that was not logged was flushed, and the logged counts are
set to the fetched counts. While RUN is set and the schedule path is held in
reset, the prefetch reads no half, and the half named by NEXT_HALF, from
which it will start, counts as read. The busy state that the port reads is
registered and follows a read of the SRAM within 5 clk_ctrl cycles. A reset
of clk_sram or clk_ctrl alone clears one side of the counts, so a half that
had events counted stays busy until RUN is next clear and the counts settle.

Event log stream
----------------

While the log stream is enabled, the port sends log frames to the log
destination. A frame carries up to 88 event records and is sent when it is
full or when its first record has waited 100 us. The log frame header is
given in the following table.

====== ===== ======= ============================================================
Offset Bytes Field   Content
====== ===== ======= ============================================================
0      2     MAGIC   0x4450
2      1     VERSION 0x01
3      1     KIND    0xC0 event records, 0xC1 swap acknowledgement
4      4     LOG_SEQ Frame number, one more than that of the previous frame
8      2     COUNT   Records in the frame, 1 to 88, and 0 in an acknowledgement
10     2     (none)  Zero
12     4     DROPPED Records that the log FIFO could not take, modulo 2^32
16     16n   RECORD  COUNT records of section *Event Log*, bit 127 first
====== ===== ======= ============================================================

A swap acknowledgement carries the four bank status words of section *Table
Banks* after its header, as they stand after the swap. LOG_SEQ numbers every
frame sent, records and acknowledgements alike, from 0 after configuration
or a reset of clk_eth_tx. DROPPED is the running total, kept in clk_ctrl
from configuration or a reset of clk_ctrl, of the records lost at the log
FIFO, which the OVERFLOW records of section *Event Log* report in parts. A
record is lost there when it finds the FIFO full or when a reset of
clk_eth_tx empties the FIFO. A core reset does not clear DROPPED. The host
sees a lost frame as a gap in LOG_SEQ and a record lost at the log FIFO as
a rise of DROPPED. A lost acknowledgement is recovered with BANK_STATUS.
While the stream is disabled no frame is built, so the log FIFO fills and
its further records are counted in DROPPED.

The port collects the records of a frame in its frame buffer, and a record
leaves the buffer only when the frame that carries it has been sent to the
end of its FCS. The buffer is not cleared by a reset of clk_eth_tx. The
records that the reset finds in the buffer, including those of a frame
that it cuts, are sent in the first frame after the next LOG_START, with
the new LOG_SEQ. Every record that a reset of clk_eth_tx loses was
therefore still in the log FIFO, and is counted in DROPPED and in the LOST
field of an OVERFLOW record. A reset of clk_ctrl empties the buffer
together with the log FIFO and clears DROPPED, and the GAP record with
CAUSE 3 that opens the new log marks that loss.

The transmitter sends whole frames and prefers an ARP reply to a response
and a response to a log frame, so a response waits for at most one log frame
(1,490 byte times, or 11.9 us). At the densest schedule of section *Fault
Schedule* the log carries 1.055 M records/s, which fill 11,985 frames/s. A
full frame has a UDP payload of 1,424 bytes and takes 1,490 bytes on the
wire with the UDP, IPv4 and Ethernet headers, the FCS, the preamble and the
inter-frame gap. The stream therefore needs 143 Mb/s, 14% of the link.

PHY management
--------------

The MDIO master (mdio_master, clk_ctrl) reaches the registers of the
Ethernet PHY over the management interface of IEEE 802.3 clause 22 and polls
the PHY's link status. The host and the control processor use it through
the registers MDIO_CMD, MDIO_DATA, MDIO_CTRL and PHY_STATUS of the register
map. MDC is clk_ctrl divided by 20 (2.5 MHz) and is low between frames.
The master changes MDIO at the falling MDC edge and releases it to the
board's pull-up whenever it does not drive it.

Every frame has the 64 bits given in the following table, sent in this
order with the most significant bit of each field first, and is followed by
one MDC period with MDIO released. A frame with its idle period takes 65
MDC periods (26 us).

===== ====== ================================ ====================================
Bits  Field  Value                            Driven by
===== ====== ================================ ====================================
0-31  PRE    32 ones                          master
32-33 ST     01                               master
34-35 OP     01 write, 10 read                master
36-40 PHYAD  MDIO_CMD.PHY                     master
41-45 REGAD  MDIO_CMD.REG                     master
46-47 TA     10 on a write                    master on a write. On a read nobody
                                              in bit 46 and the PHY, with 0, in
                                              bit 47
48-63 DATA   MDIO_CMD.DATA on a write         master on a write, PHY on a read
64    idle   high                             nobody
===== ====== ================================ ====================================

A read bit launched by the PHY after the rising MDC edge of one bit is taken
at the rising edge of the next bit. The first flop of a two-flop
synchronizer samples the pin at the clk_ctrl edge that raises MDC, and the
master takes the bit two cycles later. A read whose bit 47 is high was not
answered, because no PHY at that address drove the turnaround, and sets
MDIO_DATA.NO_ANSWER.

While MDIO_CTRL.POLL is set, the master reads register 1 (BMSR) of the PHY
at POLL_PHY every 50,000 clk_ctrl cycles (1 ms, the parameter
PHY_POLL_CYCLES of dp_top) and keeps the value in PHY_STATUS. Bit 2 of BMSR
latches low in the PHY until it is read, so a link drop between two polls
shows at the next poll, and the return of the link shows at the first poll
after the one that read the drop. An unanswered poll clears VALID and LINK. Clearing
POLL stops the polls and keeps the last result. A command written while a
poll frame runs starts after it, and a poll that falls due while a command
is pending or running follows it.

A reset of clk_ctrl stops MDC low and releases MDIO at once, so a frame can
be cut. After the reset the master runs 65 MDC periods with MDIO released
before it takes a command. A PHY that was inside the cut frame finishes it
on these ones, and the next frame still has a whole preamble. A write cut
in its data field can still be completed by the PHY with ones as data, and
a PHY that does not check the turnaround does the same with a write cut
earlier. The firmware therefore sets the PHY up again after every start.
phy_reset_n is not affected by a reset of clk_ctrl alone.

The PHY part is not named in the documents of this design, so the register
layout of the following table is assumed beyond the registers of clause 22.
A page select in register 22 with the RGMII timing controls in register 21
of page 2 is a common layout of RGMII PHYs, and the new delays are assumed
to take effect at a software reset.

==== ======== ===== ======================================== ======================
Page Register Bits  Use                                      Source
==== ======== ===== ======================================== ======================
any  22       7:0   page select                              *(assumed)*
0    0        15    software reset, clears itself when done  IEEE 802.3, clause 22
0    1        2     link status, latching low                IEEE 802.3, clause 22
0    2        15:0  PHY identifier, read to find the PHY     IEEE 802.3, clause 22
2    21       5     RGMII receive delay, 1 adds it           *(assumed)*
2    21       4     RGMII transmit delay, 1 adds it          *(assumed)*
==== ======== ===== ======================================== ======================

The FPGA launches TXC 2 ns after the transmit data and the RXC insertion
delay serves as the receive delay, so both RGMII delays of the PHY must be
off (section *Ethernet PHY* of *Interface Timing*). After every clk_ctrl
reset, ahead of its main loop, the firmware sets the PHY up in the steps of
the following table. Every wait reads STATUS as section *Card clock loss*
requires.

==== =====================================================================================
Step Action
==== =====================================================================================
1    Wait until PHY_STATUS.PHY_RESET is clear, at most 50 ms.
2    Read register 2 at addresses 0 to 31 in turn and take the first address that
     answers. Without an answer, wait 1 ms and scan again, for at most 200 ms.
3    Write 2 to register 22, read register 21, write it back with bits 5 and 4 clear, and
     write 0 to register 22.
4    Read register 0, write it back with bit 15 set, and read it until bit 15 is clear, at
     most 10 ms.
5    Write MDIO_CTRL with POLL set and POLL_PHY at the address found.
==== =====================================================================================

A command that does not read back from MDIO_CMD as written was dropped in
favour of another master's, and is tried again up to four times. A step
that fails ends the setup without setting POLL, and the PHY then keeps its
strapped settings. With a PHY at address *a* that answers at once, the
setup takes at least 8 + *a* frames, which is 0.21 ms plus 26 us for each
address below it.

Request pipeline
----------------

The receive side in clk_eth_rx checks the FCS and the IPv4 and UDP headers,
computes the CRC of the UDP payload, and passes each complete request to
clk_eth_tx through the request FIFO, which holds two frames. A request that
arrives while the FIFO is full is dropped, and the host retransmits it.

The FIFO has four frame slots, for the two frames that wait and the
requests that D and X hold. Each slot has a toggle bit in each domain. The
receive side flips its bit when it commits a frame into the slot, the
transmit side flips its own when the pipeline has read the frame, and the
slot is busy while the two bits differ. The transmit side takes committed
frames in the order in which the flips arrive, which is the commit order,
because commits are at least a minimum frame apart. A reset of clk_eth_tx
clears both bits of every slot, and a reset of clk_eth_rx alone clears
neither, so no slot waits for a handshake after a reset. The slot for a
frame is chosen when its preamble ends, and a frame that finds no free slot
is dropped.

In clk_eth_tx the requests pass through the stages given in the following
table.

===== ======== =========== ======================================================
Stage Name     Cycles      Work
===== ======== =========== ======================================================
D     Decode   1           Classifies the request from the sequence state
X     Execute  1 or more   Executes a new request and writes its response into
                           the free response buffer
C     Commit   1           Updates the sequence state and queues a transmit job
T     Transmit frame       Sends the response of each job, in order
===== ======== =========== ======================================================

The tables of the pipeline and the stages that read and write them are
listed in the following table.

============== ============================================ ======= ===============
Table          Content                                      Read    Written
============== ============================================ ======= ===============
LAST_SEQ       Sequence number of the last executed request D       C
LAST_CRC       CRC of that request                          D       C
CACHE_VALID    Cache valid                                  D       C
CACHE_PTR      Buffer of the cached response                X, C    C
Buffer 0 and 1 One response each, up to 1,036 bytes         T       X
READERS0 and 1 Queued or running transmit jobs per buffer   X       C (+1), T (-1)
Job queue      Two transmit jobs                            T       C
============== ============================================ ======= ===============

A new request writes its response into buffer 1 - CACHE_PTR, and its commit
points CACHE_PTR at that buffer. The job of a duplicate names CACHE_PTR as it
stands at the duplicate's commit. A BAD_SEQ or BAD_VERSION job carries SEQ,
OPCODE, FLAGS and the EXPECT that D read, and T builds its response without
a buffer.

The pipeline has the three interlocks given in the following table and no
bypass.

============ ===================================== ================================
Interlock    Condition                             Action
============ ===================================== ================================
Decode stall X or C holds a new request            D holds its request
Buffer stall READERS of buffer 1 - CACHE_PTR not 0 X does not start a new request
Queue stall  Job queue full                        C holds its request
============ ===================================== ================================

D reads the sequence state that C writes two stages later. Without the
decode stall, a retransmission right behind its original is decoded as new
and executed twice, and the next request right behind a new one is answered
BAD_SEQ. Without the buffer stall, a new request can overwrite a response
that is still queued, which three new requests in a row do while a log frame
holds the transmitter. The decode stall only delays a request that follows a
new one before it has committed. A host with one outstanding request sends
such a request only as a retransmission, so the stall costs it nothing.

Model checking
--------------

The sequence rules, the ownership of banks and halves, and the pipeline are
checked by two Murphi models (make model). Both use the smallest sizes at
which requests collide, and each run completes in under five minutes.

The message model contains a host, the port, a network that loses,
duplicates and reorders messages, the bank state and the checkpoint ring in
clk_ctrl, the crossings to and from the core, a running schedule with two
halves, and a core that can lose its clock and be reset at any point. It
runs in two configurations, whose sizes are given in the following table.
The two resources share only the sequence state and the core reset, which
both configurations contain.

=================== =================================== =================================== ======================
Item                Bank run                            Schedule run                        Port
=================== =================================== =================================== ======================
Requests            TABLE_WRITE, BANK_SWAP, BANK_STATUS SCHED_WRITE, switch request         all
Sequence numbers    4, lifetime of 2 later requests     4, lifetime of 2 later requests     65,536 and 32,768
Network             1 request and 1 response in flight, 2 requests and 2 responses in       unbounded
                    lost or duplicated                  flight, lost, duplicated, reordered
Restart             Resume from a ring that holds       Fresh start                         ring of 8 checkpoints
                    either bank, or fresh start
Frame count         modulo 2                            modulo 2                            modulo 2^32
Stream count        modulo 2                            modulo 2                            modulo 2^32
Core event crossing 2 entries                           2 entries                           2 entries
Schedule            not used                            2 halves, with or without           2 halves of up to
                                                        unconfirmed events                  262,144 events
=================== =================================== =================================== ======================

The message model checks ownership, data, order and progress. A table write
is never executed into a bank that the core reads or is about to read, the
core never loads or swaps to a bank written after its swap was accepted, and
the prefetch never reads a half that was rewritten while it held
unconfirmed events. Every request is executed at most once, its response
equals the one built at its execution, and a refusal is replayed and not
re-evaluated. The port executes only the host's outstanding request, the
bank status agrees with the swaps accepted before it, a swap is acknowledged
with the stream and frame in which the core took it, and a resume takes it
again at the same frame. From every state the outstanding request can
complete, a swap can be taken and settle, and a switch can be taken, and the
model has no deadlock. A message that its receiver cannot expect in its
state is an error. This covers a response that the host has not asked for,
BAD_SEQ for the outstanding request, a swap request that reaches the core
while it has one pending, a swap report that reaches clk_ctrl without a
pending or settling swap, and a resume from a checkpoint whose bank clk_ctrl
does not expect.

The message model leaves out the items below, because they hold no sequence
state or were cut to keep the run short:

- reordering in the bank run, which has 37.5 M states with two messages in
  flight. A trial run found its safety properties met in 169 s, but its
  liveness proof cannot finish in five minutes, and the schedule run checks
  the sequence rules under reordering,
- banks and halves in one run, whose product reached 169.6 M states in a
  trial and needed 23 minutes for its safety properties alone,
- single mode and a stopped schedule, which the traces below cover,
- register access, the log stream, ARP, and requests with a bad header or
  version,
- a reset of clk_eth_tx and a restarting host,
- the timing inside the port, which executes a request in one step (the
  pipeline model covers it),
- frame starts, stream starts and the ring moving past a swap while a
  crossing holds an entry, because each is milliseconds or eight
  checkpoints apart and a crossing takes a few cycles.

The pipeline model steps the stages above cycle by cycle with all their
tables. Up to five requests arrive, in any cycles, each with any of four
sequence numbers and one of two payloads under each number. The request FIFO
and the job queue hold two entries, X takes one or more cycles, and T may be
held for any number of cycles. X writes a response buffer and T reads it in
two halves, so an overwrite is seen as a torn response. Every response must
equal that of a reference port that takes the requests one at a time in
arrival order, and once idle the pipeline must have answered every request
and executed each new one once. From every state the pipeline can drain.

The model flow also clears each of five rules in turn and requires its model
to fail. The counterexamples found in this way are listed in the following
table, and each is kept as a trace.

========================= ======================================================== ============================================
Rule cleared              Counterexample                                           Fix
========================= ======================================================== ============================================
Swap report read before   The swap at frame 0 was lost with the core reset, and    Link control reads the core's frozen swap
the core reset            the resume restarted at a checkpoint holding bank 1      report and stream starts before it asserts
                          while clk_ctrl still held bank 0 with the swap pending   the core reset. The RTL does not build
                                                                                   this step (section *Table Banks*).
Refuse while settling     Bank 0 was rewritten after the swap to bank 1 was        Both banks stay refused until every
                          reported, and a reseat resumed at a checkpoint that      checkpoint in the ring holds the new bank
                          still held bank 0
Half busy until confirmed An event of half 0 was unconfirmed when the prefetch     A half stays busy until every event read
                          moved to half 1, half 0 was rewritten, and a reseat      from it is confirmed or retired
                          replayed the event from the new words
Decode stall              A copy of request 1 decoded behind request 0 got         Decode stall
                          BAD_SEQ, and a late copy of request 0 ran again
Buffer stall              Of three new requests sent while the transmitter was     Buffer stall
                          held, the third rewrote the first response's buffer
========================= ======================================================== ============================================

While the resume was added to the message model, it also found that a stop
commanded during a resume, before the core had taken a swap again, left the
core on the old bank with clk_ctrl showing the new bank active and nothing
settling. The commanded stop of section *Table Banks* fixes this, and the
case is kept as a trace too.

Traces
------

Each counterexample and each case of the rules above is kept as a trace, a
text file with one message or event per line. The reference port of the
model flow (make host-trace-test) replays every trace and checks it, and the
testbench can send the same requests to the RTL. The kinds of line are given
in the following table, and ``#`` starts a comment.

============================================ ===================================================
Line                                         Meaning
============================================ ===================================================
``request SEQ OPCODE [FIELD=VALUE ...]``     A request arrives at the port
``response SEQ OPCODE STATUS [FIELD=VALUE]`` Response that the port must send for the request
                                             on the line before
``response none``                            The port must send nothing for that request
``event NAME``                               A link, schedule or reset event
``check KEY=VALUE ...``                      State that the port must hold at this point
``wait N``                                   No request for N clk_eth_tx cycles
``hold N``                                   The transmitter is held for N cycles from here
``expect-failure``                           The trace holds a wrong expectation on purpose and
                                             passes only when the mismatch is reported
============================================ ===================================================

OPCODE is a name from the table of operations or a number. The request
fields are ``words`` (a comma-separated payload), ``bank``, ``offset``,
``address``, ``count``, ``event``, ``arg``, ``magic`` and ``version``, and
``arg`` overrides the ARG built from the others. The response fields are
``expect``, ``fresh`` (yes or no) and ``words``. Requests are sent back to
back unless a ``wait`` line separates them, and a response line does not
make the sender wait, because the port answers in order.

The events are ``loss`` (the card clock stops), ``reset`` (core reset after
the swap report has been read), ``release`` (core reset released, with
``checkpoint=N`` to restart N checkpoints before the latest one),
``stream`` (fresh stream start, or the restart of a resume), ``frame``
(next frame start), ``checkpoint`` (a checkpoint enters the ring), ``stop``
(a stop that link control commands), ``fetch`` (the prefetch reads one
event), ``confirm`` (the oldest unconfirmed event is confirmed or retired),
``wrap`` (loop end) and ``port-reset`` (reset of clk_eth_tx). The check keys
are ``last_seq``, ``cache_valid``, ``executed`` (requests that took a
sequence number), ``active``, ``pending``, ``settling``, ``core_bank``,
``frame``, ``bank0_writes``, ``bank1_writes``,
``half0_writes``, ``half1_writes``, ``half0_busy``, ``half1_busy``,
``active_half``, ``logging``, ``acks`` and ``ack``, which takes
BANK/SWAP_COUNT/STREAM/FRAME of the last acknowledgement.
