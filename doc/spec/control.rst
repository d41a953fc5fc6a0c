.. ============================================================================
.. control.rst  Control processor, card SPI, AUX channel and training
.. ============================================================================

Control Processor
=================

The control processor brings the link up and trains it with the sink. It is
an RV32I core of this project's own design in clk_ctrl (50 MHz), with 8 KiB
of program and data RAM, a master port on the register bus, an SPI master to
the front-end card, an AUX channel requester, a hot-plug detect filter and a
microsecond timer. The firmware is written in C, compiled for rv32i with
the ilp32 ABI and picolibc, and converted by ``make firmware`` into the
memory init file ``$(BUILD)/firmware/firmware.hex``. Synthesis and
simulation read that file through the macro ``CPU_FIRMWARE``, so the RAM
holds the image from configuration on. The unit is reset by rst_ctrl_n
alone, and a reset restarts the firmware without reloading the RAM, so the
firmware keeps no initialised writable data.

Processor core
--------------

The core executes the RV32I base instruction set without CSRs or counters.
FENCE and FENCE.I execute as no-operations. ECALL and EBREAK halt the core,
and an illegal instruction, a misaligned load or store, or a jump or taken
branch to an address that is not a multiple of 4 halts it with its trap flag
set. A halted core stays halted until rst_ctrl_n. Execution starts at
address 0 after reset.

The core is multi-cycle. Each instruction is registered as it leaves the
EBR and decoded in the next cycle, and the next sequential word is fetched
during the decode, so that a store to either of the two words after it
takes effect only after the next jump. The cycles per instruction are given
in the following table.

==================================== ======= ==============================================
Instruction                          Cycles  Note
==================================== ======= ==============================================
ALU, LUI, AUIPC, branch not taken    2
JAL, JALR, branch taken              3       one cycle to fetch the target
Load or store, RAM                   4       the RAM read data is registered once more
Load or store, register bus          4       5 when the host port is served first
Load or store, local device          4
==================================== ======= ==============================================

Address map
-----------

The processor's byte address space is decoded on bits 31:28, as given in
the following table. Accesses to other regions are acknowledged, writes are
ignored and reads return zero.

========================= ============= ====================================================
Address                   Region        Content
========================= ============= ====================================================
0x0000_0000 - 0x0000_1FFF RAM           code, read-only data, .bss and a stack of at least
                                        1 KiB below 0x2000
0x1000_0000 - 0x1000_3FFF Register file register word *n* at 0x1000_0000 + 4\ *n*, repeated
                                        every 16 KiB
0x2000_0000 - 0x2000_02FF Local devices timer, hot-plug detect, SPI and AUX, one 256-byte
                                        page each, with four registers repeated through
                                        the page
========================= ============= ====================================================

Every access to the register file window is one register bus access with
the word address taken from bits 13:2. The register bus carries whole words
only, so a byte or halfword store writes the whole word with the stored
value repeated in every lane. The firmware uses word accesses only.

Local devices
-------------

The local device registers are listed in the following table. Unused bits
read as zero and are ignored on write.

=========== ============ ====== ===== ===========================================================
Address     Name         Access Reset Fields
=========== ============ ====== ===== ===========================================================
0x2000_0000 TIME_US      RO     0     Microseconds since reset, wraps after 2\ :sup:`32`
0x2000_0004 HPD_STATUS   RO/W1C 0     0 LEVEL, 1 PLUGGED, 2 PLUG, 3 IRQ, 4 UNPLUG (bits 4:2
                                      write 1 to clear)
0x2000_0100 SPI_DATA     RW     0     Write 15:0 starts a frame when the master is idle. Read
                                      15:0 gives the last frame received, or 0 while busy
0x2000_0104 SPI_STATUS   RO     0     0 BUSY
0x2000_0108 SPI_DIVIDER  RW     5     7:0 SCK half period in clk_ctrl cycles, values below 4
                                      taken as 4
0x2000_0200 AUX_DATA     RW     0     Write 7:0 appends a request byte (32 at most). Read 7:0
                                      gives the next reply byte and 8 is set when there was one
0x2000_0204 AUX_CTRL     WO     0     0 START, 1 CLEAR (empty both buffers, clear the flags)
0x2000_0208 AUX_STATUS   RO     0     0 BUSY, 1 DONE, 2 TIMEOUT, 3 ERROR, 13:8 reply bytes
                                      waiting, 21:16 request bytes
