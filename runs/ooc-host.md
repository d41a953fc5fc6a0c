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

## 6. Execute decisions and high-fanout enables

The run of commit 00af7f3 on seeds 1 to 6 is the baseline of this change,
and it repeats the figures after the change of section 5 exactly. Seeds 5
and 6 were given on the command line, as in
`make -j6 host-ooc HOST_OOC_SEEDS="1 2 3 4 5 6"`.

On clk_eth_rx, seeds 1, 3 and 6 were limited by the outside flag of the
receive pipeline, which was decoded from the frame state through two LUTs
and clears or enables close to 300 flops, many of them through LSR. On
clk_eth_tx every seed was limited by the execute stage of host_pipe, with
five to seven LUTs from a synchronizer or an X-stage register through the
take or finish decision into the count and room of the payload fetch
queue. Seed 3 is given as an example:

```
clk-to-q  0.46  0.46 Source u_sram_write.u_path_sync.chain_TRELLIS_FF_DI.Q
logic     0.21  1.71 Source u_pipe.table_push_LUT4_D_1_C_LUT4_Z_1_D_LUT4_Z.F
logic     0.21  3.85 Source u_pipe.table_push_LUT4_D_1.F
logic     0.21  7.36 Source u_pipe.fetch_issue_LUT4_Z_C_TRELLIS_FF_Q_DI_LUT4_Z.F
setup     0.00  7.48 Source u_pipe.fetch_issue_LUT4_Z_C_TRELLIS_FF_Q.DI
1.92 ns logic, 5.57 ns routing
```

The fix was made in four commits, none of which changes the cycle
behaviour at the ports or registers:

- 95ad1cb registers outside from the next frame state and steps
  RX_FINISH with a one-hot shift register.
- 4d9dbc6 registers the outcomes of XS_DECIDE and XS_REPLY with their
  statuses, and x_index == 3 with x_index. The fetch queue's count, valid
  flag and room are formed for both outcomes of fetch_take, and the table
  and schedule arms use their own take conditions.
- 1405e67 compares the receive MAC and IPv4 addresses in 16-bit parts and
  registers the enable of the slot fields and store port a cycle ahead.
- 5c705af registers the header load of host_tx, which enables and
  selects 464 flops, and the request FIFO's request_valid, which gates the
  load of a whole request in D.

The run of 4d9dbc6 showed the next limits, all on high-fanout enables: the
header load on clk_eth_tx seeds 2, 5 and 6, the D load on seed 1, the RX
finish step into the store address on clk_eth_rx seed 4 and the source
capture of the ARP crossing on seed 5. The last two commits were made from
these reports. The logic of the runs is given in the following table.

| Run | Commit | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| Before | 00af7f3 | 4,163 | 447 | 6,676 | 15 | 8 |
| Step | 4d9dbc6 | 4,157 | 447 | 6,689 | 15 | 8 |
| After | 5c705af | 4,160 | 447 | 6,696 | 15 | 8 |

The achieved frequencies of the Ethernet clocks in MHz are given in the
following table.

| Seed | clk_eth_tx 00af7f3 | clk_eth_tx 4d9dbc6 | clk_eth_tx 5c705af | clk_eth_rx 00af7f3 | clk_eth_rx 4d9dbc6 | clk_eth_rx 5c705af |
|---|---|---|---|---|---|---|
| 1 | 135.43 | 157.31 | 149.72 | 148.57 | 181.49 | 172.62 |
| 2 | 143.35 | 151.88 | 166.83 | 168.61 | 191.20 | 174.22 |
| 3 | 133.67 | 156.54 | 166.78 | 153.37 | 168.18 | 167.95 |
| 4 | 140.67 | 160.95 | 166.75 | 168.29 | 163.03 | 175.59 |
| 5 | 148.57 | 156.47 | 165.78 | 172.62 | 158.63 | 186.46 |
| 6 | 146.82 | 159.69 | 156.45 | 155.71 | 175.96 | 172.47 |

The other two clocks are given in MHz in the following table.

| Seed | clk_sram 00af7f3 | clk_sram 5c705af | clk_ctrl 00af7f3 | clk_ctrl 5c705af |
|---|---|---|---|---|
| 1 | 163.93 | 154.80 | 210.13 | 235.24 |
| 2 | 205.13 | 195.05 | 195.47 | 206.57 |
| 3 | 166.20 | 211.06 | 201.29 | 189.83 |
| 4 | 189.36 | 171.50 | 254.39 | 186.74 |
| 5 | 206.27 | 177.21 | 234.36 | 216.92 |
| 6 | 169.89 | 174.83 | 190.22 | 205.93 |

After 5c705af both Ethernet clocks are above the figures of section 2
(clk_eth_tx 143.91 to 156.64 MHz, clk_eth_rx 161.84 MHz at the least).
clk_eth_rx meets 166 MHz on every seed, and its lowest
path (seed 3) is the constant compare of the ARP header fields. clk_eth_tx
meets 166 MHz on seeds 2 to 4 and misses it on seeds 1, 5 and 6, by up to
10%. Seed 5 is limited by ctrl_ack through five LUTs of the execute
decisions, and seed 6 by ctrl_ack through fetch_take into the fetch count,
with six LUTs. Seed 1 is limited by the push of the schedule write FIFO,
whose LUT is placed beside the FIFO's LUT RAM, far from the pointers it
feeds back to:

```
clk-to-q  0.46  0.46 Source u_sram_write.u_fifo.push_LUT4_Z_D_TRELLIS_FF_Q.Q
routing   2.00  2.46 Net u_sram_write.u_fifo.push_LUT4_Z_D[1] (59,24) -> (45,6)
logic     0.21  2.66 Source u_sram_write.u_fifo.push_LUT4_Z.F
routing   2.03  4.69 Net u_sram_write.push_LUT4_C_Z_LUT4_Z_B[2] (45,6) -> (59,25)
setup     0.00  6.68 Source u_sram_write.u_fifo.push_LUT4_Z_D_TRELLIS_FF_Q.DI
1.50 ns logic, 5.18 ns routing
```

A third attempt registered wr_ready of the write FIFO for both outcomes of
the push and selected them by the registered push after the flops. Its
run gave clk_eth_tx of 166.89, 151.91, 159.72, 155.71, 167.98 and 147.43
MHz on seeds 1 to 6. Seed 1 lost the push path and met the target, but the
lowest seed fell to 147.43 MHz and only two seeds met the target, so the
change was not kept. Its limits were the job queue push, the own address
load of host_tx, the fetch room and the finish decision. The LUT depth
after mapping follows the RTL only loosely, because ABC9 in synth_ecp5
trades depth for area on every cone shorter than the longest path of the
design. Counted on the synthesized netlists, that attempt had five
clk_eth_tx flop inputs six LUTs deep, against two for 5c705af.

The host unit tests passed on 4d9dbc6 and 5c705af, and `make model`
passed. The outputs of host_rx, host_pipe and host_core and the SRAM write
port were also compared cycle by cycle with those of 00af7f3 over every
unit test run (76 pipeline runs and 10 port runs). The only difference
was in have_slot, an internal flop without reset that was probed as well,
in the first clk_eth_rx cycle before the first reset. The probe copies of
the testbenches used for that comparison were not kept.

## Not checked

The RGMII DDR cells and their I/O timing are not in this run. The full
device times them in `make pnr`, which was not run for this change or for
the changes of section 6. The MDIO master sits in clk_ctrl outside
host_core and is not in this run either.
