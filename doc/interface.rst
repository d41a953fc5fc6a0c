.. ============================================================================
.. interface.rst  Ports, pins, registers and host messages
.. ============================================================================

=======================================
DisplayPort Compliance Source Interface
=======================================

.. sectnum::
   :depth: 2

Registers
=========

The register file sits in the control clock domain (clk_ctrl, 50 MHz) and
is reached from the host port and from the control processor over one
32-bit register bus with word addresses. Registers marked static may be
written only while the link is down, or while LINK_CMD and LINK_STATE are
both IDLE. LINK_CMD IDLE after a HOLD restarts the link into LINK_STATE IDLE
with LINK_UP set. The link domains
take them without synchronization, so a write at any other time gives an
undefined stream until the next link start. LINK_CFG.AUTO and LINK_CMD are
the exception. They cross to the core clock together in one handshake, so
AUTO may be cleared while the link runs. A change of either that takes a
running stream out of STREAM stops the link as LINK_CMD HOLD does (section
*Stream Assembly* of the specification). After a core reset with AUTO
clear, the link shows ALIGN until LINK_CMD is written with a new value, so
the card always realigns before training.

The registers are listed in the following table. Unused bits read as zero
and are ignored on write.

======= ================ ====== =========== =======================================================
Address Name             Access Reset       Fields
======= ================ ====== =========== =======================================================
0x000   ID               RO     0x44500100  Identifier and version
0x001   STATUS           RO/W1C 0           0 CARD_CLK, 1 PLL_LOCK, 2 LINK_UP, 5:3 LINK_STATE,
                                            6 STREAM, 7 LOSS_SEEN (write 1 to clear)
0x002   LINK_CFG         RW     0x0000_0009 1:0 RATE (0 RBR, 1 HBR, 2 UHBR10), 2 FEC, 3 AUTO
                                            (static)
0x003   LINK_CMD         RW     0           2:0 STATE (0 IDLE, 1 ALIGN, 2 TPS1, 3 TPS2, 4 TPS3,
                                            5 TPS4, 6 STREAM, 7 HOLD), used when AUTO is clear.
                                            HOLD stops the link as a loss does. After HOLD
                                            every lane ends its stream in the same core cycle
                                            and carries D10.2 until the link clocks stop.
                                            STOP_POS is the position of the last stream word
0x004   ALIGN_LEN        RW     1024        31:0 core cycles of card alignment pattern in AUTO, 512
                                            or more (static)
0x005   TPS1_LEN         RW     256         31:0 core cycles of TPS1 in AUTO (static)
0x006   TPS2_LEN         RW     256         31:0 core cycles of TPS2 in AUTO (static)
0x007   LINK_RESULT      RW     0           19:0 training outcome, written by the control firmware
                                            (section *Control Processor*)
0x008   SKEW0            RW     0           10:0 skew of lane 0 in symbols (static)
0x009   SKEW1            RW     0           10:0 skew of lane 1 (static)
0x00A   SKEW2            RW     0           10:0 skew of lane 2 (static)
0x00B   SKEW3            RW     0           10:0 skew of lane 3 (static)
0x010   SCHED_CTRL       RW     0           0 RUN, 1 SINGLE, 2 NEXT_HALF, 3 SWITCH (write 1 to
                                            request a switch to the half named by NEXT_HALF at
                                            an iteration end; a request while NEXT_HALF names
                                            the active half is cleared and does nothing, reads
                                            1 while pending), 4 ACTIVE_HALF (RO)
0x011   SCHED_COUNT0     RW     0           19:0 events in half 0, up to 524,288 in single mode
0x012   SCHED_PERIOD0_LO RW     0           Loop period of half 0 in slots, bits 31:0
0x013   SCHED_PERIOD0_HI RW     0           15:0 loop period bits 47:32
0x014   SCHED_GEN0       RW     0           7:0 generation of half 0
0x015   SCHED_COUNT1     RW     0           18:0 events in half 1, up to 262,144
0x016   SCHED_PERIOD1_LO RW     0           Loop period of half 1, bits 31:0
0x017   SCHED_PERIOD1_HI RW     0           15:0 loop period bits 47:32
0x018   SCHED_GEN1       RW     0           7:0 generation of half 1
0x020   TRAIN_CTRL0      RW     0           0 ARM (write 1 to arm, taken only while
                                            STATUS.LINK_UP is set, reads 1 while armed), 2:1 LANE, 5:3 PATTERN
                                            (1 to 4)