0x2000_020C AUX_TIMEOUT  RW     400   9:0 reply timeout in microseconds
=========== ============ ====== ===== ===========================================================

AUX_DATA writes and AUX_CTRL writes are ignored while AUX_STATUS.BUSY is
set. START with an empty request buffer only clears the flags. The request buffer is
kept after a transaction, so a request can be repeated by START alone.

Hot-plug detect
---------------

The HPD pin passes a two-flop synchronizer and a filter whose LEVEL follows
the pin once the pin has differed from it for 100 us without a break. Both
edges are delayed alike, so a pulse keeps its width. The events are derived
from LEVEL as given in the following table. The 2 ms limit follows public
descriptions of the standard *(assumed)*.

========== =========================================================================
Event      Condition
========== =========================================================================
PLUG       LEVEL rises while PLUGGED is clear. PLUGGED is then set.
IRQ        LEVEL rises while PLUGGED is set, after a low period shorter than 2 ms
UNPLUG     LEVEL has been low for 2 ms while PLUGGED is set. PLUGGED is then cleared.
========== =========================================================================

Card SPI interface
------------------

The front-end card's control interface is not specified by a document
available to this design. This section states the interface as this design
assumes it, and the card must implement it exactly for the image to work.

The card is an SPI slave in mode 0 (SCK idles low, MOSI and MISO change on
the falling edge and are sampled on the rising edge), and every frame is 16
bits with the most significant bit first. CS_N is low for exactly 16 SCK
periods. The frame layout is given in the following table.

====== ============ ============================================================
Bits   Field        Meaning
====== ============ ============================================================
15     READ         1 reads the register, 0 writes it
14:8   ADDRESS      Card register
7:0    DATA         Write data on MOSI. On a read, MOSI carries zeros and the
                    card returns the register value on MISO in these bits.
====== ============ ============================================================

MISO is ignored during bits 15:8. On a read, the card drives bit 7 after the
eighth falling SCK edge and each later bit after the next falling edge. The
register value is taken at the eighth rising edge. A write takes effect at
the rising edge of CS_N, and a frame of any other length than 16 bits is
ignored. The card registers are listed in the following table.

======= =========== ====== ===================================================================
Address Name        Access Fields
======= =========== ====== ===================================================================
0x00    CARD_ID     RO     0xC5
0x01    CARD_STATUS RO     0 WORD_LOCK, set once the card has found the word boundary of the
                           alignment word on all 20 pairs (section *Rates and Bus Word*)
0x02    CARD_CTRL   WO     0 REALIGN, write 1 to clear WORD_LOCK and search again
0x03    CARD_RATE   RW     1:0 rate, coded as LINK_CFG.RATE. A new value stops the bus word
                           clock and restarts it at the new rate
0x04    CARD_DRIVE0 RW     1:0 voltage swing level, 3:2 pre-emphasis level of lane 0
0x05    CARD_DRIVE1 RW     Lane 1, same layout
0x06    CARD_DRIVE2 RW     Lane 2, same layout
0x07    CARD_DRIVE3 RW     Lane 3, same layout
======= =========== ====== ===================================================================

The card clears WORD_LOCK whenever its bus word clock stops. Reads of other
addresses return zero and writes to them are ignored.

The master runs from clk_ctrl with SCK half periods of SPI_DIVIDER cycles,
100 ns after reset (5 MHz). CS_N falls one half period before the first
rising SCK edge and rises one half period after the last falling edge, and
stays high for at least one half period between frames, so a frame takes
34 half periods (3.4 us at 5 MHz). SCK, MOSI and CS_N leave from flops.
MISO is sampled through a two-flop synchronizer at the clk_ctrl edge that
drives SCK low, so the sample is the pin as it was two cycles earlier. The
card, the board and the FPGA output and input delays together must
therefore bring MISO to the pin within 2 x SPI_DIVIDER - 2 clk_ctrl cycles
of the falling SCK edge that launches it, which is 160 ns at the reset
divider. The card is assumed to need at most 60 ns *(assumed)*.

AUX channel
-----------

The AUX requester codes requests and decodes replies in Manchester-II at
1 Mb/s, with a unit interval (UI) of 0.5 us and every byte sent most
significant bit first. A zero is low for the first UI and high for the
second, and a one is high then low *(polarity assumed)*. aux_oe enables the
card's AUX transceiver while a request is sent, and aux_tx is low whenever
aux_oe is low. The receiver listens on aux_rx only from the end of the
request, so the transceiver's echo of the request is never decoded.

