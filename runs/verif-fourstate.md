# Four-state power-up and reset run

`make fourstate` runs dp_top in Icarus Verilog 13 from power-up through the release of every reset. The harness (tb/fourstate/tb_fourstate.sv) drives the 25 MHz oscillator and the 135 MHz card clock from time zero, holds reset_n low for 2 us and ties the other inputs as tb_top does. Every output of dp_top is checked at each oscillator edge and at every change of an output, from 64 oscillator cycles after reset_n rises until 2,000 core cycles after the link is up. An output bit must be 0 or 1, and only SRAM DQ and MDIO may also float. The link must come up within 400 us, so the gear and core domains have left reset inside the window, and otherwise the run fails. The target took 113 s.

At commit d87c17d the run failed on one port, as described below. At commits 5f3b194 and c40b6a0, with MDIO driven through a real tristate, it passes. At commit 1c77600, with the MDIO master driving MDIO, the link training firmware and the resume work in, it passes again.

```
PASS  fourstate: 33795 checks, every output known from 64 oscillator cycles after reset_n to 2000 core cycles after link up
PASS  fourstate: 33899 checks, every output known from 64 oscillator cycles after reset_n to 2000 core cycles after link up
PASS  fourstate: 34036 checks, every output known from 64 oscillator cycles after reset_n to 2000 core cycles after link up
```

The second line is the run of commit 1c77600. The third is the run of
commit 0682346, with the two-clock unit resets, the held loss flag, the
pause stop and the skew fill in; its RTL and firmware are those of commit
8d17253, which run 15 placed. The target took 6 min 15 s. At commit
7940127, placed by run 16, it passes with the same 34,036 checks, and so
it does at commit 2aa0bf8, whose RTL and firmware run 18 placed (e900db6),
and at commit 4a751e6, whose RTL and firmware run 19 placed (4f39ca5).

The run of commit d87c17d:

```
4540000 ps  checking outputs from here, 64 oscillator cycles after reset_n
10678632 ps  gear domain out of reset
11093480 ps  link up, core domain out of reset
unknown  mdio         in 26561 of 26561 checks, first at 4.540 us
FAIL  fourstate: 1 ports unknown in 26561 checks
```

## MDIO is not a released tristate

dp_top parks MDIO with `assign mdio = 1'bz;` (dp_top.sv, line 529 in this run). The synthesis front end reads a constant Z there as undefined:

```
rtl/top/dp_top.sv:529:25: warning: high-impedance state (Z) will be treated as undefined state (X) in this context
```

The synthesized netlist has the same fault. Its mdio port is an output, not an inout, and is driven by an undefined constant (`{'direction': 'output', 'bits': ['x']}` in dp_top.json), so the pin is not released for the pull-up that the constraints give it. A conditional driver with a constant enable, as below, was tried on a copy, and dp_top now drives MDIO this way.

```systemverilog
logic mdio_oe;
assign mdio_oe = 1'b0;
assign mdio    = mdio_oe ? 1'b0 : 1'bz;
```

With it the four-state run passes, and synthesis of the copy gives an inout mdio port driven by a tristate buffer whose enable is 0. No MDIO master is built, so mdio_oe stays low.

| dp_top.sv | mdio in the four-state run | mdio port in dp_top.json |
|---|---|---|
| `assign mdio = 1'bz;` | X in 26,561 of 26,561 checks, run fails | output, bit `x` |
| conditional driver, enable 0 | Z, run passes (26,561 checks in the earlier run) | inout, `$_TBUF_` with E = 0 |

## Icarus and the RTL source

Icarus 13 cannot compile the RTL source. The run therefore uses the Verilog that read_slang, the front end of synthesis, elaborates from it (tb/fourstate/elaborate.tcl): `proc` and `bwmuxmap` only, no optimization, with the ECP5 primitives left as instances for the models of tb/prim. This changes how unknowns spread. An if or case becomes a multiplexer, and `?:` gives X wherever the two inputs differ under an unknown select, where the source would take one branch. A multi-way case is written as casez, which falls to its default under an unknown select, as the source does.

