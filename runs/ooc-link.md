# Out-of-context timing of the link path

The 8b/10b link path (`link_lanes` and the units below it) was timed unit by
unit with `make link-ooc`. Each unit is synthesized alone with
`read_slang` and `synth_ecp5 -nowidelut`, then placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 90`
on seeds 1, 2 and 3 side by side. The target is 90 MHz, a third above the
67.5 MHz of clk_core. The target counts for every seed.

## Runs

The runs that decided something are listed in the following table (Fmax in
MHz, seeds 1 / 2 / 3).

| Run | Change before the run | stream_seq | link_lanes |
|---|---|---|---|
| 1 | first netlist | 85.5 / 88.6 / 83.8 | not run |
| 2 | slot offsets decoded a stage ahead | 98.5 / 98.5 / 98.3 | 45.9 / 46.2 / 45.3 |
| 3 | training entries count down to their offset | 98.5 / 98.5 / 98.3 | 79.0 / 74.4 / 76.7 |
| 4 | run start, block count and advance decided a clock ahead | 100.3 / 97.3 / 96.2 | 95.1 / 95.0 / 97.6 |
| 5 | table memory outputs registered before the byte select | 107.0 / 112.8 / 119.2 | 94.0 / 109.0 / 104.9 |
| 6 | next line decoded during the current one | 117.7 / 118.2 / 118.8 | 103.4 / 110.9 / 106.1 |
| 7 | line end compared with a registered constant | 125.1 / 111.5 / 127.4 | 105.7 / 102.5 / 108.0 |

lane_engine, lane_fec and skew_line met the target from run 1 and did not
change.

## Causes and fixes

Run 1 missed in the sequencer's slot classifier. The position of each slot in
its transfer unit went through four carry chains in one cycle (offset add,
compare against TU_SIZE, subtract, compare against the valid byte count),
with more routing than logic:

```
Info:   clk-to-q  0.46  0.46 Source p1_tu_pos_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  11.94 Source p2_class_TRELLIS_FF_Q_2.DI
Info: 5.03 ns logic, 6.90 ns routing
ERROR: Max frequency for clock 'clk_core': 83.78 MHz (FAIL at 90.00 MHz)
```

The offsets, wrap flags and valid counts of the four slots are now
registered one stage ahead of the class compare. The stage is hidden by the
sequencer's prefill, so the link latency did not change.

Run 2 timed the whole path for the first time. The training events compared
a saturating 18-bit run counter against each entry's offset and then indexed
the lane masks by the entry's lane and slot, twelve LUT levels from
`run_cycle` to `s0_train_mask`. The entries now register their static fields,
count down from their offset when their run starts and use a decoded slot
select, so the mask path is an AND and a four-input XOR.

Run 3 was limited by the sequencer enable. `state_q` went through the block
compare and the stall to an enable on about a thousand flops and twelve
block RAMs, with 9.8 to 11.5 ns of routing. The run start, block count and
stall are now decided from the `state` input in the clock that samples it,
and the sequencer's enable is a flop set from its next state.

After run 4 the worst path started at a block RAM output, whose clock-to-out
is 5.05 ns, and went through the byte select into the head register. The
memory outputs are registered first. After run 5 the line-end compare fed
the line flags through `y + 1` and four compares. The flags of the next line
are now decoded while the current line runs, and the line end is compared
with a registered constant.

## Final figures

The figures of run 7 are given in the following table. LUT4 is the Yosys
count without carry cells, COMB is the nextpnr count of LUT and carry halves.

| Unit | LUT4 | COMB | FF | EBR | Fmax seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| link_lanes (all below, four lanes) | 8,739 | 10,491 | 6,914 | 20 | 105.67 | 102.49 | 108.00 |
| stream_seq (sequencer, pattern, tables) | 2,178 | 3,084 | 1,360 | 12 | 125.08 | 111.47 | 127.44 |
| lane_engine (one lane) | 683 | 781 | 666 | 0 | 120.37 | 118.19 | 115.53 |
| lane_fec (one lane) | 540 | 552 | 421 | 0 | 191.64 | 187.16 | 189.36 |
| skew_line (one lane) | 221 | 279 | 210 | 2 | 112.93 | 111.67 | 113.84 |

The worst paths of the final run are a skew-line block RAM output into the
tag select (`g_lane[3].u_skew.line.0.1.DOA4` to `bus_tag`, 5.89 ns logic and
3.57 ns routing), the disparity composition of one lane engine
(`s4_code_pos` to `s5_prefix`) and the sequencer's pixel count into the
pattern base. The RS remainder loop closes in 5.2 ns.

## Not checked

Out-of-context runs do not time paths from the unit's input ports. In
`link_lanes` the `state` input passes through the run-start and stall logic
before its first flop, and `inj` goes straight to a flop, so those paths
depend on the driving unit and are checked only in the full-size run. The
placement of the link region in the full design can lengthen the skew-line
and table-memory paths, which are the ones with the least slack here.

## Second table bank

The table banks add a write port in clk_eth_tx to every table memory, a
two-bank LUT RAM for the scalar fields and a shadow set of derived values
for a swap at a frame start. `make link-ooc` now times clk_core at 90 MHz
and clk_eth_tx at 166 MHz, and checks each clock on its own. The following
table compares the units before and after, on seeds 1, 2 and 3 side by
side (clk_core, then clk_eth_tx, in MHz).

| Unit | LUT4 | FF | COMB | EBR | LUT RAM | clk_core | clk_eth_tx |
|---|---|---|---|---|---|---|---|
| stream_seq, one bank | 4,942 | 2,483 | 6,636 | 24 | 0 | 111.31 / 109.90 / 111.47 | -- |
| stream_seq, two banks | 5,502 | 3,235 | 7,540 | 24 | 39 | 113.24 / 111.26 / 112.26 | 288.02 / 233.59 / 272.03 |
| link_lanes, one bank | 11,491 | 8,037 | 14,029 | 32 | 0 | 109.37 / 106.52 / 107.60 | -- |
| link_lanes, two banks | 12,065 | 8,789 | 14,965 | 32 | 39 | 104.62 / 101.41 / 110.14 | 227.69 / 219.01 / 209.38 |

The first version missed on one seed at 76.9 MHz, because the swap decision
drove the enable of about 900 flops through 11 ns of routing. The live set
now takes the shadow one clock later from a flop, and a restart in that
clock reads the shadow set directly. Seed 2 of link_lanes is limited by the
existing path from the state register through the stall into the advance.
The bank state unit alone (table_bank_ctrl, 68 LUT4 and 319 FF) was placed
once with every clock above 200 MHz; that run is not a make target.

## Transfer-unit table

The transfer-unit table adds a two-EBR table memory, the per-word unit walk
in P1 and a shorter loader in place of the divider. The sequencer was timed
alone with `make link-ooc LINK_UNITS=stream_seq` before the change, after
its first version and after the fixes, on seeds 1, 2 and 3 side by side
(clk_core, then clk_eth_tx, in MHz). The targets stay 90 MHz and 166 MHz.

| stream_seq | LUT4 | FF | EBR | LUT RAM | clk_core | clk_eth_tx |
|---|---|---|---|---|---|---|
| before, one TU_VALID | 5,741 | 3,308 | 24 | 39 | 108.67 / 112.15 / 106.01 | 133.85 / 160.05 / 156.79 |
| first unit walk | 6,101 | 3,790 | 26 | 0 | 94.88 / 107.20 / 93.93 | 131.10 / 149.01 / 130.53 |
| compares registered ahead, MSA decode | 6,085 | 3,814 | 26 | 0 | 107.71 / 116.04 / 112.56 | 201.33 / 204.08 / 205.21 |
| row 0 in its own registers (final) | 5,918 | 3,484 | 26 | 44 | 94.06 / 112.66 / 108.25 | 188.61 / 195.85 / 197.47 |

The run before the change already missed clk_eth_tx on every seed. Its
worst path ran from `write_address_in` through the carry-chain range
compare of the MSA words into the enable of `column_address` (1.71 ns
logic, 4.67 ns routing). The MSA words are now decoded from address bits,
and clk_eth_tx clears 166 MHz on every seed.

The first unit walk closed at 93.9 MHz on seed 3. Its worst path went from
`p1_tu_pos[1]` through the crossing test of word 1, the select of word 0's
next entry and the 12-bit last-unit compare into `p1_unit` (3.97 ns logic,
6.67 ns routing). A word crosses into a new unit at most every fourth
advance, so the bytes left after its next unit are now registered ahead,
and both outcomes of word 0's hand-off are compared before the crossing
test picks one. In the same version the scalar fields had moved from LUT
RAM into 366 flops, because row 0 of the table shared their write port.
Row 0 now has registers of its own.

In the final run seed 1 is limited by a path from `p1_tu_pos[1]` through
the crossing add and the line-end decode into the enable of `p1_tu_pos`
(3.10 ns logic, 7.53 ns routing), which leaves 4% over the target on that
seed. Seeds 2 and 3 are at or above the figures before the change. Against
the estimate of the plan (+130 LUT4, +80 FF, +2 EBR) the unit grew by 177
LUT4, 176 FF and 2 EBR. The link_lanes wrapper and the full-size run were
not repeated.

## Resume with a swap pending

A resume now loads the active bank, waits for the shadow set of a pending
swap and takes the swap at the last line start of the resumed frame, or at
the restart when it lies in that line. The new terms start at flops, and
the one in `switch_banks` is an OR beside the rewind term. The sequencer was
timed alone with `make link-ooc LINK_UNITS=stream_seq`, and the version at
commit ecf3ad4 with the same commands from a copy of its `stream_seq.sv`, on
seeds 1, 2 and 3 side by side (clk_core, then clk_eth_tx, in MHz).

| stream_seq | LUT4 | FF | EBR | LUT RAM | clk_core | clk_eth_tx |
|---|---|---|---|---|---|---|
| before (ecf3ad4) | 5,909 | 3,484 | 26 | 44 | 109.12 / 114.72 / 107.19 | 189.97 / 183.45 / 169.58 |
| after | 5,926 | 3,485 | 26 | 44 | 112.32 / 111.54 / 112.96 | 207.94 / 182.55 / 193.76 |

Every seed stays above both targets, and the worst seed rises from 107.19
to 111.54 MHz, which is placement noise. No worst path passes the new
logic. Seed 2 is limited by `p3_phase` into a pattern table address
(1.90 ns logic, 7.07 ns routing), seeds 1 and 3 by the P1 decode into a
clock enable (2.71 ns and 2.67 ns logic, 6.19 ns routing). The link_lanes
wrapper and the full-size run were not repeated, so the path from the link
sequencer into the advance enable, the worst of run 13, was not timed with
this change.