A request is sent as given in the following table. It lasts 34 + 8\ *n* us
for *n* bytes, which is 66 us for a 4-byte read request.

=========== ========== =============================================================
Part        Length     Content
=========== ========== =============================================================
Precharge   10 bits    zeros
SYNC        16 bits    zeros
SYNC END    8 UI       4 UI high, then 4 UI low
Bytes       16 UI each request buffer, in order
STOP        8 UI       4 UI high, then 4 UI low
=========== ========== =============================================================

The sink's UI may lie anywhere from 0.4 to 0.6 us, so the receiver measures
it on the preamble. The reply is decoded by the rules of the following
list, with times counted in clk_ctrl cycles.

1. Runs between edges of 10 to 34 cycles (0.2 to 0.7 us) are preamble runs,
   and the last four give the UI.
2. After at least eight preamble runs in a row, a high run of 3 to 8 UI is
   SYNC END, and its falling edge is the time reference.
3. The first mid-bit edge is expected between 4.5 and 5.5 UI after the
   reference, and every later one between 1.5 and 2.5 UI after the previous
   one. An edge earlier than that is a bit boundary and is skipped. A
   falling mid-bit edge is a one and a rising one a zero.
4. No edge by the end of the window is the STOP. The reply is DONE when it
   holds a whole number of bytes, from 1 to 31, and ERROR otherwise.
5. No SYNC END within AUX_TIMEOUT microseconds of the end of the request's
   STOP sets TIMEOUT. The reset value of 400 us is assumed to cover the
   sink's reply time *(assumed)*.

Requests and replies follow the native AUX syntax of public descriptions of
the standard. A request starts with the command in bits 7:4 of byte 0
(0x8 native write, 0x9 native read), the address in bits 3:0 of byte 0 and
bytes 1 and 2, and the length less one in byte 3, followed by the data of a
write. Bits 5:4 of the first reply byte carry the native reply (0 ACK, 1
NACK, 2 DEFER), and the data of a read follows. The firmware handles the
outcomes as given in the following table.

===================================== ==========================================================
Outcome                               Action
===================================== ==========================================================
ACK                                   Done. A read reply must hold exactly the requested bytes.
DEFER                                 Repeated after 400 us, failed at the eighth DEFER
NACK                                  Failed
TIMEOUT, ERROR or a short read reply  Repeated at once, failed at the third
===================================== ==========================================================

DPCD registers
--------------

The firmware and the testbench's sink use the DPCD fields of the following
table. Addresses and bits are taken from public descriptions of the
DisplayPort standard (the receiver capability, link configuration, link
status and 128b/132b capability fields of its DPCD map). The bits marked
*(assumed)* could not be checked against the standard's own text.

======== ================================== ========================================================
Address  Name                               Bits used
======== ================================== ========================================================
00000h   DPCD_REV                           read only
00001h   MAX_LINK_RATE                      06h RBR, 0Ah HBR, 14h HBR2, 1Eh HBR3
00002h   MAX_LANE_COUNT                     4:0 lane count, 6 TPS3_SUPPORTED, 7 ENHANCED_FRAME_CAP
00003h   MAX_DOWNSPREAD                     7 TPS4_SUPPORTED
00006h   MAIN_LINK_CHANNEL_CODING_CAP       0 8b/10b, 1 128b/132b
0000Eh   TRAINING_AUX_RD_INTERVAL           6:0 interval (0 is 400 us, 1 to 4 are 4 ms times the
                                            value), 7 EXTENDED_RECEIVER_CAPABILITY_FIELD_PRESENT
00090h   FEC_CAPABILITY                     0 FEC_CAPABLE
00100h   LINK_BW_SET                        06h, 0Ah in 8b/10b, 01h UHBR10 in 128b/132b
00101h   LANE_COUNT_SET                     4:0 lane count, 7 ENHANCED_FRAME_EN
00102h   TRAINING_PATTERN_SET               3:0 pattern, 5 SCRAMBLING_DISABLE. In 8b/10b 1 TPS1,
                                            2 TPS2, 3 TPS3, 7 TPS4. In 128b/132b 1 TPS1, 2 TPS2,
                                            3 TPS2 for CDS
