.. ============================================================================
.. clocks.rst  Clock domains, crossings and resets
.. ============================================================================

Clocks and Resets
=================

Two clock trees feed the image. The card's bus word clock F drives two link
PLLs, which give the edge clock of the output pairs, the gear clock and the
core clock. The 25 MHz oscillator drives the system PLL, which gives every
clock that must keep running while the card clock is stopped.

Clock domains
-------------

The clock domains are listed in the following table. Timing is constrained
at the HBR column, which is the fastest for every link domain.

============ ==================================== ======= ======= ======= ===============================================
Clock        Source                               RBR     HBR     UHBR10  Logic
                                                  (MHz)   (MHz)   (MHz)
============ ==================================== ======= ======= ======= ===============================================
clk_card     LVDS pair on the C/D pair of bank 3  81      135     125     link PLL reference, loss monitor divider
eclk         link PLL CLKOP, ECLKBRIDGECS,        162     270     250     ODDRX2F edge clock in banks 2 and 3
             ECLKSYNCB
clk_gear     CLKDIVF, eclk divided by 2           81      135     125     gearbox FIFO read side, nibble select,
                                                                          ODDRX2F SCLK, confirmation FIFO write side
clk_core     link PLL CLKOS, DCSC                 40.5    67.5    62.5    stream assembly, lane engines, FEC,
                                                                          128b/132b builder, schedulers, table read
                                                                          side, gearbox FIFO write side
clk_osc      25 MHz oscillator on a top-bank      25      25      25      system PLL reference
             PLL input pin
clk_eth_tx   system PLL CLKOP (CLKOS at 90        125     125     125     RGMII transmit, MAC, host port, table write
             degrees drives TXC)                                          side, log FIFO read side
clk_eth_rx   RGMII RXC on a top-bank PCLK pin     125     125     125     RGMII receive, MAC receive
clk_sram     system PLL CLKOS2                    100     100     100     SRAM controller, schedule prefetch, loss
                                                                          detector
clk_ctrl     system PLL CLKOS3                    50      50      50      CPU, AUX, SPI, HPD, register file, link
                                                                          control, record builder, timestamp
============ ==================================== ======= ======= ======= ===============================================

Link PLLs
---------

The edge clock must be 2F at every rate, and the VCO of an EHXPLLL must stay
between 400 and 800 MHz (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL
Timing). No single divider setting covers F from 81 to 135 MHz, so two link
PLLs are used. Both take feedback from CLKOP with CLKI_DIV 1 and CLKFB_DIV 2.
Their settings are given in the following table.

=========== ============================== ======== ========= ========= ============ ==================
PLL         Reference path                 VCO      CLKOP_DIV CLKOS_DIV VCO at RBR,  Rates
                                                                        HBR, UHBR10
=========== ============================== ======== ========= ========= ============ ==================
Lower right dedicated input pin            4F       2         8         324, 540,    HBR, UHBR10
                                                                        500 MHz
Upper right primary clock network          8F       4         16        648, 1080,   RBR
                                                                        1000 MHz
=========== ============================== ======== ========= ========= ============ ==================

CLKOP gives eclk (2F) and CLKOS gives clk_core (F/2) in both PLLs. The PLL
that the rate does not use is held in standby through its STDBY input, and
its LOCK output is ignored, because its VCO would be out of range.

The selects are static while the link runs. The ECLKBRIDGECS picks the CLKOP
of the selected PLL and feeds the single ECLKSYNCB, whose output is the edge
clock of both right banks. The DCSC picks the CLKOS of the selected PLL with
a one-hot select, and with both selects clear it parks clk_core low
(DCSMODE NEG), which is how clk_core is stopped. The selects change only
while the link domains are in reset and ECLKSYNCB is stopped, and the DCSC
moves only from or to its parked state. It therefore never has to wait for
an edge of the PLL that is being left, which may have no output.

One CLKDIVF (DIV 2.0) drives the SCLK of every ODDRX2F. After each lock the
alignment sequence of section *Card Clock Loss* stops ECLKSYNCB, resets and
releases the CLKDIVF, and restarts the edge clock, so clk_gear has a known
phase against eclk.