0x021   TRAIN_OFFSET0    RW     0           19:0 symbol offset from the pattern start
0x022   TRAIN_MASK0      RW     0           9:0 mask
0x023   TRAIN_STATUS0    RO     0           2:0 status of the last firing, 3 FIRED, both set
                                            when the entry disarms at its offset or at the end
                                            of its pattern (NOT_REACHED). A disarm because the
                                            link went down leaves both unchanged
0x024   TRAIN_*1         --     --          Entry 1, same layout at 0x024 to 0x027
0x028   TRAIN_*2         --     --          Entry 2, same layout at 0x028 to 0x02B
0x02C   TRAIN_*3         --     --          Entry 3, same layout at 0x02C to 0x02F
0x030   CONFIRM0         RO     0           Events of lane 0 confirmed since rst_gear_n was
                                            released, held through a card clock loss
0x031   CONFIRM1         RO     0           Lane 1
0x032   CONFIRM2         RO     0           Lane 2
0x033   CONFIRM3         RO     0           Lane 3
0x034   APPLIED0         RO     0           Confirmed events of lane 0 that were applied
0x035   APPLIED1         RO     0           Lane 1
0x036   APPLIED2         RO     0           Lane 2
0x037   APPLIED3         RO     0           Lane 3
0x048   MDIO_CMD         RW     0           Write starts a frame unless BUSY is set: 15:0 DATA
                                            (write frames), 20:16 REG, 25:21 PHY, 26 READ. Reads
                                            the fields of the last command taken, and 31 BUSY
                                            while it is pending or running
0x049   MDIO_DATA        RO     0           15:0 data of the last read command, 16 NO_ANSWER
                                            (its second turnaround bit was high)
0x04A   MDIO_CTRL        RW     0           4:0 POLL_PHY, 8 POLL (read register 1 of POLL_PHY
                                            every 50,000 clk_ctrl cycles)
0x04B   PHY_STATUS       RO     0           0 LINK (VALID and bit 2 of BMSR), 1 VALID (the last
                                            poll was answered), 2 PHY_RESET (phy_reset_n is
                                            low), 31:16 BMSR, register 1 as the last poll read it
======= ================ ====== =========== =======================================================

The MDIO registers belong to the MDIO master, whose frames and link poll are
given in section *PHY management* of the specification. The firmware sets
POLL only after it has configured the PHY, so POLL reads 1 once the PHY's
RGMII delays are set.

The host port answers the three addresses in the following table itself, in
clk_eth_tx, and never passes them to the register bus. They are reached only
by the host's REG_READ and REG_WRITE, a write takes effect after its
response has been sent, and a reset of clk_eth_tx returns them to their
reset values (section *Host Protocol* of the specification). For the CPU,
0x040 to 0x042 are unused addresses of the register bus, so a CPU read
returns zero and a CPU write is acknowledged and ignored.

======= ================ ====== =========== =======================================================
Address Name             Access Reset       Fields
======= ================ ====== =========== =======================================================
0x040   HOST_MAC_HI      RW     0x0000_0244 15:0 MAC address bytes 0 and 1
0x041   HOST_MAC_LO      RW     0x5000_0001 MAC address bytes 2 to 5
0x042   HOST_IP          RW     0xC0A8_010A IPv4 address of the host port
======= ================ ====== =========== =======================================================

Ports and Pins
==============

The top level (dp_top) has one port for every board signal, and every port
has its pin and I/O standard. The pinout is fixed by the board, with the output
pairs, card clock, SPI, AUX and hot-plug detect on the right side, RGMII on
the top and the SRAM on the left. The pins, banks and I/O standards are
listed in section *Pins*, whose text is generated and is not edited by
hand.