00103h   TRAINING_LANE0_SET                 8b/10b 1:0 VOLTAGE SWING SET, 2 MAX_SWING_REACHED,
                                            4:3 PRE-EMPHASIS SET, 5 MAX_PRE-EMPHASIS_REACHED.
                                            128b/132b 3:0 TX_FFE_PRESET_VALUE. Lanes 1 to 3
                                            follow at 00104h to 00106h
00108h   MAIN_LINK_CHANNEL_CODING_SET       0 8b/10b, 1 128b/132b
00120h   FEC_CONFIGURATION                  0 FEC_READY
00202h   LANE0_1_STATUS                     lane 0 in 2:0 and lane 1 in 6:4, each 0 CR_DONE,
                                            1 CHANNEL_EQ_DONE, 2 SYMBOL_LOCKED
00203h   LANE2_3_STATUS                     lanes 2 and 3, same layout
00204h   LANE_ALIGN_STATUS_UPDATED          0 INTERLANE_ALIGN_DONE, 2 128b/132b EQ_INTERLANE_ALIGN_DONE,
                                            3 128b/132b CDS_INTERLANE_ALIGN_DONE, 4 128b/132b
                                            LT_FAILED *(assumed)*
00206h   ADJUST_REQUEST_LANE0_1             8b/10b lane 0 swing 1:0 and pre-emphasis 3:2, lane 1
                                            in 5:4 and 7:6. 128b/132b TX_FFE_PRESET lane 0 in
                                            3:0, lane 1 in 7:4
00207h   ADJUST_REQUEST_LANE2_3             lanes 2 and 3, same layout
02215h   128B132B_SUPPORTED_LINK_RATES      0 UHBR10
02216h   128B132B_TRAINING_AUX_RD_INTERVAL  6:0 value *v*, 7 unit. The wait is (*v* + 1) ms with
                                            bit 7 set and 2 (*v* + 1) ms with it clear *(assumed)*
======== ================================== ========================================================

Link training
-------------

The firmware leaves LINK_CFG.AUTO set at boot and, apart from the MDIO
registers of the PHY setup, writes no register while the sink is absent
and AUTO is set, so without a sink the link comes up by itself as in
section *Clocks and Resets*. At boot it reads CARD_ID, takes the card as
present when the value is 0xC5, and then writes CARD_RATE when it differs
from LINK_CFG.RATE. It then sets the Ethernet PHY up as section *PHY
management* describes, before it looks at hot-plug events. A PLUG event
starts a training, and so does an IRQ event after which the sink's lane
status reads as lost (a lane without CR_DONE, CHANNEL_EQ_DONE or
SYMBOL_LOCKED, or a clear INTERLANE_ALIGN_DONE, and in 128b/132b mode a
clear SYMBOL_LOCKED, EQ_INTERLANE_ALIGN_DONE or CDS_INTERLANE_ALIGN_DONE).

Every training begins with the steps of the following table.

==== ===============================================================================
Step Action
==== ===============================================================================
0    When STATUS.LINK_UP and STATUS.STREAM are set, LINK_CMD is set to HOLD (7),
     LINK_CFG is written with AUTO clear and RATE and FEC unchanged when AUTO is
     set, and the firmware waits up to 1 ms for LINK_UP to fall. The link then
     stops as after a loss, and the stream after the training resumes or
     starts afresh as after any stop (section *Card Clock Loss*, *Resume*).
1    LINK_CMD is set to ALIGN. When AUTO is set, LINK_CFG is then written with AUTO
     clear and RATE and FEC unchanged, so the sequencer goes straight to ALIGN.
2    The firmware waits up to 100 ms for STATUS.LINK_UP, writes CARD_CTRL.REALIGN
     and waits up to 10 ms for CARD_STATUS.WORD_LOCK. Without a card it waits
     100 us instead.
3    The 16 bytes of receiver capability at 00000h are read.
==== ===============================================================================

At RBR and HBR the 8b/10b training of the following table follows. The
rate and the lane count are those of LINK_CFG, because the host chooses
the rate under test, so a failed training is reported in LINK_RESULT and
the firmware never falls back to a lower rate on its own.

==== ===============================================================================
Step Action
==== ===============================================================================
4    MAX_LINK_RATE must be at least the rate code (06h RBR, 0Ah HBR) and
     MAX_LANE_COUNT at least 4. The equalization pattern is TPS4 when
     TPS4_SUPPORTED is set, else TPS3 when TPS3_SUPPORTED is set, else TPS2.
