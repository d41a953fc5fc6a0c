# Full-size place and route, run 16: every clock met and every crossing bounded with the defect mends

Run 16 used `make pnr` with the flow of run 15 (`runs/pnr-15.md`). It placed
commit 7940127, which mends run 15's two misses. The gearbox totals count
from the registered confirmations again, so the pop no longer drives their
256 clock enables, and the freeze at a stop adds the confirmation still
pending when clk_gear stopped. The log FIFO takes the read side's delivered
sums into plain clk_ctrl registers during CAPTURE and subtracts them a clock
later, so the unsynchronized capture carries no logic. The whole target
took 40 minutes, synthesis included, beside a netlist run and a CI run.

## Clocks after routing

The achieved frequency of every clock is given in MHz against its target.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 15 |
|---|---|---|---|---|---|---|
| clk_core | 67.5 | 88.9 | 94.3 | 96.7 | 91.1 | 73.4 to 87.0 |
| clk_gear | 135.0 | 164.5 | 155.3 | 160.3 | 157.6 | 134.1 to 160.9 |
| clk_sram | 100.0 | 114.8 | 119.8 | 117.7 | 130.9 | 110.2 to 128.3 |
| clk_eth_tx | 125.0 | 149.0 | 153.8 | 137.1 | 146.3 | 136.5 to 148.3 |
| rgmii_rxc (clk_eth_rx) | 125.0 | 164.4 | 175.7 | 165.9 | 177.7 | 160.2 to 176.1 |
| clk_ctrl | 50.0 | 65.9 | 63.6 | 67.1 | 62.1 | 56.1 to 68.9 |
| card_clk_p | 135.0 | 578.0 | 560.5 | 505.8 | 574.1 | 452.9 to 511.5 |

Every clock is met on all four seeds, each nextpnr run ended with exit code
0, and nextpnr's hold analysis found no violation. The design packed into
46,716 TRELLIS_COMB, 32,733 TRELLIS_FF and 75 DP16KD
(`runs/pnr-16-placement.png`; the link lanes take 24,647 cells, the
128b/132b builder 12,184, the host port 11,858, the schedule path 8,638 and
the event log 6,914).

```
Info: Max frequency for clock                 '$glbnet$clk_gear': 164.50 MHz (PASS at 135.03 MHz)
seed 1: nextpnr exit code 0, 7 clocks after routing, 0 failing, 0 hold violations
seed 3: nextpnr exit code 0, 7 clocks after routing, 0 failing, 0 hold violations
```

clk_ctrl keeps 24 to 34% over its 50 MHz target; its worst path on seed 4
runs in the event log's issue logic, 2.96 ns of logic and 13.14 ns of
routing.

## Crossings

`tools/pnr_summary.py` passes on all four seeds. The clear rule finds no flop
that samples an asynchronous clear from another clock, and every endpoint of
every clock pair is within its bound or behind an exemption of run 13.

```
seed 1: crossing clk_eth_tx -> clk_ctrl 5.75 ns, bound 8.00 ns
seed 1: crossing clk_gear -> clk_ctrl 4.81 ns, bound 7.41 ns
seed 1: no flop samples an asynchronous clear from another clock
```

The log FIFO's flush capture went from 8.38 ns in run 15 to within the
5.75 ns worst of the pair. The frozen totals with their pending
confirmation arrive within the 4.81 ns of clk_gear to clk_ctrl.

## Verification of the placed RTL

Coverage (96.6% of 4,867 lines over 84 cases), the four-state run (34,036
checks) and the netlist smoke case (fec_on) were run at commit 7940127
(`runs/verif-coverage.md`, `runs/verif-fourstate.md`,
`runs/verif-gate.md`), and CI passed there.
