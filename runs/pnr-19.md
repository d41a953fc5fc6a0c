# Full-size place and route, run 19: every clock met with the RESUME record key mask and the two-step pointer conversion

Run 19 used `make pnr` with the flow of run 16 (`runs/pnr-16.md`). It placed
commit 4f39ca5, which adds two changes to the RTL of run 18
(`runs/pnr-18.md`). The RESUME record takes the restart key only while RUN
has stayed set since the scan that chose the checkpoint (8f4bc59), and the
confirmation FIFO converts its synchronized read pointer in two registered
steps (4f39ca5, `runs/ooc-log.md` section 7). The whole target took 57
minutes beside the netlist, four-state and sink runs.

## Clocks after routing

The achieved frequency of every clock is given in MHz against its target.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 18 |
|---|---|---|---|---|---|---|
| clk_core | 67.5 | 94.0 | 88.6 | 85.9 | 92.2 | 86.0 to 89.4 |
| clk_gear | 135.0 | 149.9 | 178.6 | 180.2 | 164.8 | 162.5 to 182.0 |
| clk_sram | 100.0 | 119.4 | 120.8 | 124.7 | 109.8 | 115.4 to 125.7 |
| clk_eth_tx | 125.0 | 156.6 | 155.5 | 166.3 | 149.8 | 150.9 to 160.5 |
| rgmii_rxc (clk_eth_rx) | 125.0 | 181.3 | 193.3 | 167.4 | 203.3 | 173.4 to 197.4 |
| clk_ctrl | 50.0 | 61.0 | 60.8 | 59.2 | 59.9 | 60.4 to 61.2 |
| card_clk_p | 135.0 | 570.1 | 559.9 | 452.3 | 498.8 | 497.3 to 557.1 |

Every clock is met on all four seeds, each nextpnr run ended with exit code
0, and nextpnr's hold analysis found no violation. The design packed into
47,061 TRELLIS_COMB, 33,503 TRELLIS_FF and 75 DP16KD
(`runs/pnr-19-placement.png`), 32 cells and 11 flops more than run 18.

```
seed 1: nextpnr exit code 0, 7 clocks after routing, 0 failing, 0 hold violations
seed 3: nextpnr exit code 0, 7 clocks after routing, 0 failing, 0 hold violations
```

clk_ctrl keeps 18 to 22% over its 50 MHz target. Its worst path on every
seed runs from a FIFO's peer-running flag in the event log through the
pairing choice into the clock enable of an issue FIFO's head register, 2.1
to 2.3 ns of logic and 13.7 to 14.2 ns of routing, as in run 18. clk_gear
on seed 1 is limited by the gear reset route into the gearbox's local reset
flop (0.21 ns of logic, 5.65 ns of routing), the path that run 17 missed
before that flop was added. The other seeds are limited in the gearbox FIFO
read and the confirmation FIFO's ready (3.7 to 4.8 ns of routing).

## Crossings

`tools/pnr_summary.py` passes on all four seeds. The clear rule finds no flop
that samples an asynchronous clear from another clock, and every endpoint of
every clock pair is within its bound or behind an exemption of run 13.

```
seed 1: crossing clk_core -> clk_ctrl 3.19 ns, bound 14.81 ns
seed 1: crossing clk_ctrl -> clk_core 10.89 ns, bound 14.81 ns, 3 endpoints up to 2.58 ns exempt as the asynchronous reset of a synchronizer chain
seed 1: no flop samples an asynchronous clear from another clock
```