Ethernet PHY
------------

The RGMII pins carry the host port of section *Host Messages*. RXC is
clk_eth_rx, and TXC leaves from the 90-degree output of the system PLL. The
PHY's reset and management pins behave as given in the following table.

=========== ===============================================================
Pin         Behaviour
=========== ===============================================================
phy_reset_n Low from configuration, and from every assertion of reset_n or
            loss of the system PLL lock, until 500,000 clk_ctrl cycles
            (10 ms) after the PLL has locked, then high. A reset of
            clk_ctrl alone leaves it high.
mdc         clk_ctrl divided by 20 (2.5 MHz) during a frame, low between
            frames and while rst_ctrl_n is asserted.
mdio        Driven by the MDIO master during its frames, except the
            turnaround and data of a read, and otherwise released to high
            impedance, so its pull-up holds it high.
=========== ===============================================================

The reset time of 10 ms *(assumed)* is the usual minimum of RTL8211-class
PHYs. Neither the board nor the PHY data sheet is among the documents of this
design, so the time is a parameter of dp_top (PHY_RESET_CYCLES). The receive
domain stays in reset (rst_eth_rx_n) while phy_reset_n is low, and it leaves
reset on the third RXC edge after that.

Pins
----

.. include:: pins.rst
   :start-line: 6

Register Bus
============

The register file is reached over one register bus in clk_ctrl with two
masters, the host port and the CPU. Its signals are given in the following
table.

=========== ========= ====== ==============================================
Signal      Direction Width  Meaning
=========== ========= ====== ==============================================
req         in        1      access request, held until ack
we          in        1      1 for a write, held with req
addr        in        12     word address, held with req
wdata       in        32     write data, held with req
rdata       out       32     read data, valid in the ack cycle
ack         out       1      one-cycle pulse that ends the access
=========== ========= ====== ==============================================

A master raises req with we, addr and wdata and holds all four until the
cycle in which ack is high. An access is taken in one cycle and acknowledged
in the next. When both masters request in the same cycle the host port is
taken first and the CPU in the following cycle. A master is not taken again
in its own ack cycle, so a request held until ack runs exactly once, and req
high in the cycle after ack starts the next access. A write takes effect at
the clock edge that raises ack, and a read returns the value held in the
cycle in which it is taken. Reads of unused addresses return zero, and
writes to them are acknowledged and ignored. While rst_ctrl_n is asserted no
request is acknowledged, and a request made in the first cycle after the
release is served.

The register file drops a CPU write to SCHED_COUNTh, SCHED_PERIODh or
SCHED_GENh while half h is busy, using the busy state that the schedule
path registers in clk_ctrl, and acknowledges it as usual. A write to
SCHED_CTRL that makes a half busy shows in that state two cycles after the
cycle in which it is taken, which is the first cycle in which the CPU can
be taken again, so the CPU's next access already sees it. Host writes are not
checked by the register file, because the host port checks the busy state
once for a whole REG_WRITE before its first word, and a check of each word
would drop part of a request that the port has already accepted.

Host register requests cross from clk_eth_tx by a req/ack handshake and
take at most 12 clk_ctrl cycles each. The request toggle takes up to three
clk_ctrl cycles through its synchronizer, the access starts in the next,
the register file answers the host first in the cycle after, the answer
toggle follows a cycle later and takes three clk_eth_tx cycles back, which
is at most 8 clk_ctrl cycles. Link status is read from snapshots in
clk_ctrl, so no read waits for a link clock.

Host Messages
=============

The host reaches the image over UDP on 1000BASE-T. The message formats,
sequence numbers and retransmission rules are given in section *Host
Protocol* of the specification, and the log records in section *Event Log*.
The functions that the messages carry are listed in the following table.

====================== ========= ===============================================
Function               Direction Effect
====================== ========= ===============================================
Register read or write host to   one access on the register bus
                       image
Table write            host to   bytes into the inactive table bank
                       image
