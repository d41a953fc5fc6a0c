# ============================================================================
# log.mk  Lint, unit test and OOC timing of the event log
# ============================================================================

LOG_BUILD  ?= $(BUILD)/log
LOG_COMMON := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/joint_reset.sv rtl/common/fifo_unit_reset.sv \
              rtl/common/cdc_fifo.sv
LOG_RTL    := rtl/dp_pkg.sv rtl/sched/sched_pkg.sv rtl/log/log_pkg.sv $(LOG_COMMON) \
              rtl/log/log_ram.sv rtl/log/confirm_fifo.sv rtl/log/log_fifo.sv \
              rtl/log/log_builder.sv rtl/log/event_log.sv
LOG_UNITS  := log_ram confirm_fifo log_fifo log_builder event_log
LOG_SEEDS  ?= 1 2 3 4

# ============================================================================
# Lint
# ============================================================================
.PHONY: log-lint
log-lint:
	@for top in $(LOG_UNITS); do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall --top-module $$top rtl/log/lint.vlt $(LOG_RTL) > /dev/null \
	    || exit 1; \
	done

# ============================================================================
# Unit test
# ============================================================================
LOG_TB       := tb/unit/log/tb_event_log.sv
LOG_TB_FLAGS := --binary --timing -j 0 -O2 -Wno-fatal -Wno-TIMESCALEMOD -Wno-BLKSEQ \
                -Wno-WIDTH -Wno-IMPLICITSTATIC -Wno-ZERODLY --top-module tb_event_log
LOG_TB_SEEDS ?= 1 2 3 4

$(LOG_BUILD)/tb/sim: $(LOG_RTL) $(LOG_TB)
	@mkdir -p $(@D)
	verilator $(LOG_TB_FLAGS) -Mdir $(@D)/obj -o ../sim rtl/log/lint.vlt $(LOG_RTL) $(LOG_TB) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The main runs count the timestamp in clk_ctrl cycles, this one in pairs of
# them, so the prescaler is exercised too.
$(LOG_BUILD)/tb_us2/sim: $(LOG_RTL) $(LOG_TB)
	@mkdir -p $(@D)
	verilator $(LOG_TB_FLAGS) -GCYCLES_PER_US=2 -Mdir $(@D)/obj -o ../sim rtl/log/lint.vlt \
	  $(LOG_RTL) $(LOG_TB) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Broken copies that the testbench must reject: HALF and GEN swapped in the
# EVENT record, the count-wrap entries of the gear side left out, the read
# pointer left out of the count of records flushed by an eth_tx reset, the
# UNCERTAIN copies listed newest first, a retired entry held behind a
# confirmation of its own lane, and the write side closing before it has
# counted a flush.
LOG_BROKEN := half_gen wrap_marker flush_count uncertain_order retired_wait capture_open gray_sums

LOG_EDIT_half_gen        := rtl/log/log_pkg.sv:s/return {TYPE_EVENT, status, lane, point, mask, tag, index, half, gen, pos, stamp};/return {TYPE_EVENT, status, lane, point, mask, tag, index, gen, half, pos, stamp};/
LOG_EDIT_wrap_marker     := rtl/log/event_log.sv:s/assign confirm_write_en = gear_pop & (any_tag | next_wraps | resume_next);/assign confirm_write_en = gear_pop \& (any_tag | resume_next);/
LOG_EDIT_flush_count     := rtl/log/log_fifo.sv:s/flush_count     <= wr_binary - to_binary(wr_rd_gray)$$/flush_count     <= wr_binary/
LOG_EDIT_uncertain_order := rtl/log/log_builder.sv:s/assign ring_data = ring\[5'\''(ring_head - listed\[4:0\] + list_step)\];/assign ring_data = ring[5'\''(ring_head - 1'\''b1 - list_step)];/
LOG_EDIT_retired_wait    := rtl/log/log_builder.sv:s/retired_head\[lane\] = issue_valid\[lane\] & ~issue_head\[lane\].issued;/retired_head[lane] = issue_valid[lane] \& ~issue_head[lane].issued \& ~pending_tags[lane];/
LOG_EDIT_capture_open    := rtl/log/log_fifo.sv:s/wr_open <= state_next != W_CLOSED;/wr_open <= state_next == W_OPENING || state_next == W_OPEN;/
LOG_EDIT_gray_sums       := rtl/log/confirm_fifo.sv:s/for (int j = i; j <= A && j < i + 4; j++) sums\[i\] ^= gray\[j\];/for (int j = i; j <= A \&\& j < i + 3; j++) sums[i] ^= gray[j];/

$(LOG_BUILD)/broken_%/sim: $(LOG_RTL) $(LOG_TB)
	@mkdir -p $(@D)/rtl
	cp $(LOG_RTL) $(@D)/rtl/
	@edit='$(LOG_EDIT_$*)'; file=$(@D)/rtl/$$(basename $${edit%%:*}); \
	  sed -i -e "$${edit#*:}" $$file; \
	  if cmp -s $${edit%%:*} $$file; then echo "FAIL broken copy $* is unchanged"; exit 1; fi
	verilator $(LOG_TB_FLAGS) -Mdir $(@D)/obj -o ../sim rtl/log/lint.vlt \
	  $(addprefix $(@D)/rtl/,$(notdir $(LOG_RTL))) $(LOG_TB) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