5    With LINK_CFG.FEC set, FEC_CAPABILITY is read and must show FEC_CAPABLE,
     and FEC_CONFIGURATION is written with 01h.
6    LINK_BW_SET and LANE_COUNT_SET are written with the rate code and 04h, so
     enhanced framing is off.
7    Every training entry whose TRAIN_CTRLn.PATTERN is 1 to 4 and which is not
     armed is armed by writing TRAIN_CTRLn with ARM set and its fields unchanged.
     The firmware then waits 2 us, longer than the arm takes to reach clk_core.
8    LINK_CMD is set to TPS1, and TRAINING_PATTERN_SET and TRAINING_LANE0_SET to
     TRAINING_LANE3_SET are written with 21h and the lane settings, all zero at
     the start.
9    Clock recovery. After 100 us the six bytes from 00202h are read. When all
     four lanes show CR_DONE, training goes on with step 10. It fails when a lane
     without CR_DONE already runs at swing 3, at the tenth read, or when the
     requests have left every swing unchanged five times in a row. Otherwise the
     requested settings are written to CARD_DRIVE0 to CARD_DRIVE3 and to
     TRAINING_LANE0_SET to TRAINING_LANE3_SET, and the step repeats.
10   LINK_CMD is set to TPS2, TPS3 or TPS4, and 00102h to 00106h are written with
     22h, 23h or 07h and the lane settings. TPS4 is scrambled, so its
     SCRAMBLING_DISABLE bit is clear.
11   Equalization. After 400 us, or 4 ms times TRAINING_AUX_RD_INTERVAL when that
     is 1 to 4, the same six bytes are read. It fails when a lane has lost
     CR_DONE. It succeeds when every lane shows CHANNEL_EQ_DONE and SYMBOL_LOCKED
     and INTERLANE_ALIGN_DONE is set. Otherwise the requested settings are
     applied as in step 9, and it fails at the fifth read.
==== ===============================================================================

A lane setting is formed from the request as given in the following table.
A requested pre-emphasis that would make the sum of both levels exceed 3 is
reduced to 3 less the swing.

===== ============================ ===============================================
Bits  TRAINING_LANEn_SET field     Value
===== ============================ ===============================================
1:0   VOLTAGE SWING SET            requested swing
2     MAX_SWING_REACHED            1 when the swing is 3
4:3   PRE-EMPHASIS SET             requested pre-emphasis
5     MAX_PRE-EMPHASIS_REACHED     1 when swing and pre-emphasis add up to 3
===== ============================ ===============================================

At UHBR10 the 128b/132b training of the following table follows instead.
The bus carries one 128b/132b lane, so one lane is trained and its lane
setting is a TX FFE preset. Every status read waits the interval that
02216h gives. The loop limits are this design's own *(assumed)*.

==== ===============================================================================
Step Action
==== ===============================================================================
4    MAIN_LINK_CHANNEL_CODING_CAP must show 128b/132b, and 02215h and 02216h are
     read. 02215h must show UHBR10.
5    MAIN_LINK_CHANNEL_CODING_SET is written with 02h, then LINK_BW_SET and
     LANE_COUNT_SET with 01h (UHBR10) and 01h. The training entries are armed as
     in the 8b/10b step 7.
6    LINK_CMD is set to TPS1, and TRAINING_PATTERN_SET and TRAINING_LANE0_SET are
     written with 01h and preset 0.
7    Equalization. The status is read until lane 0 shows CHANNEL_EQ_DONE. After
     each other read the requested preset (ADJUST_REQUEST_LANE0_1 bits 3:0) is
     written to TRAINING_LANE0_SET when it differs. It fails at the twentieth
     read.
8    LINK_CMD is set to TPS2, TRAINING_PATTERN_SET is written with 02h, and the
     status is read until EQ_INTERLANE_ALIGN_DONE is set, failing at the tenth
     read.
9    TRAINING_PATTERN_SET is written with 03h, and the status is read until
     SYMBOL_LOCKED, EQ_INTERLANE_ALIGN_DONE and CDS_INTERLANE_ALIGN_DONE are all
     set, failing at the tenth read.
==== ===============================================================================

In 128b/132b mode any status read with LT_FAILED set fails the training.

Every training ends alike. LINK_CMD is set to STREAM first and
TRAINING_PATTERN_SET is then written with 00h, so the training pattern has
left the lanes before the sink is told. This holds for a failed training
too, which leaves the link streaming untrained. The firmware then writes
LINK_RESULT, whose fields are given in the following table.

