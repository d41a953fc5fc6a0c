# ============================================================================
# sched.mk  Lint, unit tests and OOC timing of the schedule path
# ============================================================================

SCHED_BUILD ?= $(BUILD)/sched
VERILATOR   ?= verilator
YOSYS       ?= yosys
NEXTPNR     ?= nextpnr-ecp5

COMMON_RTL := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/joint_reset.sv rtl/common/pulse_sync.sv \
              rtl/common/handshake_sync.sv rtl/common/fifo_unit_reset.sv rtl/common/cdc_fifo.sv \
              rtl/common/sync_fifo.sv

SCHED_RTL := rtl/dp_pkg.sv rtl/sched/sched_pkg.sv $(COMMON_RTL) tb/prim/DELAYG.sv \
             rtl/sched/sram_ctrl.sv rtl/sched/sched_config.sv rtl/sched/sched_prefetch.sv \
             rtl/sched/sched_credit_pipe.sv rtl/sched/sched_lane.sv rtl/sched/sched_path.sv \
             rtl/sched/sched_marks.sv rtl/sched/sched_top.sv

TB_FLAGS := --binary --timing -j 0 -Wno-fatal -Wno-TIMESCALEMOD -Wno-BLKSEQ -Wno-WIDTH \
            -Wno-IMPLICITSTATIC -Wno-ZERODLY

# ============================================================================
# Lint
# ============================================================================
.PHONY: common-lint sched-lint
common-lint:
	@for top in sync_bits reset_sync joint_reset pulse_sync handshake_sync fifo_unit_reset cdc_fifo sync_fifo; do \
	  echo "lint $$top"; \
	  $(VERILATOR) --lint-only -Wall --top-module $$top $(COMMON_RTL) > /dev/null; \
	done

sched-lint: common-lint
	@for top in sram_ctrl sched_config sched_prefetch sched_credit_pipe sched_lane sched_path sched_marks \
	             sched_top; do \
	  echo "lint $$top"; \
	  $(VERILATOR) --lint-only -Wall --top-module $$top rtl/sched/lint.vlt $(SCHED_RTL) > /dev/null; \
	done

# ============================================================================
# Unit tests
# ============================================================================
# Runs are name:parameters:arguments, the seeds follow.
CDC_FIFO_RUNS := lut-wrfast:-GLUTRAM=1: lut-rdfast:-GLUTRAM=1:+rdfast \
                 ebr-wrfast:-GLUTRAM=0: ebr-rdfast:-GLUTRAM=0:+rdfast \
                 early-wrfast:-GEARLY_WORD=1: early-rdfast:-GEARLY_WORD=1:+rdfast
CDC_FIFO_SEEDS := 1 2 3

SCHED_RUNS  := queue512:-GQUEUE_DEPTH_LOG2=9: queue16:-GQUEUE_DEPTH_LOG2=4: \
               stages2:-GSTAGES=2: stages8:-GSTAGES=8:
SCHED_SEEDS := 1 2

