# Out-of-context timing of the gearbox without the late head copy

## 1. Setup

The gearbox was built with its bus word FIFO (`cdc_fifo` with `EARLY_WORD`) and the count crossing to clk_ctrl, synthesized alone with Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1`) on seeds 1 to 4 side by side. The 20 ODDRX2F cells are removed and their data flops made ports, because they need real I/O sites. clk_gear was constrained at 135 MHz, clk_core at 67.5 MHz and clk_ctrl at 50 MHz. The unit should reach 180 MHz on clk_gear, a third above its clock.

Both netlists were run with `make top-ooc`, the first from a copy of commit 3f88fee. The runs were repeated with clk_gear constrained at 180 MHz (clk_core 90 MHz, clk_ctrl 67 MHz) and gave the same Fmax on every seed, because the static placer and the router made the same choices.

## 2. Change

The pair registers took the FIFO head through a copy loaded every gear cycle (162 flops), which was added for the clk_gear misses of run 5. That copy did not remove the long load enable of the head register, and the miss was fixed by `EARLY_WORD` in `cdc_fifo`, which registers the word check so that the load enable is one LUT after flops. The copy is now removed and the pair registers take the head directly. The head is unchanged between the decision of a pop and the pop itself, so the pair data are the same in every cycle. The simulation check that compared the copy with the head at each pop is removed with the copy.

## 3. Results

The following table gives the clk_gear Fmax after routing for each seed.

| Netlist                 | TRELLIS_FF | LUT4 | seed 1 (MHz) | seed 2 (MHz) | seed 3 (MHz) | seed 4 (MHz) | Worst (MHz) |
|-------------------------|------------|------|--------------|--------------|--------------|--------------|-------------|
| With the head copy      | 1,374      | 304  | 211.24       | 206.57       | 213.54       | 204.37       | 204.37      |
| Without the head copy   | 1,212      | 304  | 210.93       | 212.00       | 208.25       | 221.58       | 208.25      |

Every seed of both netlists is above 180 MHz, so the copy is removed. clk_core stays between 177.49 and 227.58 MHz and clk_ctrl between 270.49 and 307.79 MHz on every run.

The worst clk_gear path is the same with and without the copy. It runs from the FIFO read pointer through its increment and the Gray code of the next pointer into the registered word check of `EARLY_WORD`, and it has no part in the pair data. Seed 3 without the copy:

```
clk-to-q  0.46  0.46 Source u_fifo.rd_binary_TRELLIS_FF_Q_2.Q
routing   0.75  2.95 Net u_fifo.rd_binary_TRELLIS_FF_Q_DI[1] (50,50) -> (49,50)
routing   0.40  3.56 Net u_fifo.g_early_word.rd_gray_next[1] (49,50) -> (48,50)
routing   0.70  4.47 Net u_fifo.u_reset.rd_running_LUT4_C_Z[2] (48,50) -> (48,50)
setup     0.00  4.80 Source u_fifo.fetch_LUT4_Z_D_TRELLIS_FF_Q_1.DI
1.83 ns logic, 2.97 ns routing
```

The gearbox unit test passes in Verilator and Icarus without the copy.

## 4. Not checked

Out of context the unit has no pins, so nothing pulls its flops toward the right side of the die, where the full-size placer put the FIFO output register in run 5. Whether clk_gear still closes in the full design without the copy is decided by the next full-size run, which was not made here. Hold was not reported, and the paths to and from the unit's ports are not timed.

## 5. Frozen totals at a stop

The CONFIRM and APPLIED totals now count at the FIFO read, and a clk_ctrl register beside the count handshake takes them once more at `count_freeze` (link_stop), with a 2:1 select in front of the copies. Both netlists were timed with `make top-ooc GEARBOX_SEEDS="1 2 3"`, the first from a copy of `rtl/top/gearbox.sv` at commit ecf3ad4 with the same commands.

| Netlist                  | TRELLIS_FF | LUT4 | seed 1 (MHz) | seed 2 (MHz) | seed 3 (MHz) |
|--------------------------|------------|------|--------------|--------------|--------------|
| Snapshots only (ecf3ad4) | 1,212      | 304  | 210.93       | 212.00       | 208.25       |
| With the frozen totals   | 1,470      | 563  | 200.64       | 208.20       | 214.78       |

The 258 flops are the frozen register and its update flag, and the 259 LUT4 are mostly the select. clk_gear stays above 180 MHz on every seed, and its worst path is still the FIFO read pointer into the registered word check (seed 1, 1.93 ns logic, 3.05 ns routing), not a counter. clk_ctrl is between 242.31 and 301.02 MHz. The new crossing path from a total into the frozen register is the longest clk_gear to clk_ctrl path of the unit:

```
clk-to-q  0.46  0.46 Source confirm_total_TRELLIS_FF_Q_72.Q
routing   1.15  1.62 Net confirm_total[51] (57,48) -> (61,45)
setup     0.00  1.62 Source frozen_confirm_TRELLIS_FF_Q_52.M
```

Seed 4 was not run. The frozen register is read only after clk_gear has stopped, so its path needs only the crossing bound of the full-size check, which no full-size run has applied to it yet.