System PLL
----------

The system PLL runs its VCO at 500 MHz (CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV
4). The outputs are given in the following table.

========= ======= ========= ===========
Output    Divider Frequency Clock
========= ======= ========= ===========
CLKOP     4       125 MHz   clk_eth_tx
CLKOS     4       125 MHz   TXC, 90 degrees (one VCO period) after CLKOP
CLKOS2    5       100 MHz   clk_sram
CLKOS3    10      50 MHz    clk_ctrl
========= ======= ========= ===========

Gear and core
-------------

clk_gear and clk_core come from one VCO, so the gear side reads exactly one
bus word for every word the core writes. Their phase is not known to the
timing model, because clk_core passes through the DCSC and a primary net
while clk_gear passes through ECLKSYNCB and the CLKDIVF, whose
division phase is set by its reset. The two domains are therefore treated as
asynchronous and are joined only by the gearbox FIFO.

Every port on the gear side takes clk_gear itself from the CLKDIVF output,
and every ODDRX2F takes eclk from ECLKSYNCB. No gear-side port takes a clock
made from clk_core, and no core-side port takes clk_gear or its phase. The
choice between the two nibbles of a pair's byte (section *Rates and Bus
Word*) is a flop in clk_gear that starts with the first nibble when
rst_gear_n is released and toggles on every gear cycle. The gear side pops a
word on the first nibble only.

Clock crossings
---------------

Every signal that leaves its clock domain is listed in the following table.
A cdc_fifo uses Gray pointers with a two-flop synchronizer and resets as one
unit (section *Unit resets*), and wr_ready and rd_valid are low until both
sides are out of reset and the handshake has completed.

=========== =========== ================================== ============================== =====================================================
From        To          Signals                            Mechanism                      Bound
=========== =========== ================================== ============================== =====================================================
clk_core    clk_gear    bus word, four lane tags, align    cdc_fifo, LUT RAM,             reading starts 8 gear cycles after the first word is
                        and valid flags, 186 bits          16 words                       visible, the fill then stays where it started, latency
                                                                                          at most 8 core cycles
clk_gear    clk_ctrl    confirmations: four lane tags and  cdc_fifo, EBR, 512 entries     never full, because an entry holds at least one
                        a 12-bit word count, 36 bits                                      unconfirmed event and at most 64 are outstanding
clk_gear    clk_ctrl    CONFIRM and APPLIED counts         handshake_sync snapshots       a stop replaces the last snapshot with the frozen
                                                                                          totals, and the copies in clk_ctrl hold them through
                                                                                          the loss
clk_core    clk_ctrl    issue entries, one FIFO per lane   cdc_fifo, LUT RAM,             a scheduler holds an event while its lane's FIFO is
                                                           16 entries each                full
clk_core    clk_ctrl    checkpoints                        cdc_fifo, LUT RAM, 4 entries   one entry per 128 core cycles (8b/10b) or per FEC
                                                                                          block (128b/132b), read within 20 clk_ctrl cycles
clk_ctrl    clk_eth_tx  log records, 128 bits              cdc_fifo, EBR, 512 records     a record that finds it full is counted
                                                                                          (section *Event Log*)
clk_sram    clk_core    schedule events                    cdc_fifo, EBR, after the       the prefetch sends only against credits
                                                           credit-controlled cross-die
                                                           pipeline
clk_eth_tx  clk_sram    schedule writes from the host      cdc_fifo, LUT RAM              the host port holds while wr_ready is low
clk_eth_rx  clk_eth_tx  received frames, four slots        dual-clock EBR, a slot written a frame that finds no free slot is dropped whole
                                                           only while free
clk_eth_rx  clk_eth_tx  slot committed, one toggle bit     sync_bits, 2 stages            commits are at least a minimum frame apart
                        per slot
clk_eth_tx  clk_eth_rx  slot read, one toggle bit per slot sync_bits, 2 stages            a slot shows free within 3 RXC cycles
clk_ctrl    clk_eth_tx  reset of the log frame buffer and  sync_bits, 3 stages, no reset  asserted on a clk_eth_tx edge within 4 cycles of
                        of the log FIFO read pointers      of their own                   rst_ctrl_n, released 3 cycles after it
