# Out-of-context timing and unit test of the event log

## 1. Setup

The event log (`event_log`, rtl/log) was synthesized alone with Yosys 0.69 (`read_slang` with the ECP5 cell library as black boxes, `synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context`) on seeds 1, 2 and 3 side by side. Each domain is timed at its clock plus a third, as given in the following table.

| Clock      | Domain clock (MHz) | OOC target (MHz) | Logic                                                  |
|------------|--------------------|------------------|--------------------------------------------------------|
| clk_core   | 67.5               | 90               | issue FIFO write sides                                 |
| clk_gear   | 135                | 180              | word count, confirmation FIFO write side               |
| clk_ctrl   | 50                 | 67               | FIFO read sides, record builder, log FIFO write side   |
| clk_eth_tx | 125                | 166              | log FIFO read side                                     |

The runs are repeated by `make log-ooc`, and the unit test by `make log-unit-test`.

## 2. Runs

The first netlist used `cdc_fifo` for the confirmation FIFO and an inferred EBR for the log FIFO. It missed two clocks by far:

```
ERROR: Max frequency for clock 'clk_eth_tx': 143.72 MHz (FAIL at 166.00 MHz)
ERROR: Max frequency for clock   'clk_gear': 85.11 MHz (FAIL at 180.02 MHz)
```

In clk_gear the write enable comes straight from the gearbox read, and `cdc_fifo` puts the push, the pointer increment, the Gray code and a 10-bit full compare in series behind it (seven LUT levels after the carry chain). The confirmation FIFO (`confirm_fifo`) now works out the room left with and without a push from registers a clock earlier, so the push only selects between them. In clk_eth_tx the path is the EBR read data into a fabric register, with 5.05 ns of clock-to-out:

```
clk-to-q  5.05  5.05 Source u_log.memory.0.2.DOB16
routing   1.91  6.96 Net u_log.ram_word[106]
```

Yosys maps an inferred EBR without its output register, so `log_ram` places four `PDPW16KD` with `REGMODE` `OUTREG` for synthesis (0.78 ns clock-to-out in the timing database) and keeps an equivalent two-stage model for simulation. The Gray-to-binary conversion, a serial XOR chain as written, became one XOR reduction per bit.

Run 3 then left clk_eth_tx at 158.73 MHz on seed 1, through the 10-bit empty compare into the EBR read enable. The read side now registers `has_word` from the write pointer of the clock before, so the host port's ready reaches the enable through two LUTs. clk_ctrl was limited by the uncertainty scan (four history entries compared and summed in one clock), which was split into a compare stage and a sum stage.

The functional fixes of section 3 did not move the figures much, but run 5 left clk_ctrl at 67.16 MHz on seed 2. The path ran from an issue FIFO head through the source priority and an 8-way record mux into the LUT RAM ring of confirmed records (14 LUT levels, 11.5 ns of routing). The record mux is now driven by one-hot picks without the load gate, the two event candidates (retired head and paired head) are muxed in parallel, the ring is written from the record register a clock later, and the lost-count-nonzero flag is registered. This gave 74.81 MHz at worst but 2,492 LUT4, of which the 24-entry history shift register took about 540. The history then moved into LUT RAM with a scan of two entries a clock, newest first, which stops at the first entry outside the window (run 7, 70.11 MHz). With the scan in two stages, run 8 reached 78.90 MHz. Run 9 adds the OVERFLOW counts that a flush throws away (section 3).

The following table lists every placed run. Each Fmax is the lowest that nextpnr reported after routing over the seeds of that run.