`make fourstate FOUR_FRONT=source` gives the source to Icarus. It stops at the first class of errors below, and the later classes were found by neutralising each rejected statement in a scratch copy and compiling again. Line numbers are those of the work tree of this run.

| Construct | Icarus message | Where | Minimal rewrite |
|---|---|---|---|
| assignment pattern with member names, `'{phase: LINK_IDLE, default: '0}` | syntax error | lane_engine.sv 42, 269; link_lanes.sv 125, 127; skew_line.sv 70, 72; stream_seq.sv 341, 363, 700 to 706; train_source.sv 51, 55, 57, 60, 63, 65; sched_config.sv 94; sched_prefetch.sv 182; dp_top.sv 297; uhbr_builder.sv 385, 540; uhbr_gearbox.sv 137 (27 statements) | positional concatenation in field order, or one assignment per field |
| packed multi-dimensional parameter, `localparam logic [3:0][7:0] SEED_KEY` | packed array parameters are not supported yet | lane_engine.sv 122, 123; uhbr_pkg.sv 83, 91 | flat vector `logic [31:0]` with `[8*i +: 8]` selects |
| unpacked array parameter, `localparam logic [7:0] TBL_MSA [36]` | unpacked array parameters are not supported yet | default_tables.svh 18, 20, 28, 71 (written by tools/gen_tables.py) | generator writes flat packed vectors |
| variable index into a leading dimension of a multi-dimensional packed array, `p1_before[k][i]` | reference to a net or variable is not allowed in a constant expression | stream_seq.sv 55 statements from 335 to 692; train_source.sv 88, 89, 90, 117; lane_engine.sv 319; skew_line.sv 111; uhbr_builder.sv 188; uhbr_pkg.sv 123, 128 | declare these as unpacked arrays of packed words, `logic [W-1:0] p1_before [2][4]` |
| enumeration from a conditional operator | this assignment requires an explicit cast | dp_top.sv 292, 293; sched_lane.sv 136 | `link_state_t'(...)` cast |
| part select of a struct member on the left | assignments to part selects of a struct member are not yet supported | uhbr_builder.sv 187 | build the payload in a local vector and assign the member whole |

With all of these neutralised, Icarus aborts with an internal error (`netmisc.cc:382: failed assertion indices.size()+1 == packed_dims.size()`) that names no source line. It also prints 422 notes that constant selects in always_* processes make the process sensitive to the whole vector, which are not errors. The rewrites would touch about 100 statements in 13 files, the largest part in stream_seq.sv, and still leave the abort. The elaborated route is therefore kept, and the source route is left as an option for a later Icarus.

## Check of the target

A copy of gearbox.sv without `phase <= 1'b0;` in its reset branch was run with `FOUR_RTL`. The phase flop then toggles from X forever. On the board a gear-domain reset would leave it at its old value instead of restarting it with the gearing cells. With the MDIO fix in the same copy only the planted fault shows.

```
11241640 ps  bus_p[0] is x
unknown  bus_p        in 6633 of 8177 checks, first at 11.242 us
FAIL  fourstate: 1 ports unknown in 8177 checks
```

A first planted fault, the reset of tx_state in cpu_aux.sv, was not reported. A copy of the harness that checks from the first oscillator cycle shows why: aux_oe is unknown at 2.680 us in 6 of 27,027 checks and known from then on, because the state machine leaves X through its default case. The same copy shows sram_a unknown from 2.020 us in 16 checks, because the SRAM address register has no reset and holds X until clk_sram starts. An unknown that clears within 64 oscillator cycles of reset_n is therefore not reported. In silicon every flop starts from a known value after configuration.

## Not checked

Inputs are held at fixed levels, with no hot-plug event, AUX traffic, RGMII receive clock or SRAM read data. No register is written by a host, so the run covers power-up and link bring-up but no stream with faults. Card clock loss, resets of single domains and the other rates were not run in four-state.
