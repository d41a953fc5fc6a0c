# Smoke case on the synthesized netlist

`make gate-smoke` writes dp_top as Verilog from the synthesis JSON with `read_json` and `write_verilog -noattr`, so the simulated netlist is the one that is packed. It builds the unchanged top-level testbench (tb_top.sv, tb_main.cpp and the C++ checkers) around that netlist in Verilator and runs fec_on, which must pass the same comparison of every symbol with the reference model and the same sink view as the RTL run. It was run at commit d87c17d, at commit 5f3b194, whose netlist has the host port, the event log and the table banks: 30,149 LUT4, 29,315 TRELLIS_FF, 2,794 CCU2C, 422 TRELLIS_DPR16X4, 68 DP16KD, 4 PDPW16KD, 58 DELAYG and 37 tristate buffers, and no MULT18X18D, and at commit c40b6a0 with the resume in, where it passes in 11.7 s.

```
gate PASS  top fec_on                   6041 words, 93734 codes, 11 faults seen, 11.3 s
```

At commit 1c77600, with the ring in LUT RAM, the transfer-unit table, the
MDIO master and the link hold in, fec_on passes on the netlist again. The
run was made on the work tree of commit 1b973ef, whose RTL, firmware and
flow are those of 1c77600.

```
gate PASS  top fec_on                   6041 words, 93734 codes, 11 faults seen, 13.0 s
```

At commit 0682346, with the two-clock unit resets, the held loss flag, the
pause stop, the skew fill and the frozen counters in, fec_on passes on the
netlist. Its RTL and firmware are those of commit 8d17253, which run 15
placed, and the target took 20 min 48 s beside a coverage and a
place-and-route run.

```
gate PASS  top fec_on                   6040 words, 93734 codes, 11 faults seen, 24.3 s
```

At commit 7940127, placed by run 16, it passes again, and so it does at commit
2aa0bf8, whose RTL and firmware are those of e900db6, placed by run 18, and
at commit 4a751e6, whose RTL and firmware are those of 4f39ca5, placed by
run 19 (17.3 s).

```
gate PASS  top fec_on                   6040 words, 93734 codes, 11 faults seen, 21.2 s
```

The RTL run of the same case reports the same 6,041 words, 93,734 codes and 11 faults in 1.2 s. The whole target took 20 min from a clean checkout of commit 5f3b194 beside other jobs, most of it synthesis and the Verilator build of the netlist. It is therefore run outside CI.

## Cell models

The LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 models are read from common_sim.vh and ccu2c_sim.vh in the Yosys install, and the tristate buffer from simcells.v. The DP16KD of the installed cells_sim.v declares its ports and parameters but has no behaviour, so cells_sim.v is not read whole. With that model every block RAM read returned zero, and the lanes that pass through the skew delay line failed.

| Run | DP16KD model | Result |
|---|---|---|
| first build | Yosys cells_sim.v | FAIL, 172,257 failures, lanes 0, 2 and 3 all code 000 from the first compared word |
| release target | tb/gate/DP16KD.sv | PASS, 6,041 words, 11 faults seen |

tb/gate/DP16KD.sv covers the three modes that synthesis uses: 9-bit true dual port (CPU memory), 18-bit true dual port (table ROMs) and 36-bit writes on port A with reads on port B (delay lines, lane queues, prefetch FIFO, table ROMs). It stops the simulation on any other width, an output register, a chip-select decode, an inverted clock or an asserted output reset. The firmware image, the table contents and every RAM in the link path go through it, so a wrong address or data mapping shows up as a failed case. An earlier synthesis of the work tree mapped one multiplication in stream_seq to a MULT18X18D, for which Yosys has no model. tb/gate/MULT18X18D.sv models the unregistered mode that synthesis produces and stops on any other, and that netlist also passed fec_on. The event log RAM is a PDPW16KD with its output register, modelled by tb/gate/PDPW16KD.sv, and tb/gate/DP16KD.sv also models the output register that the host port RAMs use. The clock, PLL, DDR and delay primitives come from tb/prim.

## Testbench hierarchy on the netlist

The back door and the monitors of tb_top reach into dp_top through macros, which tb/gate/gate_hooks.sv sets for the netlist. The back door forces the host input ports of the kept ctrl_regs instance, over the host port's register master, and the training fields are taken from the flattened buses. Three hooks have no counterpart in the netlist.

| Hook | On the netlist |
|---|---|
| armed bits of the training entries | lost their name in synthesis, so the check on writes to armed entries does not run |
| reset inputs of the reset synchronizers, the Ethernet ones included | merged into logic or renamed |
| crossing ready of the schedule path | merged into logic |

A case that forces a reset or a stall stops with `forced resets and stalls are not available on the netlist`, so it fails instead of running without the force. At commit d87c17d, the 21 of 27 cases without forced events passed on the netlist, including the 128b/132b cases of every fault point, clock_loss and card_drift, and reset_core, reset_ctrl, reset_gear, reset_sram, stall and uhbr_reset_core stopped as described. The netlist keeps the PHY reset at 10 ms, because it has no parameters, so the host cases do not run on it. Only fec_on was run at commits 5f3b194 and c40b6a0.

## Check of the target

A copy of the synthesis JSON with the INIT of one LUT4 inverted (0x00F0 to 0xFF0F) in the 8b/10b encoder of lane 0 (`s3_code_neg_LUT4_Z_38_D_LUT4_Z_B_LUT4_D_Z_LUT4_Z_D_LUT4_Z`) was run with `GATE_JSON`.

```
gate FAIL  top fec_on                   371 failures, 6041 words, 5.1 s: model mismatch: bus cycle 1431 (word 731 after ALIGN), lane 0, slot 0: expected 1EA, got 3AA
```

## Not checked

The netlist runs without delays, so the smoke case checks function only. Timing is left to nextpnr. The forced reset and stall cases, and the check on writes to armed training entries, do not run on the netlist. The ECP5 global set and reset is not modelled, and every flop starts at its REGSET value as after configuration.