| Run | Change                                                        | LUT4  | Seeds | core (MHz) | gear (MHz) | ctrl (MHz) | eth_tx (MHz) |
|-----|---------------------------------------------------------------|-------|-------|------------|------------|------------|--------------|
| 1   | `cdc_fifo` confirmations, inferred log EBR                    | 2,060 | 1     | 140.41     | 85.11      | 71.29      | 143.72       |
| 2   | `confirm_fifo` with precomputed room                          | 2,012 | 1     | 130.36     | 163.32     | 71.11      | 146.84       |
| 3   | XOR-reduced Gray conversion, `PDPW16KD` with `OUTREG`         | 2,026 | 1-3   | 122.87     | 212.09     | 66.92      | 158.73       |
| 4   | registered `has_word`, scan in compare and sum stages         | 2,063 | 1-3   | 126.23     | 220.31     | 71.36      | 213.49       |
| 5   | functional fixes of section 3                                 | 2,041 | 1-3   | 137.82     | 202.92     | 67.16      | 182.15       |
| 6   | one-hot record picks, ring from the record register           | 2,492 | 1-3   | 121.83     | 195.96     | 74.81      | 236.91       |
| 7   | history in LUT RAM, two entries a clock, newest first         | 2,002 | 1-3   | 121.07     | 225.94     | 70.11      | 190.22       |
| 8   | history scan in two stages                                    | 2,058 | 1-3   | 118.18     | 208.77     | 78.90      | 190.62       |
| 9   | flushed OVERFLOW counts carried forward                       | 2,197 | 1-3   | 125.69     | 210.70     | 82.52      | 190.66       |

The seeds of the final run are given in the following table.

| Seed | core (MHz) | gear (MHz) | ctrl (MHz) | eth_tx (MHz) |
|------|------------|------------|------------|--------------|
| 1    | 125.69     | 238.95     | 83.17      | 193.95       |
| 2    | 127.73     | 229.83     | 82.52      | 196.31       |
| 3    | 126.63     | 210.70     | 82.93      | 190.66       |

The worst clk_ctrl path of the final run goes from a confirmation or issue FIFO head through the pairing choice into a FIFO read enable or the record register, with about 2.8 ns of logic and 9.3 ns of routing.

## 3. Unit test

The testbench (tb/unit/log) runs the four clocks with drift, stops clk_core and clk_gear for each link stop, and checks every record against one built from the record tables of the specification. Two faults of the log FIFO were found by it and fixed before run 5 and run 9.

- The write side dropped `wr_open` as soon as it saw the read side in reset, so the read side cleared its pointer before the write side had counted the flushed records. The count came out 19 too high on seed 1. `wr_open` now stays high through the capture.
- An OVERFLOW record that was still in the FIFO when clk_eth_tx was reset took its count with it, so the counts reported no longer added up to the records lost (557 reported, 584 missing). The FIFO now returns the counts carried by the OVERFLOW records it flushed, the builder reports them again, and a flushed OVERFLOW record is not itself counted as lost.

The results of the final runs are given in the following table. The fifth run counts the timestamp in pairs of clk_ctrl cycles, so that the prescaler is exercised too.

| Seed | Timestamp unit  | EVENT  | UNCERTAIN | GAP | RESUME | OVERFLOW | TIME | Lost and counted | Most uncertain | Result |
|------|-----------------|--------|-----------|-----|--------|----------|------|------------------|----------------|--------|
| 1    | 1 clk_ctrl      | 19,019 | 46        | 11  | 9      | 8        | 2    | 584              | 68             | pass   |
| 2    | 1 clk_ctrl      | 18,976 | 44        | 11  | 9      | 8        | 2    | 662              | 68             | pass   |
| 3    | 1 clk_ctrl      | 18,663 | 48        | 11  | 9      | 7        | 2    | 572              | 68             | pass   |
| 4    | 1 clk_ctrl      | 18,823 | 41        | 11  | 9      | 9        | 2    | 694              | 68             | pass   |
| 5    | 2 clk_ctrl      | 18,856 | 45        | 11  | 9      | 8        | 1    | 624              | 68             | pass   |

Seeds 5 to 16 with one clk_ctrl cycle a unit were run once by hand and passed as well. Every line of rtl/log is reached in five seeds except the `default` of the log FIFO state decode. Six broken copies are built by the same target and each must fail, as listed in the following table.

| Broken copy       | Fault                                                     | First error seen                                          |
|-------------------|-----------------------------------------------------------|-----------------------------------------------------------|
| `half_gen`        | HALF and GEN swapped in the EVENT record                  | lane record matches no expected record                    |
| `wrap_marker`     | no confirmation entry at a wrap of the word count         | GAP record matches no expected record                     |
| `flush_count`     | read pointer left out of the flushed count                | 1,537 reported lost, 584 missing                          |
| `uncertain_order` | UNCERTAIN copies listed newest first                      | UNCERTAIN record matches no expected record               |
| `retired_wait`    | retired entry held behind a confirmation of its lane      | `pair_mismatch` asserted                                  |
| `capture_open`    | write side closes before it has counted a flush           | 4,529 reported lost, 584 missing                          |

