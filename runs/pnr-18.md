# Full-size place and route, run 18: every clock met with the lane mark load and the ring shut after a RUN clear

Run 18 used `make pnr` with the flow of run 16 (`runs/pnr-16.md`). It placed
commit e900db6, which adds to run 17's RTL (`runs/pnr-17.md`) the fixes of
run 17's two misses and the checkpoint ring that stays shut from a RUN
clear until the first mark load after it. The gearbox pair registers take
their reset from a flop of their own (d341b42), and the SRAM controller
acknowledges a host write a clock after its issue (88d4ebc). The whole
target took 79 minutes beside CI, netlist and coverage runs. The router of
seed 4 alone took about 2,600 s, most of it clearing congestion.

## Clocks after routing

The achieved frequency of every clock is given in MHz against its target.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 17 |
|---|---|---|---|---|---|---|
| clk_core | 67.5 | 89.4 | 87.2 | 86.0 | 86.6 | 76.0 to 96.9 |
| clk_gear | 135.0 | 171.8 | 174.4 | 182.0 | 162.5 | 130.9 to 141.0 |
| clk_sram | 100.0 | 120.7 | 115.7 | 125.7 | 115.4 | 94.7 to 116.0 |
| clk_eth_tx | 125.0 | 152.3 | 160.5 | 151.6 | 150.9 | 147.8 to 152.1 |
| rgmii_rxc (clk_eth_rx) | 125.0 | 173.4 | 197.4 | 189.8 | 187.0 | 174.6 to 192.3 |
| clk_ctrl | 50.0 | 61.2 | 61.1 | 61.0 | 60.4 | 58.3 to 62.4 |
| card_clk_p | 135.0 | 557.1 | 505.6 | 497.3 | 515.5 | 382.4 to 570.1 |

Every clock is met on all four seeds, each nextpnr run ended with exit code
0, and nextpnr's hold analysis found no violation. The design packed into
47,029 TRELLIS_COMB, 33,492 TRELLIS_FF and 75 DP16KD
(`runs/pnr-18-placement.png`; the link lanes take 24,613 cells, the
128b/132b builder 12,184, the host port 11,895, the schedule path 9,592 and
the event log 6,984).

```
seed 1: nextpnr exit code 0, 7 clocks after routing, 0 failing, 0 hold violations
seed 4: nextpnr exit code 0, 7 clocks after routing, 0 failing, 0 hold violations
```

The gear reset route of run 17 is gone, and clk_gear gained 22 to 41 MHz.
clk_sram no longer shows the host write acknowledgement. clk_ctrl keeps
21 to 22% over its 50 MHz target; its worst path on every seed runs in the
event log's issue logic, with 2.75 to 3.16 ns of logic and 13.2 to 13.8 ns
of routing. clk_core is limited on seed 3 by the link state into the
sequencer's advance flop (11.62 ns, 8.38 ns of it routing).

## Crossings

`tools/pnr_summary.py` passes on all four seeds. The clear rule finds no flop
that samples an asynchronous clear from another clock, and every endpoint of
every clock pair is within its bound or behind an exemption of run 13. The
mark load adds a request from clk_core to clk_ctrl and an answer from
clk_ctrl to clk_core through handshake_sync, which are bounded like the
other handshakes.

```
seed 1: crossing clk_core -> clk_ctrl 3.17 ns, bound 14.81 ns
seed 1: crossing clk_ctrl -> clk_core 10.86 ns, bound 14.81 ns, 3 endpoints up to 1.97 ns exempt as the asynchronous reset of a synchronizer chain
seed 1: no flop samples an asynchronous clear from another clock
```

## Verification of the placed RTL

Coverage (96.7% of 4,943 lines over 88 cases), the four-state run (34,036
checks) and the netlist smoke case (fec_on) were run at commit 2aa0bf8,
whose RTL and firmware are those of e900db6, and CI passed at commit
f257f97, whose only change after e900db6 outside the documents is the
schedule bench's host write handshake.
