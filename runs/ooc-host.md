# Out-of-context timing of the Ethernet host port

`make host-ooc` synthesizes host_core (the host port without its RGMII DDR
cells, which need real I/O sites) alone with `synth_ecp5 -nowidelut` and
places and routes it with nextpnr-ecp5 0.11.1 `--out-of-context` on seeds
1 to 4 side by side. Each clock is timed at its target plus a third:
clk_eth_tx and clk_eth_rx at 166 MHz, clk_sram at 133 MHz and clk_ctrl at
67 MHz. Each run of four seeds took about 7 minutes.

## 1. First run, commit 92bbce8

The first run used seeds 1 to 3, with the results in MHz of the following
table. clk_eth_tx missed the margin of a third on every seed, and its worst
path on seed 1 was the push into the schedule write FIFO of the SRAM write
port.

| Seed | clk_eth_tx | clk_eth_rx | clk_sram | clk_ctrl |
|---|---|---|---|---|
| 1 | 148.24 | 184.33 | 186.95 | 207.38 |
| 2 | 143.18 | 166.72 | 234.30 | 215.61 |
| 3 | 144.89 | 173.79 | 187.06 | 190.22 |

## 2. Write FIFO push

The run of commit 3f88fee on four seeds is the baseline of this change.
Seed 1 again failed on the write FIFO push:

```
clk-to-q  0.46  0.46 Source u_sram_write.u_fifo.push_LUT4_Z_D_TRELLIS_FF_Q.Q
logic  0.21  2.02 Source u_sram_write.u_fifo.push_LUT4_Z.F
        Sink u_sram_write.u_fifo.wr_binary_next_CCU2C_S1$CCU2_COMB0.A
```

The FIFO was `cdc_fifo`, whose wr_ready is registered from the pointer
after the clock's push. wr_ready therefore fed back through the push gate,
the binary increment on the carry chain, the Gray code and the full compare
against the synchronized read pointer. The confirmation FIFO of the event
log had the same loop (`runs/ooc-log.md`).

The SRAM write port now has its own FIFO, `host_write_fifo`. It keeps the
pointer after a push in registers next to the pointer itself (binary and
Gray), and compares both with the read pointer from registers. The push then
only selects between the two compares, so wr_ready feeds back through one
LUT. The read side, the storage in LUT RAM and the unit reset are those of
`cdc_fifo`. The logic of both runs is given in the following table.

| Run | Commit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| Before | 3f88fee | 4,139 | 448 | 6,587 | 15 | 8 |
| After | 79dfffb | 4,113 | 448 | 6,596 | 15 | 8 |

The achieved frequencies in MHz are given in the following table.

| Seed | clk_eth_tx before | clk_eth_tx after | clk_eth_rx before | clk_eth_rx after | clk_sram before | clk_sram after | clk_ctrl before | clk_ctrl after |
|---|---|---|---|---|---|---|---|---|
| 1 | 140.92 | 146.41 | 172.41 | 180.64 | 179.99 | 193.31 | 214.96 | 198.61 |
| 2 | 144.99 | 156.64 | 167.08 | 171.32 | 200.24 | 163.35 | 228.62 | 187.79 |
| 3 | 125.47 | 144.51 | 167.22 | 171.76 | 172.74 | 210.39 | 195.54 | 195.08 |
| 4 | 137.36 | 143.91 | 168.38 | 161.84 | 176.52 | 169.29 | 216.45 | 183.45 |

The push no longer appears as the worst clk_eth_tx path of any seed, and
the lowest clk_eth_tx rose from 125.47 to 143.91 MHz. clk_eth_tx still
misses 166 MHz on every seed, by 6% to 13%. clk_eth_rx missed 166 MHz on
seed 4 after the change (161.84 MHz) and met it on the other three. The
other clocks meet their targets with wide margins.

## 3. Remaining clk_eth_tx paths

On every seed the worst clk_eth_tx path is now inside the execute stage of
the request pipeline (host_pipe). It starts at an X-stage register
(x_index, buffer_write, fetch_flight) or at the bridge state of host_ctrl,
goes through the table port and the finish decision into the buffer or
job registers, and has five or six LUTs with 4.7 to 5.4 ns of routing.
Seed 4 is given as an example:

```
clk-to-q  0.46  0.46 Source u_pipe.x_index_TRELLIS_FF_Q_1.Q
logic  0.21  1.67 Source table_valid_LUT4_C_Z_LUT4_Z_D_LUT4_Z_2.F
routing  1.21  3.83 Net table_valid_LUT4_C_Z[3] (25,23) -> (26,13)
logic  0.21  4.61 Source u_pipe.finish_LUT4_Z.F
setup  0.00  6.95 Source u_sram_write.done_pulse_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_D_TRELLIS_FF_Q.DI
1.71 ns logic, 5.24 ns routing
```