## 4. Resources

The final netlist uses 2,197 LUT4, 262 CCU2C, 1,784 flip-flops, 192 TRELLIS_DPR16X4 and 5 EBR (4,055 TRELLIS_COMB after packing). The EBR are the confirmation FIFO (512 by 36, one block) and the log FIFO (512 by 128, four blocks in 36-bit pseudo dual-port mode). The LUT RAM holds the four issue FIFOs (16 by 108 each, 108 cells), the ring of the last 32 confirmed records (64 cells) and the confirmation history (32 by 17, read at two addresses, 20 cells).

## 5. Not checked

The unit was not placed inside the full design. Paths from and to its ports are not timed out of context, and nextpnr reported no hold figure. The crossings that are not timed are the Gray-coded pointers and word count, and two values sampled while frozen: the confirmation word count after the link clocks stop and the OVERFLOW sums of the log FIFO after its read side closes. The simulation uses the behavioural branch of `log_ram`, so the `PDPW16KD` instances are covered only by synthesis and placement here. They are not exercised in simulation until a netlist simulation of the image.

## 6. Event log with the checkpoint ring

In the full-size run 12 clk_ctrl reached only 52.3 to 53.7 MHz, on the log's pairing into its history LUT RAM, with the checkpoint ring placed between the log and the register file. `make log-ooc` now places the log together with the ring (`flow/ooc/log_ring.sv` wires them as dp_top does) on seeds 1 to 4 with `--placer static`, clk_ctrl at 67 MHz. The first run of the pair reproduced the full-size figure. Its worst path was the lowest position among the four issue FIFO heads, written as four 48-bit compares in series into the unconfirmed position register, and the ring added 1,488 flops of entries with an 8:1 read mux and four 48-bit mark compares whose enables came straight from the pairing choice.

```
clk-to-q  0.46   0.46 u_log.g_issue[0].u_issue.rd_data_TRELLIS_FF_Q_15.Q
setup     0.00  18.06 issue_idle_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_36_B_TRELLIS_FF_Q.DI
logic 9.20 routing 8.86
ERROR: Max frequency for clock   'clk_ctrl': 55.37 MHz (FAIL at 67.00 MHz)
```

Three changes followed. The lowest head position is now a registered tree of pairs over two clocks, which is enough because it is read only after a drained stop. The marks became fetch keys (section *Resume*), loaded from a registered copy of the key of every entry that the builder takes, without a compare. After these two the worst path ran from the ring's scan through the 8:1 entry mux and the position compare into the enable of the 186-bit chosen checkpoint (13.2 ns, 10.2 ns of it routing). The ring then moved into distributed RAM with a registered read and compare, one entry a clock.

The clk_ctrl figures after routing are given in the following table (MHz, target 67). Every other clock met its target in every run.

| Run                                   | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4  | CCU2C | FF    | DPR16X4 | EBR |
|---------------------------------------|--------|--------|--------|--------|-------|-------|-------|---------|-----|
| Ring in flops, position marks         | 55.37  | 54.35  | 54.92  | 54.51  | 4,419 | 687   | 4,880 | 239     | 5   |
| Head tree, key marks, registered keys | 76.02  | 68.36  | 69.52  | 70.59  | 4,245 | 567   | 5,330 | 271     | 5   |
| Ring in LUT RAM, RESUME at the read   | 77.95  | 71.42  | 76.72  | 68.24  | 3,116 | 567   | 3,928 | 318     | 6   |
| Same design at commit ecf3ad4         | 76.93  | 71.33  | 76.21  | 74.54  | 3,145 | 567   | 3,928 | 318     | 6   |
| Empty key zeroed, marks void w/o RUN  | 67.13  | 77.71  | 75.02  | 71.17  | 3,165 | 567   | 3,928 | 318     | 6   |

The last run also carries the RESUME record at the gearbox read. Its resume bit makes the confirmation entry 37 bits wide, so the confirmation FIFO takes two DP16KD instead of one. The worst clk_ctrl path of the last run runs from the builder's pairing state through the confirmation FIFO's read peer into the clock enable of an issue FIFO's head register, 2.96 ns of logic and 11.70 ns of routing on seed 4.

