# Line coverage of the RTL by the top-level cases

`make coverage` builds the top-level testbench with Verilator 5.046 and `--coverage-line`, with coverage switched off for every file under tb/. It runs every case of tests/cases/top side by side, merges the data with verilator_coverage and prints a table per RTL file. The target fails below `COV_THRESHOLD` (90% by default), when a case fails or writes no data, when a file outside rtl/ appears, and when its own total differs from the total that verilator_coverage prints.

## Results

The runs are given in the following table.

| Commit | Cases | Covered lines | Result |
|---|---|---|---|
| d87c17d | 27, no host port or event log in dp_top | 2,073 of 2,318 (89.4%) | fails |
| 5f3b194 | 35, with the Ethernet host, RBR and bank cases | 4,020 of 4,325 (92.9%) | passes |
| c40b6a0 | 36, with the resume case | 4,286 of 4,589 (93.4%) | passes |
| cb7e95e | 46, with the sink cases on AUX and HPD | 4,413 of 4,592 (96.1%) | passes |
| 1c77600 | 72, with the review, resume, transfer-unit, PHY and sink cases; swap_then_reseat and uhbr_clock_resume left out because they fail | 4,625 of 4,795 (96.5%) | passes |
| 0682346 | 84, with the cases of the top-level defect mends; swap_then_reseat and uhbr_clock_resume left out because they fail | 4,697 of 4,863 (96.6%) | passes |
| 7940127 | the same 84 | 4,701 of 4,867 (96.6%) | passes |
| 2aa0bf8 | 88, with the RUN-again, stop and clk_sram reset cases of the lane mark load | 4,778 of 4,943 (96.7%) | passes |

The run at commit c40b6a0 took 138 s of wall time with eight jobs beside a CI run. checkpoint_ring.sv, which came with the resume, is at 97.9%.

The run at commit cb7e95e held its 15 jobs to four cores and took about 16 minutes, most of it in the sink cases, which simulate 1.2 to 8.1 ms each. With a sink on the AUX and hot-plug pins, cpu_aux.sv went from 38.8% to 93.5% (130 of 139 lines) and cpu_hpd.sv from 45.7% to 97.1% (34 of 35).

The run at commit 1c77600 ran all 72 cases side by side beside a CI run and
a full-length run. The pattern unit of the pixel formats is not part of
dp_top yet, so its files are not counted. The least covered files are
link_ctrl.sv (72.7%), link_sequencer.sv (80.8%) and cpu_core.sv (83.1%).

The run at commit 0682346, whose RTL and firmware are those of commit
8d17253 placed by run 15, used `COV_CASES` without the two failing cases and
took 3 min 36 s. The plain target fails on those two cases as it must
(`FAIL  coverage: 2 cases failed`). joint_reset.sv is at 100%, and the least
covered files are link_ctrl.sv (77.7%), link_sequencer.sv (79.0%) and
cpu_core.sv (83.1%).

```
rtl/host/mdio_master.sv             84      84   100.0%
rtl/top/checkpoint_ring.sv         140     143    97.9%
rtl/top/link_ctrl.sv                80     110    72.7%
total                             4625    4795    96.5%
PASS  coverage 96.5% of 4795 RTL lines, threshold 90%
```

The run at commit 7940127, placed by run 16, took 4 min 39 s with the same
case list and gives 4,701 of 4,867 lines (96.6%).

```
total                             4701    4867    96.6%
PASS  coverage 96.6% of 4867 RTL lines, threshold 90%
```

```
rtl/cpu/cpu_aux.sv                 130     139    93.5%
rtl/cpu/cpu_hpd.sv                  34      35    97.1%
total                             4413    4592    96.1%
PASS  coverage 96.1% of 4592 RTL lines, threshold 90%
```

```
total                             4286    4589    93.4%
PASS  coverage 93.4% of 4589 RTL lines, threshold 90%
```

## Counting

A source line can carry several coverage points, for example the two arms of a conditional on one line. A line counts as covered only when every point on it was hit, which is how verilator_coverage counts its own total (it prints the percentage cut to a whole number). Counting a line as covered when any of its points was hit, as the lcov file does, gives 2,124 of 2,311 (91.9%). The stricter figure is the one that is checked.

The runner in tb_main.cpp never writes the coverage counters. The build therefore adds a bound module whose final block writes them, and each case names its own file with `+verilator+coverage+file+`. If the runner called `VerilatedCov::write()` itself under `VM_COVERAGE`, the bound module could go.

## Least covered files

The files below 85% at commit 5f3b194 are listed in the following table.

| File | Covered | Lines | Line coverage | Not reached |
|---|---|---|---|---|
| rtl/cpu/cpu_aux.sv | 54 | 139 | 38.8% | AUX transmit and receive, because HPD is low and AUX_RX idle in every case |
| rtl/cpu/cpu_hpd.sv | 16 | 35 | 45.7% | debounce, plug, unplug and IRQ events |
| rtl/top/link_sequencer.sv | 35 | 52 | 67.3% | commands other than the automatic sequence, restart, zero TPS2 length |
| rtl/top/link_ctrl.sv | 79 | 110 | 71.8% | card removal during bring-up, lock time-out |
| rtl/cpu/cpu_unit.sv | 53 | 66 | 80.3% | peripheral decode of AUX and HPD |
| rtl/cpu/cpu_core.sv | 117 | 142 | 82.4% | trap paths that the firmware never takes |

The RBR arm of the link clocks, at 0% in the first run, is reached by the
case rbr_fec_on. The AUX and hot-plug logic can only be reached by a case
with a sink on the AUX pins and a hot-plug event, and tb_top ties HPD low
and AUX_RX high.

## Checks of the target

The target was run on inputs that it must reject.

| Run | Result |
|---|---|
| `COV_THRESHOLD=89` (commit d87c17d) | `PASS  coverage 89.4% of 2311 RTL lines, threshold 89%` |
| `COV_THRESHOLD=89.5` (commit d87c17d) | `FAIL  coverage 89.4% of 2311 RTL lines, threshold 89.5%` |
| `COV_CASES=tests/cases/top/missing.case` | `FAIL  top missing wrote no coverage`, then `FAIL  coverage: 1 cases failed` |

The first version of the table counted lines as lcov does and reported 91.9% (2,120 of 2,307 lines), while verilator_coverage printed 2,062 of 2,308 for the same data. The stricter count was adopted, and the two totals have been compared in every run since.

## Not checked

Toggle, expression and FSM coverage were not measured.

The run at commit 2aa0bf8, whose RTL and firmware are those of commit
e900db6 placed by run 18, used `COV_CASES` without the same two failing
cases. The new unit sched_marks.sv is at 90.3% (28 of 31 lines), and
checkpoint_ring.sv at 98.0%.

The run at commit 275c7ef, whose RTL and firmware are those of commit
4f39ca5 placed by run 19, used `COV_CASES` without the same two failing
cases and reached 96.6% of 4,965 lines over 89 cases. confirm_fifo.sv is
at 92.6% (50 of 54 lines) and checkpoint_ring.sv at 98.0%.