Schedule write         host to   words into a schedule half of the SRAM
                       image
Bank swap              host to   names the bank to become active, acknowledged
                       image     with the frame number at which it took effect
Event log              image to  log records, several to a message
                       host
====================== ========= ===============================================

Shared Resources
================

Every place where two requests can meet on one address or resource is
listed in the following table, with the outcome or the statement that the
order is free.

================================ ======================================== ================================================
Resource                         Requests that meet                       Outcome
================================ ======================================== ================================================
Any register                     host and CPU access in the same cycle    The host is served first and the CPU in the
                                                                          next cycle. Of two writes to one register the
                                                                          CPU's value remains.
STATUS.LOSS_SEEN                 write of 1 in the cycle in which a new   The new loss wins and the bit reads 1.
                                 loss sets the bit
Static registers                 write to LINK_CFG, ALIGN_LEN, TPS1_LEN,  The write is stored and reads back, and the
                                 TPS2_LEN or SKEW0 to SKEW3 while the     stream is undefined until the next link
                                 link runs                                start. The testbench asserts on it.
SCHED_CTRL.SWITCH                write of 1 while a switch is pending     Ignored. Exactly one switch happens, at the
                                                                          first iteration end that the prefetch reads
                                                                          after the first request. The prefetch runs
                                                                          ahead of the stream by up to the 512 events
                                                                          of each lane queue and the events in the
                                                                          cross-die path, so the switch can reach the
                                                                          stream that many events later.
SCHED_CTRL.SWITCH                write of 1 in the cycle in which the     The write requests a new switch, which stays
                                 pending switch completes                 pending.
Registers of schedule half h     write to SCHED_COUNTh, SCHED_PERIODh or  A CPU write is acknowledged and dropped, and a
                                 SCHED_GENh while half h is active, is    read shows the old value. A host REG_WRITE
                                 the target of a pending switch or has    that touches them is refused with
                                 fetched events that are not yet          REFUSED_HALF before its first word, and none
                                 confirmed or retired (in single mode,    of its registers is written.
                                 while the whole SRAM is busy)
SRAM                             host write and prefetch read in the      The prefetch read goes first and the write
                                 same clk_sram cycle                      waits. They never share an address.
SRAM half                        host write into a half that refuses      The write is refused before it reaches the
                                 writes (as for SCHED_COUNTh)             controller, and the host reply says so.
Table bank                       table write and bank swap                A write into the active bank, the bank of a
                                                                          pending swap, or a bank made inactive less
                                                                          than 8 checkpoints ago is refused. A write
                                                                          accepted before a swap request is complete
                                                                          before the swap is acknowledged, because the
                                                                          host port handles requests in sequence order.
Bank swap                        swap request while a swap is pending, or Refused. The pending swap and the active bank
                                 one that names the active bank           are unchanged.
Training entry n                 TRAIN_CTRLn write with ARM set, or a     Ignored. The entry fires once, with the fields
                                 write to any field of the entry, while   it was armed with. An armed entry disarms
                                 the entry is armed                       only by firing, by NOT_REACHED or when the
                                                                          link goes down.
Training entry n                 TRAIN_CTRLn write with ARM set while     ARM is ignored and reads 0. LANE and PATTERN
                                 STATUS.LINK_UP is clear                  are written.
CONFIRMn and APPLIEDn            read while a new copy arrives from the   Each read returns one whole value. Two
                                 gear domain                              registers read one after the other may come
                                                                          from different copies, so the order is free.
Log FIFO                         record from the builder while the FIFO   The record is dropped and counted (section
                                 is full                                  *Event Log*).
MDIO_CMD                         write while BUSY is set, which includes  Ignored. Of two commands from the host and
                                 a write by the other master in the       the CPU, the one taken first runs, and
                                 cycle after a command is taken           MDIO_CMD reads back its fields.
MDIO bus                         command and link poll                    A command written while a poll frame runs
                                                                          starts after it, and a poll that falls due
                                                                          while a command is pending or running
                                                                          follows it.
================================ ======================================== ================================================