```
clk-to-q  0.46   0.46 u_log.u_builder.pop_records_LUT4_Z_1_C_TRELLIS_FF_Q_CE_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_L.Q
setup     0.00  14.65 u_log.g_issue[1].u_issue.rd_data_TRELLIS_FF_Q_44.CE
Info: Max frequency for clock   'clk_ctrl': 68.24 MHz (PASS at 67.00 MHz)
```

The last row zeroes the checkpoint key when no lane holds a head or a last key, and voids the marks and the restart key while RUN is clear. It adds 20 LUT4 and no flop. Seed 1 dropped to 67.13 MHz, on the same kind of path as before, from the builder's pairing through an issue FIFO's read enable into its head register (2.75 ns of logic, 12.15 ns of routing), which the change does not touch. clk_core stayed at 100.8 to 106.2 MHz against 101.9 to 104.9 MHz before.

The pair was not placed in the full design, so the effect on run 12's path is expected, not measured. The clk_core side of the ring (the key compare tree of the head samples) was not changed and stays near 100 MHz out of context.

## 7. Confirmation FIFO pointer conversion

`make log-ooc` was not repeated after the checkpoint ring and crossing FIFO changes that run 18 placed. Run again at commit a5ffe93, the unit missed its clk_gear target of 180 MHz on seeds 2 and 3, and nextpnr stopped with the miss. The path ran from the last stage of the read-pointer synchronizer in `confirm_fifo` through the Gray-to-binary conversion into `wr_rd_binary`. Synthesis had shared the ten XOR reductions into one serial chain, eight LUTs deep.

```
clk-to-q  0.46  0.46 Source u_log.u_confirm.u_rd_gray_sync.chain_TRELLIS_FF_Q_10.Q
routing   0.56  1.02 Net u_log.u_confirm.wr_rd_gray[9] (68,44) -> (68,44)
...
ERROR: Max frequency for clock   'clk_gear': 173.46 MHz (FAIL at 180.02 MHz)
```

The write side now converts the pointer in two registered steps. The first registers the XOR of each Gray bit with the three above it, and the second the XOR of every fourth of those sums, one LUT each. The room check then uses a read pointer one clk_gear cycle older, which only closes the write port a cycle earlier. An elaboration check compares the two steps with the plain conversion for every pointer value, and the broken copy `gray_sums` of `make log-unit-test` shows that it fails. The same commit range adds the RESUME record key mask in the ring (51 LUT4 and one flop). `make log-ooc` also records nextpnr's exit code now. Under the shell's `-e` option a failing nextpnr used to leave no exit code file, so the check failed without one.

The figures after routing are given in the following table (MHz, targets clk_core 90, clk_gear 180, clk_ctrl 67, clk_eth_tx 166).

| Commit  | Clock      | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4  | FF    |
|---------|------------|--------|--------|--------|--------|-------|-------|
| a5ffe93 | clk_gear   | 192.23 | 176.03 | 173.46 | 190.33 | 3,223 | 4,096 |
| a5ffe93 | clk_core   | 101.24 | 98.50  | 101.51 | 101.81 |       |       |
| a5ffe93 | clk_ctrl   | 82.18  | 79.38  | 76.96  | 77.27  |       |       |
| a5ffe93 | clk_eth_tx | 182.85 | 200.12 | 210.17 | 175.75 |       |       |
| 4f39ca5 | clk_gear   | 217.30 | 228.31 | 246.97 | 205.30 | 3,304 | 4,107 |
| 4f39ca5 | clk_core   | 100.62 | 104.54 | 103.39 | 97.29  |       |       |
| 4f39ca5 | clk_ctrl   | 79.85  | 75.85  | 78.64  | 76.34  |       |       |
| 4f39ca5 | clk_eth_tx | 194.93 | 205.00 | 198.10 | 194.17 |       |       |

Every clock meets its target on every seed at 4f39ca5. The worst clk_gear path now runs from the peer-running flag of the FIFO's unit reset through the room compare's carry chain into the register that holds the RESUME marker (`resume_next`), 1.05 to 1.41 ns of logic and 2.24 to 3.11 ns of routing.