Before the change, seeds 2 to 4 were limited by the same kind of path, so
their gain comes from placement. The finish decision of the execute stage is
part of the request pipeline that `make model` checks cycle by cycle, and it
was not changed here.

## 4. Bank query address and log wait

Commits 31d3fd8 and 951e065 send address 0 for the bank query of a
TABLE_WRITE and keep the log frame wait running through an acknowledgement
frame. Each adds one input to an existing LUT level, the address mux ahead
of host_ctrl's hold register and the reload of the log wait timer. The run
of commit ecf3ad4 is the baseline. The logic of both runs is given in the
following table.

| Run | Commit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| Before | ecf3ad4 | 4,132 | 447 | 6,599 | 15 | 8 |
| After | 951e065 | 4,133 | 447 | 6,599 | 15 | 8 |

The achieved frequencies in MHz are given in the following table.

| Seed | clk_eth_tx before | clk_eth_tx after | clk_eth_rx before | clk_eth_rx after | clk_sram before | clk_sram after | clk_ctrl before | clk_ctrl after |
|---|---|---|---|---|---|---|---|---|
| 1 | 143.08 | 145.14 | 168.01 | 166.20 | 205.13 | 251.95 | 183.96 | 182.92 |
| 2 | 143.14 | 154.51 | 167.64 | 171.38 | 211.69 | 220.95 | 189.36 | 176.96 |
| 3 | 154.34 | 140.49 | 174.43 | 178.06 | 247.46 | 259.74 | 196.31 | 178.99 |
| 4 | 155.59 | 149.54 | 172.12 | 185.91 | 161.08 | 245.94 | 194.29 | 185.49 |

No worst clk_eth_tx path of either run passes through the query address or
the wait timer. The lowest seed after the change (seed 3) is limited by the
commit flag of the request pipeline into the response buffer select:

```
clk-to-q  0.46  0.46 Source u_pipe.commit_new_LUT4_Z_D_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z_D_TRELLIS_FF_Q_1.Q
setup  0.00  7.12 Source u_pipe.c_buffer_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_D_1_Z_TRELLIS_FF_Q.DI
1.92 ns logic, 5.20 ns routing
```

The spread of clk_eth_tx, 143.08 to 155.59 MHz before and 140.49 to 154.51
MHz after, therefore comes from placement. clk_eth_tx still misses 166 MHz
on every seed.

## 5. Receive pipeline reset

The receive pipeline's reset synchronizer is now cleared by rst_eth_tx_n
and takes rst_eth_rx_n on its D input. The run of commit f9ab183 is the
baseline, and both runs were made on seeds 1 to 6. The logic of both runs
is given in the following table.

| Run | Commit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| Before | f9ab183 | 4,155 | 447 | 6,676 | 15 | 8 |
| After | dade9e8 | 4,163 | 447 | 6,676 | 15 | 8 |

The achieved frequencies in MHz are given in the following table.

| Seed | clk_eth_tx before | clk_eth_tx after | clk_eth_rx before | clk_eth_rx after |
|---|---|---|---|---|
| 1 | 147.28 | 135.43 | 163.05 | 148.57 |
| 2 | 142.17 | 143.35 | 171.88 | 168.61 |
| 3 | 139.24 | 133.67 | 173.97 | 153.37 |
| 4 | 141.30 | 140.67 | 175.90 | 168.29 |
| 5 | 137.99 | 148.57 | 159.24 | 172.62 |
| 6 | 141.26 | 146.82 | 175.07 | 155.71 |

clk_eth_rx misses 166 MHz on 2 seeds before and on 3 seeds after. No
worst path of either run passes through the reset synchronizer. On seeds
1 and 3 after the change, Yosys maps the free slot select of the receive
pipeline onto a synchronous reset, and the worst path runs from the frame
state through the outside flag into that flop's LSR:

```
clk-to-q  0.46  0.46 Source rx_valid_LUT4_B_D_LUT4_Z_B_TRELLIS_FF_Q_1.Q
logic     0.21  3.28 Source u_rx.outside_LUT4_Z.F
logic     0.21  6.10 Source u_rx.slot_TRELLIS_FF_Q_1_LSR_LUT4_Z.F
setup     0.36  6.73 Source u_rx.slot_TRELLIS_FF_Q_1.LSR
1.44 ns logic, 5.29 ns routing
```

On seed 6 the same start ends at an LSR of the FCS register. The logic
of these paths was not changed, and their routing makes up 5.1 to 5.3 ns,
but clk_eth_rx is not shown to be unharmed by the change.

## Not checked

The RGMII DDR cells and their I/O timing are not in this run. The full
device times them in `make pnr`, which was not run for this change. The
MDIO master sits in clk_ctrl outside host_core and is not in this run
either.