====== ========== ===================================================================
Bits   Field      Meaning
====== ========== ===================================================================
3:0    RESULT     0 OK, 1 AUX_TIMEOUT (also a third broken or short reply), 2 AUX_NACK,
                  3 AUX_DEFER, 4 LINK_DOWN, 5 WORD_LOCK, 6 CAPABILITY, 7 CLOCK_RECOVERY,
                  8 EQUALIZATION, 9 LOSS
5:4    TRY        failed tries since the last PLUG or IRQ event, up to 3
7:6    PATTERN    equalization pattern, 1 TPS2, 2 TPS3, 3 TPS4. In 128b/132b 1
15:8   TRAININGS  trainings started since rst_ctrl_n, modulo 256
16     SINK       PLUGGED as the firmware last saw it
17     TRAINED    the last training succeeded and the sink is present
19:18  --         zero
====== ========== ===================================================================

After a failed training the firmware tries again 20 ms later, up to three
tries for each PLUG or IRQ event. An IRQ event while a retry waits is
ignored, and the retry follows 20 ms after the failure. A PLUG event starts
a training at once. An UNPLUG event sets LINK_CMD to HOLD once
the firmware has taken control. The link stops as after a loss (section
*Card Clock Loss*), so the bus goes idle, the schedule keeps its place and
the stop is logged with a GAP record. No further training starts until the
next PLUG, whose training releases the hold, and the stream then resumes
or starts afresh as after any stop (section *Card Clock Loss*, *Resume*).

Once the firmware has cleared AUTO it keeps it clear until rst_ctrl_n.
After a card clock loss with AUTO clear and no sink present, AUTO cleared
by the host included, the firmware sets HOLD again at once when an UNPLUG
left the link held. Otherwise it sets ALIGN, waits for word lock as in
step 2, and sets TPS1 for 100 us, TPS2 for 100 us and STREAM.

LINK_CFG is static in the register map, but step 0 clears AUTO while the
link runs. Only AUTO changes, and it reaches the core together with
LINK_CMD, which already holds HOLD, so the core goes from the automatic
sequence straight to the stop. Step 1 clears AUTO only when the link was
down in step 0.

Card clock loss
---------------

Under LINK_CMD the core restarts in the state that the command holds when
rst_core_n is released, so the firmware must set LINK_CMD back to ALIGN
before link control can release it. After LOSS_SEEN is set, link control
needs at least 8 + 8 clk_ctrl cycles to leave its loss and down states, 64
to reset the PLL, 256 of lock and 5 x 8 for the alignment steps, which is
376 cycles or 7.52 us, even when the card clock returns at once.

Every wait loop of the firmware, and every loop over lanes or reply bytes,
reads STATUS. When LOSS_SEEN is set and AUTO is clear, it sets LINK_CMD to
ALIGN, writes 1 to LOSS_SEEN and abandons any training in progress. When
LINK_UP returns it runs the training again, or, without a sink, brings the
link up as above. No stretch of firmware between two reads of STATUS may
take longer than 5 us, which leaves at least 2.5 us for the response. With
AUTO set the firmware leaves LOSS_SEEN to the host.

Ports
-----

The ports of the unit (cpu_unit) are listed in the following table. Every
port is in clk_ctrl except the four pin inputs, which are synchronized
inside.

============ ========= ===== ===================================================
Port         Direction Width Meaning
============ ========= ===== ===================================================
clk_ctrl     in        1     control clock, 50 MHz
rst_ctrl_n   in        1     reset, asynchronous assertion, synchronous release
reg_req      out       1     register bus master port (section *Register Bus*)
reg_we       out       1
reg_addr     out       12
reg_wdata    out       32
reg_rdata    in        32
reg_ack      in        1
card_sck     out       1     SPI clock to the card
card_mosi    out       1     SPI data to the card
card_miso    in        1     SPI data from the card, asynchronous
card_cs_n    out       1     SPI select, low for a frame
aux_tx       out       1     AUX data to the card's transceiver
aux_oe       out       1     transceiver drive enable, high while a request is sent
aux_rx       in        1     AUX data from the transceiver, asynchronous
hpd          in        1     hot-plug detect, asynchronous
cpu_halted   out       1     core halted by ECALL, EBREAK or a trap
cpu_trap     out       1     core halted by a trap
============ ========= ===== ===================================================