# run_unit: testbench top, sources, runs, seeds, extra run arguments
define run_unit
	@for run in $(3); do \
	  name=$${run%%:*}; rest=$${run#*:}; params=$${rest%%:*}; args=$${rest#*:}; \
	  dir=$(SCHED_BUILD)/$(1)/$$name; mkdir -p $$dir; \
	  $(VERILATOR) $(TB_FLAGS) $${params//,/ } -Mdir $$dir/obj --top-module $(1) $(2) -o sim \
	    > $$dir/build.log 2>&1 || { cat $$dir/build.log; echo "FAIL $(1) $$name: build"; exit 1; }; \
	  for seed in $(4); do \
	    log=$$dir/seed$$seed.log; \
	    $$dir/obj/sim +seed=$$seed $(5) $${args//,/ } > $$log 2>&1 \
	      || { tail -20 $$log; echo "FAIL $(1) $$name seed $$seed"; exit 1; }; \
	    grep -q '^PASS$$' $$log || { tail -20 $$log; echo "FAIL $(1) $$name seed $$seed"; exit 1; }; \
	    grep -E '^(cdc_fifo|sched) ' $$log; \
	  done; \
	done
endef

.PHONY: common-unit-test sched-unit-test
common-unit-test: common-lint
	$(call run_unit,tb_cdc_fifo,$(COMMON_RTL) tb/unit/common/tb_cdc_fifo.sv,$(CDC_FIFO_RUNS),$(CDC_FIFO_SEEDS),+cycles=400000)

sched-unit-test: sched-lint
	$(call run_unit,tb_sched,rtl/sched/lint.vlt $(SCHED_RTL) tb/unit/sched/zbt_sram_model.sv tb/unit/sched/tb_sched.sv,$(SCHED_RUNS),$(SCHED_SEEDS),)

# ============================================================================
# Out-of-context timing
# ============================================================================
# Each unit is placed and routed alone on four seeds. Targets are the
# domain clock plus a third: clk_sram 133 MHz, clk_core 90 MHz and
# clk_ctrl 67 MHz. The I/O register attribute is dropped because an OOC
# netlist has no I/O cells to pack into.
SCHED_OOC_UNITS := sram_ctrl sched_config sched_prefetch sched_credit_pipe cdc_fifo \
                   sched_lane sched_path sched_top
SCHED_OOC_SEEDS := 1 2 3 4
SCHED_OOC       := $(SCHED_BUILD)/ooc

ooc_params_cdc_fifo := -G WIDTH=107 -G LUTRAM=1

ooc_clocks_sram_ctrl         := clk_sram:133
ooc_clocks_sched_config      := clk_ctrl:67 clk_sram:133
ooc_clocks_sched_prefetch    := clk_sram:133
ooc_clocks_sched_credit_pipe := clk:133
ooc_clocks_cdc_fifo          := wr_clk:133 rd_clk:90
ooc_clocks_sched_lane        := clk_core:90
ooc_clocks_sched_path        := clk_sram:133 clk_core:90
ooc_clocks_sched_top         := clk_ctrl:67 clk_sram:133 clk_core:90

$(SCHED_OOC)/%.json: $(SCHED_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(SCHED_OOC)/$*.yosys.log \
	  -p "read_slang -D SYNTHESIS $(SCHED_RTL) $(ooc_params_$*) --top $*" \
	  -p "synth_ecp5 -nowidelut -top $*" \
	  -p "attrmap -remove syn_useioff" \
	  -p "tee -o $(SCHED_OOC)/$*.stat stat" \
	  -p "write_json $@"
	@rm -f $(SCHED_OOC)/$*.clocks.py
	@for clock in $(ooc_clocks_$*); do \
	  echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})" >> $(SCHED_OOC)/$*.clocks.py; \
	done

# ooc_pnr: unit, seed
define ooc_pnr
$(SCHED_OOC)/$(1)-s$(2).pnr.log: $(SCHED_OOC)/$(1).json
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $$< --pre-pack $(SCHED_OOC)/$(1).clocks.py \
	  --seed $(2) --report $(SCHED_OOC)/$(1)-s$(2).pnr.json --log $$@ > /dev/null 2>&1 \
	  || grep -q '^ERROR: Max frequency' $$@
endef

$(foreach unit,$(SCHED_OOC_UNITS),$(foreach seed,$(SCHED_OOC_SEEDS),$(eval $(call ooc_pnr,$(unit),$(seed)))))

SCHED_OOC_LOGS := $(foreach unit,$(SCHED_OOC_UNITS),$(foreach seed,$(SCHED_OOC_SEEDS),$(SCHED_OOC)/$(unit)-s$(seed).pnr.log))

.PHONY: sched-ooc
sched-ooc: $(SCHED_OOC_LOGS)
	@for log in $^; do \
	  clocks=$$(grep -c addClock $${log%-s*.pnr.log}.clocks.py); \
	  echo "$$(basename $$log .pnr.log): $$(grep 'Max frequency' $$log | tail -n $$clocks \
	    | sed 's/.*clock //; s/ at [0-9.]* MHz)//; s/ (/ /' | tr '\n' ' ')"; \
	done | tee $(SCHED_OOC)/summary.txt
	@! grep FAIL $(SCHED_OOC)/summary.txt > /dev/null
