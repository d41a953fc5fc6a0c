.. ============================================================================
.. tables.rst  Table banks, swaps and refused writes
.. ============================================================================

Table Banks
===========

The stream tables of section *Stream Assembly* are held twice, in bank 0 and
bank 1. The core reads the active bank, and the host writes the other bank
with TABLE_WRITE through the write ports of the table memories in
clk_eth_tx. A swap makes the other bank active at a frame start, so every
frame is built from one bank. The active bank, a pending swap and the frame
of the last swap are kept in clk_ctrl, which a card clock stop does not
disturb, and the core loads them when its reset is released. A resume after
a stop restarts the stream at a checkpoint that records the bank in use
(section *Card Clock Loss*), so the old bank of a swap stays protected until
no checkpoint from before the swap is left.

After configuration both banks hold the default table set, bank 0 is active
and bank 0 cannot be written. The host loads bank 1 and swaps to it before
the first stream. The first stream then starts on bank 1 at frame 0. No
checkpoint from before that swap exists, so bank 0 is free for the next
table set as soon as the swap is acknowledged. A swap to bank 1 without a
table load runs the default set again.

Table layout
------------

A bank holds 1,024 words of 32 bits, laid out as given in the following
table. Words and bits that are not listed are reserved, and writes to them
have no effect.

====== ======== ==============================================================
Offset Name     Fields
====== ======== ==============================================================
0x000  TIMING0  12:0 H_ACTIVE, 27:16 V_ACTIVE
0x001  TIMING1  11:0 V_TOTAL, 31:16 LINE_SYMS
0x002  TU       6:0 TU_SIZE, 27:16 TU_COUNT
0x003  MISC     7:0 MVID, 15:8 MAUD, 22:16 VBID_FLAGS (VB-ID bits 7 to 1)
0x004  STEP     15:0 XSTEP, 31:16 YSTEP
0x005  SDP_LEN  6:0 SDP_LEN[0], 14:8 SDP_LEN[1], 22:16 SDP_LEN[2], 30:24
                SDP_LEN[3]
0x008  MSA      9 words, MSA byte 4w + b in bits 8b + 7:8b of word 0x008 + w
0x040  SDP      64 words, byte 4w + b of packet k in bits 8b + 7:8b of word
                0x040 + 16k + w
0x100  PAT      256 words, colour i in bits 23:0 of word 0x100 + i
0x200  TU_TABLE 512 words, entry 4w + b in bits 8b + 6:8b of word 0x200 + w
====== ======== ==============================================================

A table file's ``TU_VALID v`` is written as TU_COUNT 1 with entry 0 set to
v. Entries from TU_COUNT on are not read. A table that breaks the rules of
section *Stream tables* (TU_COUNT of 0 or above 2,048, an entry of 0 or
above TU_SIZE) gives an undefined stream.

The scalar fields (words 0x000 to 0x005) are kept in LUT RAM and every other
listed word in block RAM, with the bank as the top address bit. TU_TABLE
takes one block RAM of 1,024 rows of four 7-bit entries (two EBR), and word
0x200, which holds entries 0 to 3, is also kept with the scalar fields, so
that loading a bank never reads the table memory. The write port places each
host word in one clk_eth_tx cycle. Words of SDP and MSA are spread over four
byte columns so that the four bytes of a host word land in four columns,
each with its own byte enable. Neither memory is synchronized between
clk_eth_tx and clk_core, because the core never reads the bank that is
written.

Bank state
----------

The bank state is held in clk_ctrl in the registers listed in the following
table.

=========== ==== ===== ===========================================================
Name        Bits Reset Content
=========== ==== ===== ===========================================================
ACTIVE      1    0     Bank that the core reads
PENDING     1    0     A swap to bank 1 - ACTIVE is accepted and not yet taken
SETTLING    1    0     A checkpoint in the ring holds bank 1 - ACTIVE
STREAMS     32   0     Fresh stream starts since configuration
SWAP_COUNT  32   0     Swaps taken since configuration
SWAP_STREAM 32   0     STREAMS at the last swap taken
SWAP_FRAME  32   0     Frame count at the last swap taken
=========== ==== ===== ===========================================================