clk_eth_tx  clk_eth_rx  reset of the receive pipeline      sync_bits, 3 stages, reset by  asserted with rst_eth_tx_n, and on an RXC edge
                                                           rst_eth_tx_n                   within 4 cycles of rst_eth_rx_n
clk_eth_tx  clk_eth_rx  reset of the slot toggles          reset_sync                     asserted with rst_eth_tx_n
clk_eth_tx  clk_ctrl    host register requests and         req/ack handshake, three-flop  one access in flight, at most 12 clk_ctrl cycles
                        replies                            synchronizers                  per access
clk_eth_tx  clk_core    table writes                       dual-clock EBR, no             the written bank is never the bank the core reads
                                                           synchronization                (section *Table Banks*)
clk_eth_tx  clk_core    scalar table fields                LUT RAM, no synchronization    as for the table EBR
clk_ctrl    clk_eth_tx  bank write marks, clk_ctrl out of  sync_bits, 3 bits              a mark changes only with the bank state, before the
                        reset                                                             port's next bank check
clk_ctrl    clk_core    bank select and pending swap at    none, held still from the      sampled once after the core reset is released
                        the core reset release             rise of core_arst_n
clk_core    clk_ctrl    swap taken with its frame number,  handshake_sync                 a report in flight at a core reset is lost, and the
                        stream starts, end of SETTLING                                    swap is taken again after the restart
clk_ctrl    clk_core    link command, training arm, bank   handshake_sync, pulse_sync     at most 8 clk_core cycles
                        swap request, schedule hold
clk_core    clk_ctrl    link state, frame count, swap      handshake_sync snapshots       a snapshot is at most 1 us old
                        acknowledgement with frame number
clk_core    clk_ctrl    pause of a running stream, one     sync_bits, 2 stages            set until the core reset, which clears it
                        flag                                                              asynchronously
clk_core    clk_ctrl    training entry done, with its      handshake_sync                 one entry done per arming
                        status
clk_ctrl    clk_sram    schedule registers, run and switch handshake_sync                 taken by the prefetch at an iteration end or at its
                        requests                                                          restart
clk_sram    clk_ctrl    switch taken, with its activation  handshake_sync                 at most 1 us
                        and start position
clk_sram    clk_core,   schedule path unit reset: the      joint_reset, sync_bits, 2      each side enters reset within 4 of its own cycles
            and back    hold of each side, and its copy    stages each way                of the other side's hold, and leaves after the other
                        back                                                              side has entered
one side    the other   unit reset of every other          joint_reset, sync_bits, 2      as for the schedule path
                        two-clock unit: FIFOs, pulse_sync, stages each way
                        handshake_sync, schedule
                        registers, host register
                        handshake
clk_sram    clk_ctrl    events fetched from each half,     sync_bits, 2 stages, and       a fetch shows within 4 clk_ctrl cycles, and the
                        two 20-bit Gray counts, and the    4 stages for the flag          flag falls after the last count has arrived
                        prefetch running flag
clk_ctrl    link        static configuration: LINK_CFG,    none, false path in the        written only while the link is down (see below)
            domains     ALIGN_LEN, TPS1_LEN, TPS2_LEN,     timing model
                        SKEW0 to SKEW3, armed training
                        fields, restart state
clk_core    clk_ctrl    mark load request                  handshake_sync, 3 stages, one  sent only once the path reset has taken effect in
                                                           more than the issue FIFO       clk_core, so every issue entry written before it is
                                                           pointers                       at the read side when the request arrives
clk_ctrl    clk_core    lane marks                         handshake_sync                 loaded only while the clk_core side of the schedule
                                                                                          path is held in reset, asserted by the testbench
clk_ctrl    clk_sram    restart key (fetch key of the      none, quasi-static, false      held from the release of the schedule path reset
                        resume checkpoint)                 path in the timing model       until the prefetch reads its first event, asserted
                                                                                          by the testbench (see below)
