# Full-size place and route, run 17: clk_gear missed on seed 4 and clk_sram on seed 3

Run 17 used `make pnr` with the flow of run 16 (`runs/pnr-16.md`). It placed
commit b48fbf3, which adds the lane mark load (sched_marks), the crossing
FIFO, credit pipe and prefetch retiming of the schedule path and the host
port's registered decisions. The whole target took about 55 minutes beside
a CI run and a netlist run, most of it in the router of seed 3 (2,026 s).

## Clocks after routing

The achieved frequency of every clock is given in MHz against its target.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 16 |
|---|---|---|---|---|---|---|
| clk_core | 67.5 | 95.5 | 91.5 | 96.9 | 76.0 | 88.9 to 96.7 |
| clk_gear | 135.0 | 138.4 | 135.8 | 141.0 | 130.9 (miss) | 155.3 to 164.5 |
| clk_sram | 100.0 | 113.1 | 116.0 | 94.7 (miss) | 112.2 | 114.8 to 130.9 |
| clk_eth_tx | 125.0 | 147.8 | 151.9 | 149.3 | 152.1 | 137.1 to 153.8 |
| rgmii_rxc (clk_eth_rx) | 125.0 | 175.3 | 188.0 | 174.6 | 192.3 | 164.4 to 177.7 |
| clk_ctrl | 50.0 | 60.4 | 58.3 | 62.4 | 58.3 | 62.1 to 67.1 |
| card_clk_p | 135.0 | 385.7 | 382.4 | 570.1 | 431.2 | 505.8 to 578.0 |

No seed had a hold violation. The design packed into 47,040 TRELLIS_COMB,
33,490 TRELLIS_FF and 75 DP16KD (`runs/pnr-17-placement.png`).

## Causes and fixes

clk_gear was limited on every seed by the release of the gear domain reset
into the pair registers beside the output cells. The reset synchronizer's
last flop was placed near column 60, among its other loads, and the LUT
that drives the LSR of the 160 pair flops from it sat beside it, so the
net crossed to column 120.

```
Info:   clk-to-q  0.46  0.46 Source rst_gear_n_TRELLIS_FF_Q.Q
Info:    routing  5.97  7.28 Net u_gearbox.rst_gear_n_LUT4_D_Z (62,77) -> (120,20)
Info:      setup  0.36  7.64 Source u_gearbox.gear_data_TRELLIS_FF_Q_7.LSR
ERROR: Max frequency for clock '$glbnet$clk_gear': 130.94 MHz (FAIL at 135.03 MHz)
```

The pair registers now take their reset from a flop of their own, which is
cleared with the domain reset and released a clock after it (commit
d341b42). pop is still low from the reset in that clock, so the registers
would load zero anyway and the outputs do not change.

clk_sram on seed 3 was limited by a path through three units. The
prefetch's read request decided the host write in the SRAM controller, and
the acknowledgement popped the host port's write FIFO in the same clock,
from column 16 to the pins at column 2 and back into the FIFO's read
enables, with 8.64 ns of routing.

```
Info:    routing  1.45  5.39 Net u_sched.read_req (9,49) -> (2,40)
Info:    routing  1.20  7.95 Net sram_write_ack (3,47) -> (4,61)
Info:    routing  1.82 10.56 Net u_host.u_core.u_sram_write.u_fifo.fetch (4,61) -> (3,39)
ERROR: Max frequency for clock '$glbnet$clk_sram': 94.71 MHz (FAIL at 100.00 MHz)
```

Neither out-of-context run contains this path, because the host port's
FIFO is not in sched_top and the SRAM controller is not in host_core. The
SRAM controller now acknowledges a host write a clock after it issues it
and issues no write in that clock (commit 88d4ebc), so the request stops
at the controller. Host writes are then issued at most every second clock,
50 M words/s at 100 MHz, against the host port's word rate of under 28 M
words/s.

## Other results

clk_ctrl kept 17 to 25% over its target; its worst path stays in the event
log's issue logic. The crossing summary passed on seeds 1 and 2 and found
no flop sampling an asynchronous clear from another clock; seeds 3 and 4
failed on their clocks. Coverage (96.6% of 4,935 lines over 86 cases), the
four-state run (34,036 checks) and the netlist smoke case passed at
b48fbf3. A design review of the mark load found that a stop soon after RUN
is set again could resume at a checkpoint of the cleared list, so
commit c380ca8 also changes the RTL before the next run.