BANK_STATUS returns the four bank status words given in the following table,
and a swap acknowledgement on the log stream carries the same words.

==== ===================================
Word Content
==== ===================================
0    0 ACTIVE, 8 PENDING, 9 SETTLING
1    SWAP_COUNT
2    SWAP_STREAM
3    SWAP_FRAME
==== ===================================

Swap
----

BANK_SWAP names the bank that is to become active. It is accepted when the
bank is not ACTIVE and neither PENDING nor SETTLING is set, and clk_ctrl then
sets PENDING. A swap to the active bank is refused with REFUSED_ACTIVE and a
swap made while another is pending or settling with REFUSED_PENDING, so a
repeated swap never swaps back.

When the core is out of reset, clk_ctrl passes an accepted swap to it at
once. The core takes the swap at the next frame start, which is slot 0 of
line 0, on all four lanes in the same core cycle. A fresh stream start is
the start of frame 0. The core reports the swap to clk_ctrl after its last
read of the old bank, with the frame count of section *Stream start and
frame count*, through the crossing that also reports fresh stream starts.
clk_ctrl then sets ACTIVE to the new bank, clears PENDING, raises SWAP_COUNT
and records STREAMS and the frame count, and the port sends a swap
acknowledgement (section *Event log stream*). STREAMS counts the fresh
stream starts from the same crossing, so the first stream is stream 1. A
resume continues the frame count of its checkpoint and is not a fresh start,
so a frame number names one frame of one stream.

The core loads the scalar fields of the new bank in 8 core cycles and
computes the derived line values in a shadow set. Only the first two
transfer units of a line are derived at the load. The sequencer finds the
last unit of each line, and with it the BS slot, as it walks the units, so
the load time does not depend on the number of units. The sequencer changes
to the new set where it starts the last line of a frame, which is a blanking
line without packet or pixel. Only the length, the BS slot, the MVID, MAUD
and VB-ID flags of that line and the packet reads of the line before it
still use the old bank, and they change with the first word of the new
frame. A swap is therefore taken at the first frame start that leaves the
sequencer at least LINE_SYMS / 4 x 131 / 128 + 64 core cycles after the swap
reaches the core, or at an earlier one, and never at a frame start before it
reached the core. The factor 131 / 128 covers the FEC parity cycles of the
last line.

The sequencer rewinds when a stream ends and builds the first words of the
next stream at once. A swap that is pending with its fields loaded at that
rewind, or that the core loads at the release of its reset before a fresh
stream, is taken at frame 0 of the next stream. A swap that reaches the core
after the rewind is taken at the first frame start after frame 0.

SETTLING follows from the checkpoint ring in clk_ctrl. It is set from the
swap until every checkpoint in the ring holds the new bank, which takes
eight checkpoints (1,024 core cycles in 8b/10b mode, 15.2 us at HBR).

The RTL does not derive SETTLING from the ring. The core times SETTLING
itself and reports its end through the same crossing. It counts from the
first word of the new frame 1,024 core cycles in which LINK_STATE is STREAM
in 8b/10b mode, and 192 stream words in 128b/132b mode, which span at least
eight FEC blocks of 24 blocks. clk_ctrl also clears SETTLING when link
control asserts the core reset, so after a stop within eight checkpoints of
a swap the old bank accepts writes although a resume can restart at a
checkpoint that holds it.

Refused writes
--------------

The outcome of TABLE_WRITE and BANK_SWAP in each bank state is given in the
following table.

======================= =============== ======================= ===============
Bank state              Write to ACTIVE Write to the other bank BANK_SWAP
======================= =============== ======================= ===============
Neither pending nor     REFUSED_ACTIVE  Executed                Accepted for the
settling                                                        other bank
PENDING or SETTLING     REFUSED_PENDING REFUSED_PENDING         REFUSED_PENDING
======================= =============== ======================= ===============

