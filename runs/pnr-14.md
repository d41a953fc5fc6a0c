# Full-size place and route, run 14: clocks met after the top-level defect mends, clear rule fails on its own recognition

Run 14 used `make pnr` with the flow of run 13 (`runs/pnr-13.md`) and the
routed crossing check extended by the clear rule: every asynchronous reset
is followed through the flops it clears, and a flop of the same clock that
samples one of them from outside that reset is a finding. It placed the tree
of commit 470dfe8, which holds the mends of the table-write bank query, the
log frame timer, the lock timeout and loss flag, the skew fill, the loss
handling under a host-cleared AUTO, the resume bank, the frozen counters,
the pause, the empty checkpoint key, the marks after a RUN clear and the
two-clock unit resets. The slot-toggle mend of the request FIFO and two
firmware changes came after it, so this run decided the flow only.

## Clocks after routing

The achieved frequency of every clock is given in MHz against its target.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 67.5 | 85.3 | 90.7 | 87.7 | 87.1 |
| clk_gear | 135.0 | 154.3 | 158.1 | 141.9 | 161.0 |
| clk_sram | 100.0 | 120.6 | 120.9 | 124.1 | 121.8 |
| clk_eth_tx | 125.0 | 146.2 | 137.8 | 130.7 | 137.9 |
| rgmii_rxc (clk_eth_rx) | 125.0 | 179.1 | 168.7 | 186.0 | 178.9 |
| clk_ctrl | 50.0 | 64.0 | 62.6 | 64.1 | 63.6 |
| card_clk_p | 135.0 | 495.0 | 521.4 | 516.0 | 572.7 |

Every nextpnr run ended with exit code 0, with no failing clock and no hold
violation. The design packed into 46,437 TRELLIS_COMB, 32,691 TRELLIS_FF and
75 DP16KD.

## Clear rule

The summary failed on every seed with 1,445 findings, for example:

```
seed 1: asynchronous clear reset_n_LUT4_C_Z[1] from <async> clears u_host.log_ready_TRELLIS_FF_Q, sampled in its own clock by u_host.u_core.u_log.holding_TRELLIS_FF_Q_2 outside its reset
```

Four samplers were the request FIFO's slot toggles, a real case of a clear
in mid RXC cycle, mended afterwards in host_core. The other 230 were the
host log frame buffer and the log FIFO read pointers, which the power-on
reset clears a few clk_eth_tx cycles after the log read port through a
synchronizer without a reset. The same rule on the synthesized netlist gave
none of them. The rule's hook, run on the packed netlist, showed the cause:
a packed flop fed straight from another flop takes its data on M, not DI,
so the last stage of such a synchronizer, which packing names after its
output, was not recognised as a stage and the buffer's reset was not traced
back to the power-on reset. The rule now reads M as well. On the same
packed netlist it then lists only the four slot toggles.

No placement picture of this run was kept; its build folder was removed
before the record was written. Runs 15 and 16 have theirs.