clk_card    clk_sram    monitor toggle                     sync_bits, 2 stages            loss declared within 200 ns (section *Card Clock
                                                                                          Loss*)
PLLs        clk_sram,   LOCK of the link PLLs and the      sync_bits, 2 stages            only the selected link PLL's LOCK is used
            clk_ctrl    system PLL
clk_sram    clk_ctrl    card present and loss flags        sync_bits, 2 stages            the loss flag holds until lock_expected falls, so
                                                                                          every loss stops the link through link control
clk_ctrl    clk_sram    lock_expected                      sync_bits, 2 stages            falls in the cycle in which link control stops the
                                                                                          link clocks itself
clk_sram    link        ECLKSYNCB STOP, CLKDIVF and        asynchronous assertion from    within 10 ns of the loss flag, which holds until
            primitives  ODDRX2F reset, DCSC selects        the loss flop                  link control asserts the same controls, so only
                                                                                          link control in clk_ctrl releases them
clk_gear    clk_ctrl    final word count, CONFIRM and      read of a frozen value         read only after the edge clock has been stopped for
                        APPLIED totals                                                    at least 4 clk_ctrl cycles
clk_core    clk_ctrl    final stream position              read of a frozen value         read only after clk_core has been stopped for at
                                                                                          least 4 clk_ctrl cycles
=========== =========== ================================== ============================== =====================================================

Static configuration
--------------------

The static registers are read by the link domains without synchronization.
This is correct only because they are written while the link is down, when
the receiving domain is in reset, or while LINK_CMD and LINK_STATE are both
IDLE. The crossing is
therefore a false path in the timing model. The testbench asserts that no
write reaches LINK_CFG, ALIGN_LEN, TPS1_LEN, TPS2_LEN or SKEW0 to SKEW3
while rst_core_n is released and LINK_STATE is not IDLE. A test that wants
such a write must expect the assertion. The fields of an armed training
entry cannot change, because the register file ignores writes to them, and
the testbench asserts that as well. The restart state that link control
hands to the core (section *Card Clock Loss*) changes only while clk_core
is stopped, except that the first mark load after a RUN clear voids the
restart key while both sides of the schedule path are held in reset. The
prefetch takes the
restart key in the first cycles after the schedule path leaves reset, which
follows a drained stop by at least the relock. The testbench asserts in
every top-level case that the restart key at the prefetch does not change
in any clk_sram cycle from the release of the prefetch reset until the
prefetch starts reading, and a case fails if it saw no such cycle.

After routing, a path is exempt from the crossing bound only if every
launch clock reaches its endpoint through the quasi-static nets (the
ODDRX2F reset hold and the restart key). Every other path of the same
clock pair is bounded as any crossing is.

Resets
------

Every domain has an active-low reset with asynchronous assertion and
synchronous release (reset_sync, three stages). The resets, what asserts
them and what a reset of that domain alone does are given in the following
table. In every case a port whose logic is in reset accepts no transfer: its
wr_ready is low, its rd_valid is low, and a register request gets no ack.

======================= ========================= ==========================================================
Reset                   Asserted by               Effect of this reset alone
======================= ========================= ==========================================================
rst_card_n              rst_sram_n, released on   It never occurs alone. The divider restarts from zero,
                        clk_card                  and the detector declares the card present again after
                                                  16 toggles.
rst_core_n, rst_gear_n  link control, always      The ODDRX2F cells are held in reset, so the bus is idle.
                        together, after the stop  The gearbox, confirmation, issue, checkpoint and schedule
                        and drain steps of the    FIFOs reset as units. The prefetch sees wr_ready low and
                        loss sequence, and at     holds. Table writes are unaffected. A request to reset
                        power-on                  either link domain runs the link stop and the alignment
                                                  sequence of section *Card Clock Loss* and resets both,
                                                  because a gear reset alone restarts the nibble select
                                                  and can move the card's word boundary by half a word.
