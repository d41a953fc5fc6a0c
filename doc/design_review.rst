.. ============================================================================
.. design_review.rst  Review findings on the architecture plan
.. ============================================================================

===========================================
DisplayPort Compliance Source Design Review
===========================================

.. sectnum::
   :depth: 2

Method
======

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it: rates, buffer depths,
clock crossings, resources and pins. Only faults that could be shown with a
failing case were kept. Rows R1 to R9 are the findings of that review. Rows
S1 to S4 come from a second review of the revised plan, rows F1 to F7 were
found while the clock, loss and log sections of the specification were
written, and rows I1 to I4 were found while the reference model, the RTL and
the testbench were written. Rows RING1 to RING5 come from the review of the
plan that moved the checkpoint ring into LUT RAM, held the marks as fetch
keys and moved the RESUME record to the gearbox read, rows RING6 to
RING10 from the review of the lane mark load, row RING11 from a case run
after that review, rows TU1 to TU3 from
the review of the plan for the transfer-unit table, and rows P1 to P3 from
the review of the plan for the pixel formats and the pattern unit. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. A test
marked planned does not exist yet.

Findings
========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - HBR with FEC on. A wire fault flips one bit of a neutral code. If the
       running disparity were recomputed after it, about 72% of the later
       codes of the codeword would change, far more than the two symbols that
       RS(254,250) corrects.
     - high
     - With FEC on, a wire fault changes only its own bits. The disparity
       follows a wire fault only with FEC off.
     - model/tests/test_faults.cpp, wire_fault_fec_on and wire_fault_fec_off
       (exist). tests/cases/top/r1_wire_fec_on.case and
       tests/cases/top/r1_wire_fec_off.case (exist).
   * - R2
     - HBR with FEC on. The LFSR steps 32 times in every cycle, parity cycles
       included, while the sink's descrambler never sees the parity. After the
       first FEC block the source is 64 steps ahead, and every scrambled
       symbol up to the next SR descrambles wrong.
     - high
     - Parity slots take no LFSR steps and no disparity steps, from the FEC
       slot count shared by the four lanes.
     - tests/cases/top/r2_scrambler_periods.case (exists), an FEC-on stream
       over two SR periods with no descrambling error at the sink model.
   * - R3
     - The card clock stops with the log FIFO and the schedule FIFO partly
       full. Resetting one side only leaves the other side with a jumped Gray
       pointer, so 724 stale log records are sent and 150 stale events are
       replayed out of order.
     - high
     - Every crossing FIFO resets as one unit by handshake. On a loss the
       FIFOs written by the link domains are drained to their frozen write
       pointers, and the whole schedule path is flushed before the prefetch
       restarts.
     - tests/cases/top/clock_stop_fifos.case (exists), a stop with both
       FIFOs partly full and the event log checked across it.
   * - R4
     - The resume point and the log were taken at the injection mux. An event
       applied less than a pipeline depth (at least 15 core cycles plus the
       skew) before a clock stop, or inside a detection window of 10 to 20 us,
       is logged and skipped but never reaches the sink, which happens in
       about one gap in four at the densest schedule.
     - high
     - Loss is detected on the card clock within 200 ns. The tag travels with
       the word, and the record and the resume point come from confirmations
       at the gearbox FIFO read. Uncertain events are listed after the GAP
       record. A commanded rate change drains the pipeline first.
     - tests/cases/top/clock_stop_offsets.case (exists), stops before the
       mux, inside the pipeline and after the gearbox, at RBR.
   * - R5
     - The card is reseated during a table load into the inactive bank. The
       bank select lived in the core, so the reset set it to bank 0 and the
       stream resumed from the half-written bank. A swap requested during the
       stop had no frame start to act on.
     - high
     - The active bank and a pending swap are kept in clk_ctrl and loaded
       into the core when its reset is released. A swap names an absolute bank
       and is acknowledged with its frame number. Writes into the active or
       pending bank are refused.
     - model/murphi/host_message.m (exists), with the traces
       tests/cases/host/reseat-during-table-load.trace and
       tests/cases/host/swap-during-stop.trace (exist).
       tests/cases/top/host_banks.case (exists, table writes and a swap over
       Ethernet) and make bank-unit-test (exists, swaps at a frame start, a
       swap pending at a core reset and a swap made during it).
       tests/cases/top/reseat_table_load.case and
       tests/cases/top/swap_during_stop.case (exist).
   * - R6
     - Loss was declared when either link PLL lost lock, but the PLL that is
       not selected never locks (8 x 135 = 1,080 MHz and 4 x 81 = 324 MHz are
       outside 400 to 800 MHz), so the link stayed in reset at every rate.
     - high
     - Only the selected PLL's lock counts, and the other PLL is held in
       standby.
     - tests/cases/top/rbr_fec_on.case (exists, RBR through the upper-right
       PLL, whose model does not lock outside its VCO range).
       tests/cases/top/relock_rates.case (exists), a card that returns at
       RBR and then at HBR, with relock.
   * - R7
     - The link core, about 33,500 LUTs, was placed in the right third of the
       die (columns 84 to 126), which holds 27,880 LUTs, so the region could
       not be legalised.
     - high
     - The link region starts near column 60 (44,200 LUTs) and is sized from
       the first placement to stay below about 75% full. The paths that cross
       its boundary are registered.
     - First full-size place and route with the region script (make pnr),
       reporting the region's fill (planned).
   * - R8
     - A 512K-event schedule fills the SRAM. A host rewrite while it loops
       overtakes the prefetch after 9 to 25 ms and splices two schedules, so
       the positions are no longer sorted and one lane queue can block every
       lane.
     - medium
     - Schedules of up to 256K events are double-buffered in the SRAM halves
       and switched at a loop end. Larger ones are stopped, rewritten and
       restarted. Writes into the running region are refused, and every
       record carries the generation.
     - tests/cases/top/schedule_reload.case (exists, run by make
       review-cases), a new schedule loaded at the densest spacing while one
       loops, with every record after the switch carrying the new
       generation.
   * - R9
     - The gearbox FIFO was budgeted 2 EBR, which carry 72 bits a clock,
       against 160 bits per core cycle, and the skew delay lines had no
       memory.
     - medium
     - The gearbox FIFO is LUT RAM (160 bits by 16), and each skew line takes
       2 EBR. The expected EBR count is about 146.
     - Synthesis resource report by unit (make ci) and the full-length
       Verilator runs at 540 Mb/s a pair (make full-length, exists).
   * - S1
     - Frames of 1,000,000 slots, an event for the first symbol of the third
       frame (position 2,000,000) and a reseat with the oldest unconfirmed
       event at 1,300,000. A restart at a frame start with the positions going
       on from 1,300,000 puts the event at line 700. A restart that is not at
       an FEC block start misaligns every later codeword.
     - high
     - The stream state is checkpointed at every FEC block start (every 128
       core cycles, with FEC off too). The stream and the position counters
       restart together from the latest checkpoint at or before the resume
       point, and confirmed events are dropped by per-lane marks.
     - tests/cases/top/reseat_frame_start.case (exists, with frames of
       1,160 slots).
   * - S2
     - After a switch the host rewrites the old half while an event fetched
       from it is still in a lane's delay line (up to 512 core cycles with the
       largest skew). The card is then reseated, and the resume replays the
       unconfirmed event from SRAM words that now hold the new schedule.
     - high
     - A half accepts writes only when every event fetched from it has been
       confirmed or retired, not when the prefetch has left it.
     - tests/cases/top/host_half_busy.case (exists, a half refused while
       events fetched from it are unconfirmed, with no reseat).
   * - S3
     - After a reseat the link retrains at times set by the sink's AUX
       replies, where no lane position exists, so a training fault taken from
       the schedule fires at no fixed symbol or not at all.
     - medium
     - Training faults come from the training event list, which the CPU arms
       before each training, the retraining after a rate change or a reseat
       included.
     - model/tests/test_faults.cpp, training_faults (exists, first training
       only). tests/cases/top/retrain_training_fault.case (exists).
   * - S4
     - A stream fault placed on a BS slot changes nothing. If it were never
       confirmed, the oldest unconfirmed event would stay at its position,
       and a reseat minutes later would need a checkpoint that no longer
       exists.
     - medium
     - The event travels marked not applied, is confirmed at the gearbox,
       logged as NO_SYMBOL and moves its lane's mark like an applied event.
     - model/tests/test_faults.cpp, stream_fault_not_pixel (exists, record
       only). tests/cases/top/no_symbol_resume.case (exists).
   * - F1
     - The checkpoint at the restart holds a positive running disparity, and
       the retraining ends in TPS2 at negative disparity. Restoring the
       checkpoint codes the first stream symbol for the wrong disparity, and
       the sink reports an error that no event placed. Restoring the
       checkpoint's LFSR leaves the sink's descrambler out of step until the
       next SR, up to 511 lines later with one BS a line.
     - high
     - The disparity runs on from the retraining. The LFSR is loaded with the
       seed at the restart, the first BS after it is sent as SR, and the BS
       count continues, so the regular SRs do not move.
     - tests/cases/top/reseat_disparity.case (exists).
   * - F2
     - Lane 1 carries 15 events 64 slots apart (denser than supported, which
       must still run), lane 0 has events with indices 0 and 16 at positions
       0 and 1,024, and SKEW0 is 2,047. Both lane 0 events are in flight with
       id 0, so an in-flight list indexed by the id overwrites the first
       event's fields and logs it wrongly.
     - medium
     - Issue entries go into a FIFO per lane and are paired in order with the
       confirmations. The id is only checked.
     - tests/cases/top/dense_lane_ids.case (exists).
   * - F3
     - SKEW3 is 2,047 symbols (512 core cycles). A lane 3 event is issued at
       core cycle c and the card stops at c + 300, with the event still in the
       delay line. The latest checkpoint is at most 128 cycles old and lies
       after the event's position, so a restart from it cannot replay the
       event where it belongs.
     - high
     - clk_ctrl keeps the last 8 checkpoints (1,024 core cycles), and the
       restart uses the latest one at or before the oldest unconfirmed
       event.
     - tests/cases/top/reseat_max_skew.case (exists).
   * - F4
     - A swap to bank B takes effect at the start of frame 7, and the host at
       once rewrites bank A. The card is reseated 5 us later and the restart
       checkpoint lies 300 core cycles (4.4 us) before frame 7, so the end of
       frame 6 is replayed from a partly rewritten bank, with wrong pixels and
       shifted positions if LINE_SYMS or V_TOTAL changed.
     - medium
     - A bank made inactive by a swap refuses writes for 8 more checkpoints,
       and the resume takes the swap again at the same frame number.
     - tests/cases/top/swap_then_reseat.case (exists, run by make
       review-failing, fails because SETTLING is cleared at the stop, so bank
       0 accepts a table write while the restart checkpoint lies before the
       swap).
   * - F5
     - rst_sram_n is asserted alone while the schedule runs. The schedule FIFO
       resets as a unit and discards its events, and a prefetch that starts
       again from the first event leaves them neither applied nor logged and
       retires the early events again as LATE.
     - medium
     - The lane queues are dropped, the prefetch restarts at the fetch key of
       the last checkpoint, and each lane drops the events at or before its
       own mark.
     - tests/cases/top/reset_sram_alone.case (exists).
   * - F6
     - RBR, with the card holding up to 4 words (99 ns, assumed). Loss is
       declared 150 ns after the stop. A word read 80 ns before the stop is
       still in the card and never reaches the sink, but it lies 230 ns before
       the loss, outside a 200 ns window, so its event is neither listed as
       uncertain nor replayed.
     - medium
     - The uncertainty window counts words: the last 24 words read before the
       edge clock stopped, which is 355 ns at HBR and 593 ns at RBR.
     - tests/cases/top/clock_stop_offsets.case (exists), with a card model
       that holds 4 words.
   * - F7
     - A half holds up to 262,144 events, but SCHED_COUNT1 has bits 17:0,
       whose largest value is 262,143, so a full half 1 cannot be described.
     - low
     - SCHED_COUNT1 takes bits 18:0, so a full half 1 of 262,144 events
       fits. SCHED_COUNT0 keeps bits 19:0 for single mode.
     - tests/cases/top/full_half_count.case (exists).
   * - I1
     - The CPU arms a training entry while the card clock is stopped. The
       arm pulse reaches clk_core while rst_core_n is asserted and is lost,
       so TRAIN_CTRL reads armed while the core never fires the entry.
     - medium
     - ARM is taken only while the link is up, and every entry disarms, with
       a NOT_REACHED record, when the link goes down.
     - tests/cases/top/train_armed.case (exists, writes to an armed entry
       only). tests/cases/top/arm_link_down.case (exists).
   * - I2
     - rst_gear_n is asserted alone while the card is aligned. The nibble
       select restarts on the first nibble at a gear edge that can fall in
       the middle of the card's 8-bit word, so every later pair word is read
       four bits off the card's boundary.
     - high
     - A reset of either link domain runs the link stop and the alignment
       sequence.
     - tests/cases/top/reset_gear.case (exists).
   * - I3
     - FEC on, SKEW2 of 600 symbols. At the stop the lane 2 event at 1,069
       is still in the delay line, and a LATE event at 1,050 is listed after
       it. If the retired entry were logged at the stop and moved the lane's
       mark, the resume would drop the event at 1,069 without a record.
     - high
     - Only the retired entries ahead of a lane's first unconfirmed entry
       are logged at the stop and move its mark. The others are replayed and
       retired again.
     - tests/cases/model/resume/small_fec.sched with dpmodel resume (exists,
       make model-resume-case in make ci).
   * - I4
     - FEC on, a wire event with a 1-bit mask replayed after a reseat. The
       running disparity after the retraining can differ from the one that
       the uninterrupted run had at that symbol, so the replayed fault then
       gives another corrupted code at the same position.
     - low
     - None. The disparity must run on from the retraining (F1). The
       specification states that a resume keeps the position but not always
       the sink's view of a 10-bit mask or of a K-set scrambler fault.
     - tests/cases/top/clock_loss.case (exists), a wire event with a 1-bit
       mask replayed after the resume, the stream compared with the model
       and the replay seen by the sink view as one corrected symbol.
   * - RING1
     - Double-buffered, one lane-0 event per half at 4,000 with a period of
       8,192. Half 0 plays it in three iterations, then a switch. If the
       iteration of a key restarted with each activation, the first event
       of half 1 (28,576) would have key 0/0, below the mark 2/0 of the
       last half-0 event, and the resume would drop it and the next two
       without a record.
     - high
     - The iteration counts the loop ends since the stream start over every
       activation, as the schedulers count it (an index not above the one
       before starts the next iteration). The checkpoint key, the mark and
       the issue entry all carry that count, and section *Resume* says so.
     - No case. A case with a switch and a stop needs the EVENT check to
       know each record's half, and the restart at a key before a switch is
       not built.
   * - RING2
     - Single list, period 4,096, lane-1 events at 1,000 and 1,800. The stop
       leaves mark 0/0. A compare of the head's iteration against the mark's
       iteration less one, taken as 32 bits, gives 0xFFFF_FFFF for a mark
       in iteration 0, so the event at 5,096 (key 1/0) would be taken as
       below the mark and dropped.
     - medium
     - The scheduler registers a flag for a mark iteration of zero, and an
       index wrap is never below such a mark.
     - tests/cases/top/resume_log_loop.case (exists). Broken copy
       mark_wrap of make tb-ring-broken.
   * - RING3
     - The confirmation entry grows from 36 to 37 bits for the resume bit,
       so the 512-entry confirmation FIFO no longer fits one EBR.
     - low
     - None in the RTL. The extra EBR is counted, and the event log uses 6 of
       its 8 EBR.
     - Synthesis of the event log and the ring, runs/ooc-log.md (2 DP16KD
       and 4 PDPW16KD).
   * - RING4
     - Double-buffered with a switch at 1,024,000 and SKEW0 of 2,047. A stop
       at 1,024,300 restarts at checkpoint 1,023,488, whose key lies in half
       0, while half 1 is active when the RESUME record is built.
     - low
     - None yet. HALF and GEN give the half that the prefetch reads when the
       record is built. A restart at a key before a switch is not built,
       and with it the half of the key.
     - No test.
   * - RING5
     - Empty schedule, a checkpoint pushed a few core cycles before the
       stop. Its write pointer has reached clk_ctrl, but the entry reaches
       the ring a clock or two later. A scan started then would miss it and
       restart one checkpoint early.
     - low
     - The scan starts only when the drain is over and the checkpoint
       crossing is empty. With clk_core stopped it stays empty.
     - Testbench assertion in every top-level case that no checkpoint is
       written into the ring during the scan. No case places the stop 1 to
       4 core cycles after a checkpoint.
   * - RING6
     - HBR, FEC on, skews 856, 47, 8 and 62. RUN is cleared and set again on
       the other half 0.7 us apart while lane 0 still carries a play of the
       cleared list at 78,428. Its record arrives after RUN is set and writes
       key 9/16 into lane 0's mark, so the new list's plays on lane 0, keys
       from 0/0, are dropped without a record. The lanes also read the marks
       from clk_ctrl while they change.
     - high
     - Each lane compares with its own mark copy in clk_core, loaded by a
       handshake while the schedule path is held in reset, once every entry
       issued before the reset is logged. The first load after a clear is
       void and voids the marks.
     - tests/cases/top/rerun_lane_marks.case (exists). Testbench assertions
       in every case that the copies change only in the path reset and that
       a load waits for the drain, broken copies mark_live and mark_early of
       make tb-ring-broken.
   * - RING7
     - As RING6 with lane 3 at a skew of 2,047 and a card clock stop 441
       words after the writes. R lies before the clear, the resume takes a
       checkpoint of the cleared list with a valid key, and the new list is
       sought at that key, so its first iterations are skipped without a
       record.
     - medium
     - The ring is emptied while RUN is clear and stays shut until the first
       mark load after the clear. The stop finds no checkpoint and the next
       stream starts afresh.
     - tests/cases/top/rerun_stop_other_half.case (exists).
   * - RING8
     - As RING7 with RUN set again on the same half. The resume restarts at
       the checkpoint before the clear with void marks and applies plays a
       second time.
     - medium
     - As RING7.
     - tests/cases/top/rerun_stop_same_half.case (exists).
   * - RING9
     - RUN cleared within the 34-cycle seek of a resumed run. The restart key
       was voided a clk_ctrl cycle after the write, while the prefetch read it
       without a synchronizer.
     - low
     - The key is voided only while the core is stopped with RUN clear, and
       with the first mark load after a clear, when both sides of the path
       are held in reset.
     - Testbench assertion in every case that the key holds during the seek.
       No case places a clear in the seek.
   * - RING10
     - RUN cleared during a stop after the scan has found a checkpoint. The
       resume restarts before the clear with a void key and void marks, so a
       play after that checkpoint that was applied before the stop can be
       applied again.
     - medium
     - None. The README lists it.
     - No case.
   * - RING11
     - HBR, FEC on, AUTO, ALIGN_LEN 4,000. The card clock stops near lane
       position 6,400, and RUN is cleared 600 words into the resumed run's
       ALIGN and left clear. The restart key stays valid for the prefetch
       until the next mark load, so the RESUME record names the key of the
       cleared list's checkpoint at 6,144 (0/16).
     - low
     - The RESUME record takes the restart key only while RUN has stayed
       set since the scan that chose the checkpoint. The prefetch's key is
       unchanged.
     - tests/cases/top/resume_clear_in_training.case (exists).
   * - TU1
     - A fresh stream at the register defaults (ALIGN_LEN 1,024, TPS1_LEN
       and TPS2_LEN 256) with H_ACTIVE 4,096, TU_SIZE 32, LINE_SYMS 65,528
       and TU_COUNT 2,047 (1,025 entries of 2, then 1,022 of 1), so NTU is
       2,047. A loader that finds NTU and the last unit by reading the
       table one entry a cycle needs 2,063 cycles, twice that with a swap
       pending at the release, while the lanes take the first stream word
       1,536 cycles after the release.
     - medium
     - The load derives units 0 and 1 only, from table word 0x200, which is
       also kept with the scalar fields. The sequencer finds the last unit
       of each line from the pixel bytes left before each unit and sets the
       BS distance when it enters that unit. No load time depends on NTU,
       and a first take 30 clocks after the release stays legal.
     - tests/cases/link/tu_long_line.tbl in make uhbr-seq-test, builder
       and random takes against the model, and with the first take 29 and
       30 clocks after the release (exist).
   * - TU2
     - A resume in SETTLING at a checkpoint on the last line before
       SWAP_FRAME, with the TU1 table. Two loads that grow with NTU would
       have to fit ahead of the first word, and the resume bound of section
       *Card Clock Loss* would not hold.
     - low
     - None needed after TU1, since the loads take a fixed 8 cycles. The
       resumed line's SR rule no longer reads A either. The line sends its
       own BS as SR, and the next line's BS is SR when the resumed line's
       BS falls in a skipped word.
     - tests/cases/top/clock_loss.case and reseat_frame_start.case (exist,
       resume against the model). The SETTLING row of a resume is not built.
   * - TU3
     - H_ACTIVE 112, TU_SIZE 32, TU_TABLE 3 21 20 19, LINE_SYMS 180. A line
       is 45 words, so line starts alternate between word 1 and word 0 of a
       pair. A fetch index that restarts only when a line starts in word 1
       gives unit 2 of line 2 the entry 21 instead of 19.
     - low
     - The fetch index restarts, and both words load entries 0 and 1, in
       every advance in which either word enters a new line.
     - tests/cases/link/tu_review.tbl in make link-unit-test (8b/10b lanes)
       and make uhbr-seq-test (128b/132b takes), and the top-level case
       tu_swap (exist).
   * - P1
     - The plan for the pattern unit gave about 18,600 LUT4 and 63
       MULT18X18D for a pair of stream words, against 5,000 LUTs and 12
       multipliers for tables and pattern generator. The link region holds
       44,200 LUTs and was sized for about 33,500 at no more than 75% fill,
       so it cannot take the unit beside the 23,500 TRELLIS_COMB that it
       already holds.
     - high
     - Partly fixed. One pixel byte offset a word serves all four lanes, so
       one divider replaces four, and each pixel's entry and ramp are
       evaluated once for all the slots that use them. Out of context the
       pair went from 21,039 to 16,287 LUT4 (19,923 TRELLIS_COMB after
       packing), 58 MULT18X18D and 5 EBR. That is still about 11,000 LUT4
       above the budget line, which must move to about 21,200 LUT4, 13 EBR
       (the 16 palette memories go) and 58 multipliers for tables,
       sequencer and pattern unit. The unit's ports
       are registered on both sides, so it can be placed next to the link
       region instead of inside it. A single unit with 40-bit windows and a
       byte FIFO a lane (36 slots instead of 48) is not built.
     - make pixel-ooc (exists), with the figures in the pattern unit's OOC
       record. The first full-size run with the unit (planned).
   * - P2
     - FEC on at HBR. The sequencer does not advance in the three parity
       cycles of every FEC block, and at UHBR10 it steps in 20 of every 33
       cycles. A pattern unit with a fixed latency in core cycles would hand
       the words after a stall the bytes of later words, up to 12 bytes a
       lane ahead until the line ends.
     - medium
     - Every register of the unit takes the sequencer's advance as its
       enable, and a request offered in a stalled cycle is ignored, so the
       bytes of a word arrive exactly 14 advances after its request.
     - make pixel-unit-test (exists), with a stall in about one clock in
       four and a broken copy whose first stage takes requests while
       stalled. Top cases with FEC on at 6 bpc and at UHBR10 (planned, with
       the integration).
   * - P3
     - LINE_SYMS 244 and a swap that reaches the core 126.4 cycles before a
       frame start. The sequencer changes sets 64 cycles after the swap
       arrived, but a conversion of up to 64 cycles that starts after the 24
       cycles of the scalar load ends 24 cycles after the change.
     - low
     - The pixel fields are held with the scalar fields, and the conversion
       starts when the swap reaches the core, beside the scalar load. It
       ends within 40 core cycles, inside the 64 cycles of the swap rule,
       which is unchanged.
     - make pixel-unit-test (exists), which requires the unit's loaded flag
       within 40 cycles of the load for every table set. tb_banks at the
       rule's boundary with a table set whose colours all differ (planned,
       with the integration).