.PHONY: log-unit-test
log-unit-test: log-lint $(LOG_BUILD)/tb/sim $(LOG_BUILD)/tb_us2/sim $(foreach name,$(LOG_BROKEN),$(LOG_BUILD)/broken_$(name)/sim)
	@for seed in $(LOG_TB_SEEDS); do \
	  log=$(LOG_BUILD)/tb/seed$$seed.log; \
	  timeout 600 $(LOG_BUILD)/tb/sim +seed=$$seed > $$log 2>&1 || { tail -25 $$log; echo "FAIL event_log seed $$seed"; exit 1; }; \
	  grep -q '^PASS$$' $$log || { tail -25 $$log; echo "FAIL event_log seed $$seed"; exit 1; }; \
	  grep '^event_log ' $$log; \
	done
	@log=$(LOG_BUILD)/tb_us2/seed5.log; \
	timeout 600 $(LOG_BUILD)/tb_us2/sim +seed=5 > $$log 2>&1 || { tail -25 $$log; echo "FAIL event_log two cycles a microsecond"; exit 1; }; \
	grep -q '^PASS$$' $$log || { tail -25 $$log; echo "FAIL event_log two cycles a microsecond"; exit 1; }; \
	grep '^event_log ' $$log
	@for name in $(LOG_BROKEN); do \
	  log=$(LOG_BUILD)/broken_$$name/run.log; \
	  if timeout 600 $(LOG_BUILD)/broken_$$name/sim +seed=1 > $$log 2>&1 && ! grep -qE '^FAIL|Assertion failed' $$log; then \
	    echo "FAIL event_log broken copy $$name passed"; exit 1; \
	  fi; \
	  grep -qE '^FAIL|Assertion failed' $$log || { tail -5 $$log; echo "FAIL event_log broken copy $$name did not run"; exit 1; }; \
	  echo "PASS event_log broken copy $$name fails: $$(grep -m1 -E '^ERROR|Assertion failed' $$log | cut -c1-120)"; \
	done

# ============================================================================
# Out-of-context timing
# ============================================================================
# The event log is placed together with the checkpoint ring, which shares
# its clk_ctrl region in the full design (flow/ooc/log_ring.sv wires them as
# dp_top does). Targets are the domain clocks plus a third: clk_core 90 MHz,
# clk_gear 180 MHz, clk_ctrl 67 MHz and clk_eth_tx 166 MHz. The EBR
# primitive is read from the Yosys cell library as a black box.
LOG_OOC     := $(LOG_BUILD)/ooc
LOG_OOC_RTL := $(LOG_RTL) rtl/top/checkpoint_ring.sv flow/ooc/log_ring.sv
LOG_DEVICE  := --85k --package CABGA554 --speed 7 --placer static
LOG_CLOCKS  := clk_core:90 clk_gear:180 clk_ctrl:67 clk_eth_tx:166

$(LOG_OOC)/log_ring.json: $(LOG_OOC_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(LOG_OOC)/yosys.log \
	  -p "read_slang --empty-blackboxes $$(yosys-config --datdir)/ecp5/cells_bb.v $(LOG_OOC_RTL) --top log_ring" \
	  -p "synth_ecp5 -nowidelut -top log_ring -json $@" \
	  -p "tee -q -o $(LOG_OOC)/stat.txt stat"
	@rm -f $(LOG_OOC)/clocks.py
	@for clock in $(LOG_CLOCKS); do \
	  echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})" >> $(LOG_OOC)/clocks.py; \
	done

.PHONY: log-ooc
log-ooc: $(LOG_OOC)/log_ring.json
	@for seed in $(LOG_SEEDS); do \
	  ( rc=0; nextpnr-ecp5 $(LOG_DEVICE) --out-of-context --json $< --pre-pack $(LOG_OOC)/clocks.py \
	      --seed $$seed --report $(LOG_OOC)/seed$$seed.json --log $(LOG_OOC)/seed$$seed.log \
	      > /dev/null 2>&1 || rc=$$?; echo $$rc > $(LOG_OOC)/seed$$seed.rc ) & \
	done; wait
	@grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PDPW16KD" $(LOG_OOC)/stat.txt
	@status=0; for seed in $(LOG_SEEDS); do \
	  log=$(LOG_OOC)/seed$$seed.log; \
	  line=$$(grep 'Max frequency' $$log | tail -4 | sed 's/.*clock *//; s/ (PASS.*//; s/ (FAIL.*/ FAIL/' \
	    | tr -d "'" | tr '\n' ' '); \
	  echo "seed $$seed: $$line"; \
	  [ $$(grep 'Max frequency' $$log | tail -4 | grep -c PASS) -eq 4 ] || status=1; \
	  [ "$$(cat $(LOG_OOC)/seed$$seed.rc)" = 0 ] || { echo "seed $$seed: nextpnr exit $$(cat $(LOG_OOC)/seed$$seed.rc)"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL event_log and ring OOC below target"; exit 1; fi; \
	echo "PASS event_log and ring OOC at every target"