rst_sram_n              power-on, system PLL      The card monitor is reset with it, so a card clock stop is
                        lock                      declared only after the release. The SRAM pins are
                                                  deselected and DQ is released. The schedule FIFO resets as
                                                  a unit, the lane schedulers drop the events in their
                                                  queues, and the stream runs on without new events. The
                                                  schedule write FIFO refuses host writes. After the release
                                                  the lanes load their marks once every event issued before
                                                  the reset is logged, the prefetch restarts at the restart
                                                  key (0/0 in a run that did not resume), and the schedulers
                                                  drop every event at or before their marks (section *Card
                                                  Clock Loss*). Events whose positions pass meanwhile are
                                                  retired with status LATE.
rst_ctrl_n              power-on, system PLL      The register file returns to its reset values, and link
                        lock                      control, being in reset, holds both link domains in
                                                  reset, so the bus is idle. Every FIFO touching clk_ctrl
                                                  resets as a unit. The resume point, checkpoints and bank
                                                  state are lost. After the release the link comes up as
                                                  at power-on, the schedule stays stopped until RUN is set
                                                  and then starts from its first event, and the first log
                                                  record is a GAP record with cause 3. MDC stops low and
                                                  MDIO is released, and an MDIO frame in progress is cut
                                                  (section *PHY management*).
rst_eth_tx_n            power-on, system PLL      TXEN is low. The log FIFO resets as a unit, and the
                        lock                      records it held are lost and counted. The log frame buffer
                                                  of the host port is kept and sent after the next
                                                  LOG_START. The request FIFO is emptied and the frame being
                                                  received is dropped. The schedule write FIFO and the
                                                  register handshake reset, and a table write in progress
                                                  is not completed. The host retransmits every request that
                                                  was not answered.
rst_eth_rx_n            power-on, PHY reset       Frames in progress are dropped. Requests already in the
                                                  request FIFO are kept and executed.
======================= ========================= ==========================================================

After a reset is released, a port accepts a transfer in the first cycle in
which its wr_ready is high. The register file acknowledges a request made in
the first clk_ctrl cycle after rst_ctrl_n is released.

Unit resets
-----------

A unit whose logic spans two clocks (a crossing FIFO, a pulse_sync or
handshake_sync, the schedule register and host register handshakes, and
the schedule path from the prefetch to the lane queues) has one reset for
each side, made by joint_reset. Each side's unit reset asserts and releases
on an edge of its own clock, or asserts at once with that side's domain
reset, so no flop outside the unit sees a unit flop cleared in the middle of
a cycle by another clock. The schedule path reset is started on the
clk_sram side by RUN cleared, and on either side by its domain reset. The
clk_core side holds it from every core start and every reset that the
clk_sram side starts until the lanes' mark copies are loaded (section
*Card Clock Loss*).

A side that starts a unit reset holds it until the other side has copied
the hold back through a synchronizer. The other side enters reset on its
own clock edge within 4 of its cycles of the hold and leaves only after it
has seen the hold drop. Both sides are therefore in reset together in every
unit reset, and neither leaves before the other has entered. Until the
later side enters reset, it can still pass words that crossed before the
reset, and its ports are closed within 5 of its own cycles of the reset. It
takes no toggle from a side that it sees in reset, and its toggle
synchronizers are one stage longer than those of the hold, so a toggle
cleared by the reset never shows first.

A unit in one clock that is reset from another domain (the log frame
buffer and the log FIFO read pointers in clk_eth_tx) takes that reset
through a synchronizer, so it too enters reset on its own clock edge.

The receive pipeline of the host port clears at once with rst_eth_tx_n,
together with the request FIFO's slot toggles in clk_eth_rx. It takes
rst_eth_rx_n, which the PHY reset asserts without regard to RXC, through a
synchronizer instead. The slot toggles are kept through rst_eth_rx_n, so
the commit that they sample changes only on an RXC edge, and a request
committed in the cycle of that reset is kept exactly once.

The routed crossing check follows every asynchronous reset through the
flops it clears and through the reset nets that they drive in turn. A flop
outside that set that samples one of them in its own clock fails the check
when the reset can assert on another clock's edge. Flops without an
asynchronous reset, flops whose reset is taken from a cleared flop through
a synchronizer, and synchronizer stages are not counted.
