# Full-size place and route, run 15: the layout of the top-level defect mends, two misses

Run 15 used `make pnr` with the flow of run 14 (`runs/pnr-14.md`) and the
clear rule reading a packed flop's data from M as well as DI. It placed the
tree of commit 8d17253, whose RTL and firmware are those of commit 0682346:
run 14's design plus the request FIFO's slot-toggle mend in host_core, the
hold of a running stream before every training and the gearbox testbench
update. The whole target took 37 minutes, synthesis included, beside a
coverage and a netlist run. A first start of this run at commit 1954c82 was
stopped during placement when the firmware changed, and a second at commit
0682346 when the clear rule changed; neither was read.

## Clocks after routing

The achieved frequency of every clock is given in MHz against its target.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 14 |
|---|---|---|---|---|---|---|
| clk_core | 67.5 | 83.2 | 87.0 | 73.4 | 86.5 | 85.3 to 90.7 |
| clk_gear | 135.0 | 155.1 | 148.4 | 134.1 | 160.9 | 141.9 to 161.0 |
| clk_sram | 100.0 | 123.1 | 110.2 | 128.3 | 126.6 | 120.6 to 124.1 |
| clk_eth_tx | 125.0 | 136.5 | 145.7 | 136.8 | 148.3 | 130.7 to 146.2 |
| rgmii_rxc (clk_eth_rx) | 125.0 | 166.2 | 160.2 | 176.1 | 167.2 | 168.7 to 186.0 |
| clk_ctrl | 50.0 | 68.9 | 56.1 | 65.5 | 63.8 | 62.6 to 64.1 |
| card_clk_p | 135.0 | 509.2 | 511.5 | 455.0 | 452.9 | 495.0 to 572.7 |

Seeds 1, 2 and 4 meet every clock. Seed 3 misses clk_gear by 0.7% and its
nextpnr run ends with exit code 1. No seed has a hold violation. The design
packed into 46,425 TRELLIS_COMB, 32,691 TRELLIS_FF and 75 DP16KD
(`runs/pnr-15-placement.png`; the link lanes take 24,647 cells, the
128b/132b builder 12,194, the host port 11,858 and the schedule path 8,638).

```
ERROR: Max frequency for clock                 '$glbnet$clk_gear': 134.07 MHz (FAIL at 135.03 MHz)
seed 3: nextpnr exit code 1, 7 clocks after routing, 1 failing, 0 hold violations
```

The clk_gear path of seed 3 runs from the gearbox's pop flop, through 3.97
ns of routing and one LUT, to the clock enables of the 256 confirmation and
applied totals, 0.88 ns of logic and 6.58 ns of routing. The totals now
count at the FIFO read, on the log's edge, so that a stop leaves them equal
to the log's confirmations, and this put the pop onto 256 enables. A copy
of the pop flop that drives the totals alone, or totals that count from a
registered increment and take the last one at the freeze, would remove the
path; neither was built in this run.

## Crossings

The clear rule finds no flop that samples an asynchronous clear from another
clock on any seed, with the schedule path, the FIFO, pulse and handshake
units, the host register handshake and the receive pipeline reset on their
own clocks. Every other endpoint is bounded except one crossing on seeds 1
and 4.

```
seed 1: crossing clk_eth_tx -> clk_ctrl 8.38 ns at u_log.u_log.wr_data_LUT4_Z_5_C_CCU2C_S0_CIN_CCU2C_COUT_B1_LUT4_Z_C_TRELLIS_FF_Q.DI exceeds 8.00 ns
seed 4: crossing clk_eth_tx -> clk_ctrl 8.22 ns at u_log.u_log.wr_data_LUT4_Z_5_C_CCU2C_S0_CIN_CCU2C_COUT_B1_LUT4_Z_C_TRELLIS_FF_Q.DI exceeds 8.00 ns
```

The path is the log FIFO's flush count. When the read port closes, the
write side subtracts the read side's delivered sums (delivered_lost and
delivered_reports, clk_eth_tx) from its own and captures the result in
clk_ctrl without a synchronizer, because the sums have been still for at
least SETTLE clocks by then. The path existed in run 14 at 7.97 ns on seed
1 and passed by 0.03 ns. It is not listed among the quasi-static nets of the
summary and no testbench asserts that the sums are still at the capture, so
the summary bounds it by the 8 ns period. Capturing the sums into clk_ctrl
flops a clock before the subtraction would shorten the path to routing
only; it was not built in this run.

## Not checked

The summary's exit code is 1 for these two misses. Coverage (96.6% of 4,863
lines), the four-state run (34,036 checks) and the netlist smoke case
(fec_on) were run at commit 0682346 (`runs/verif-coverage.md`,
`runs/verif-fourstate.md`, `runs/verif-gate.md`).