Both banks are refused while a swap is pending or settling. The core reads
the old bank until the frame start, and after it the core may read the new
bank while clk_ctrl still shows the old one as ACTIVE. After the report, a
resume can still restart at a checkpoint from before the swap and read the
old bank again until it takes the swap a second time. The port reads the
bank state from clk_ctrl before it writes the first word of a TABLE_WRITE.
Only a BANK_SWAP from the port can start a swap, and the port executes
requests in order, so the answer holds until the last word is written.

The table port also guards the banks itself. clk_ctrl marks a bank writable
when it is not ACTIVE and no swap is pending or settling, and the two marks
reach clk_eth_tx through two-flop synchronizers. Each change of the state
changes one mark, and the marks are cleared while clk_ctrl is in reset, so
the pair never passes through a state with both banks writable. The port
takes a word for a bank that is not writable and drops it. table_ready is
low while clk_eth_tx or clk_ctrl is in reset.

Core reset and resume
---------------------

A card clock loss does not change the bank state in clk_ctrl. Link control
does not read the core's swap report and stream-start count before it
asserts the core reset, so a report still in the crossing at that moment is
lost with the crossing's reset. A lost swap report leaves the swap pending,
and the core takes it again after the restart as given in the table
below. A lost stream start is missing from STREAMS.

The core's bank select and pending swap are reset with the core. At the
release of the core reset, the core is loaded as given in the following
table. clk_ctrl follows ACTIVE and PENDING in two load registers while link
control holds the core reset request (core_arst_n) low and freezes them when
it rises, so they are still when the core samples them in its first cycle
after the release. A swap accepted after the rise goes through the swap
handshake once the core is out of reset. The RTL builds the first two rows.
A resume always loads ACTIVE, so the third row is not built.

=============================== ============ ===================================
Restart                         Bank select  Pending swap
=============================== ============ ===================================
Fresh stream, ring empty        ACTIVE       PENDING, taken at frame 0
Resume at a checkpoint holding  ACTIVE       PENDING, taken at the first frame
ACTIVE                                       start after the restart
Resume at a checkpoint holding  That bank    The swap to ACTIVE, taken again at
the other bank (SETTLING)                    frame SWAP_FRAME and not
                                             acknowledged again
=============================== ============ ===================================

A resume with a swap pending loads ACTIVE into the live set and the other
bank into the shadow set before the sequencer restarts, which delays the
restart by 8 core cycles. The swap is then taken where the sequencer starts
the last line of the resumed frame, or with the restart when the checkpoint
lies in that line, and it is acknowledged with the frame start that
follows.

Table writes go on during a card clock stop, because the write ports sit in
clk_eth_tx. The host can load the other bank while the card is reseated. A
stream that resumes from a checkpoint (section *Card Clock Loss*, *Resume*)
runs on the bank that the checkpoint holds.

A stop that link control commands ends the stream, and the next stream is
fresh. Link control first takes every report left in the core crossing and
lets a swap request in flight reach the core. It then empties the ring, so
SETTLING clears, and the core takes ACTIVE and PENDING again as at a
release. A resumed core that still had to take a swap again therefore ends
on the new bank, with no swap left to take. A reset of clk_ctrl returns the bank state to its reset
values and must hold the core in reset, so that the core never runs on a
bank state that it has not loaded. A reset of either Ethernet domain leaves
the bank state and the tables unchanged.

Swap while the card clock is stopped
------------------------------------

A BANK_SWAP that arrives while the card clock is stopped or the core is in
reset is accepted unless a swap is settling, and it is held as PENDING in
clk_ctrl. It is not passed into the crossing, which is in reset, and it
reaches the core through the load at the release of the core reset. It
takes effect at the first frame start after a resume, or at frame 0 of a
fresh stream. A swap made while the link trains after a commanded stop is
taken at the stream start in the same way. Until the commanded stop reloads
the core, a swap made while the link trains after a restart without a core
reset follows the rewind rule of section *Swap*. A swap stays pending for as
long as no stream runs, and both banks are refused meanwhile.

The message model of section *Model checking* in *Host Protocol* checks
these rules with a card clock loss and a core reset at any point.
