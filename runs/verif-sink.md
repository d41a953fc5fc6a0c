# Sink cases on AUX and hot-plug, and their broken copies

The top-level testbench has a DisplayPort sink on the AUX and HPD pins (tb/top/aux_sink.cpp), and the control firmware trains the link through it. Every case below was run at commit cb7e95e, in `make coverage` and, for the first four, in `make ci`. `make tb-sink-long` passed all seven of its cases again at commit 4a751e6, whose RTL and firmware run 19 placed (4f39ca5), in 5 min 30 s at four jobs.

## Cases

The cases are given in the following table. Wall times are those of the `make ci` run, with a load average near 30 on the 15 cores. The simulated time of a case is dominated by the AUX traffic at 1 Mb/s and the waits that the standard sets (100 us before a clock recovery read, 400 us or the sink's interval before an equalization read, 0.75 ms of IRQ_HPD, 2 ms before an unplug counts).

| Case | Target | Simulated | Wall | What it shows |
|---|---|---|---|---|
| train_pass | tb-cases | 2.23 ms | 57 s | training at once, HBR with FEC, stream against the model |
| train_adjust | tb-cases | 3.17 ms | 81 s | one swing and one pre-emphasis adjustment |
| train_cr_fail | tb-cases | 2.66 ms | 52 s | clock recovery fails at swing 3, LINK_RESULT 0x10157 |
| aux_nack | tb-cases | 1.26 ms | 31 s | a NACK fails the training, LINK_RESULT 0x10152 |
| aux_defer_timeout | tb-sink-long | 3.61 ms | 153 s (coverage run) | two DEFERs and a lost reply, retried |
| hpd_irq_intact | tb-sink-long | 3.57 ms | 157 s (coverage run) | IRQ_HPD with the status intact, no retraining |
| hpd_irq_lost | tb-sink-long | 5.88 ms | 295 s (coverage run) | IRQ_HPD with the status lost, HOLD, retraining, resume |
| hpd_unplug | tb-sink-long | 8.08 ms | 499 s (coverage run) | bus idle, no SRAM read, replug, retraining, resume |
| train_tps4 | tb-sink-long | 2.72 ms | 231 s (coverage run) | equalization with TPS4, stream not compared |
| train_uhbr | tb-sink-long | 6.34 ms | 321 s (coverage run) | 128b/132b training at UHBR10 with a preset request |

The trained segments are compared with the model once the link reaches STREAM, with the phase lengths that the link took, for example:

```
note: trained segment: ALIGN 35055, TPS1 60509, TPS2 50820 core cycles
note: resume point 1: R 351036 (stop position), checkpoint 350720, stop position 351036, 199069 words seen
note: trained segment: ALIGN 34966, TPS1 60453, TPS2 50820 core cycles
PASS  top hpd_irq_lost             319706 words, 3184976 codes, 1 faults seen, 295.1 s
```

## The paused stream

The first version of the firmware retrained a running link and handled an unplug by commanding the sequencer back to ALIGN or IDLE without a core reset. hpd_irq_lost and hpd_unplug then failed on the checkpoints of the resumed stream:

```
checkpoint at position 579588 after 579584
checkpoint at position 579588: the model has none there
```

link_lanes restarts its FEC block count at every change of link state, while the checkpoint ring counts positions on, so after a pause the block starts, and with them the checkpoints, leave the 512-slot grid. The fix stops the link instead. LINK_CMD 7 (HOLD) makes link control stop the link as after a loss, and the next command restarts it, so the stream resumes from a checkpoint and the resume model follows it. The firmware writes HOLD on UNPLUG and before any training of a running link. A host that writes LINK_CMD itself can still pause a stream.

## Broken copies

`make tb-sink-broken` runs the cases on firmware copies with one fault each and with a sink that answers wrongly. Every run failed its case with the expected message.

| Copy | Case | Message |
|---|---|---|
| eq-pattern | train_pass | TRAINING_PATTERN_SET 22h written while lane 0 shows TPS1 |
| no-swing-request | train_adjust | register LINK_RESULT |
| no-max-swing-stop | train_cr_fail | requests, expected 11 |
| nack-retried | aux_nack | register LINK_RESULT |
| timeout-fatal | aux_defer_timeout | register LINK_RESULT |
| defer-fatal | aux_defer_timeout | register LINK_RESULT |
| irq-always-trains | hpd_irq_intact | trainings, expected 1 |
| irq-ignored | hpd_irq_lost | trainings, expected 2 |
| unplug-kept | hpd_unplug | the bus never went idle |
| uhbr-no-cds | train_uhbr | trained, expected 1 |
| no-max-emphasis-flag | train_adjust | DPCD 00103 is 0A at the end, expected 2A |
| two-lanes-set | train_pass | LANE_COUNT_SET 02h for 4 lanes |
| sink_short (sink) | train_pass | register LINK_RESULT |
| sink_late (sink) | aux_nack | register LINK_RESULT |
| trained_lengths (link check) | train_pass | model mismatch |

The first run of the script passed its firmware images by a relative path that the testbench could not open, and every firmware copy passed. tb_top now fails a case whose image cannot be read, and the script passes absolute paths.

## Not checked

The GAP record of a hold is not checked, because the sink cases run over the back door without the log stream. The SRAM check during an unplug and the sink's own request decoding were not seen to fail on a broken input. The retry 20 ms after a failed training runs only in the processor unit test. The stream after a TPS3 or TPS4 equalization is not compared, because the model has no such phase.
