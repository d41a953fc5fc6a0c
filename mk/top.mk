# ============================================================================
# top.mk  Lint, unit tests and gearbox timing of the top level
# ============================================================================

TOP_BUILD   ?= $(BUILD)/top
CELLS_BB    ?= $(shell yosys-config --datdir)/ecp5/cells_bb.v

TOP_COMMON  := rtl/dp_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/joint_reset.sv \
               rtl/common/pulse_sync.sv rtl/common/handshake_sync.sv rtl/common/fifo_unit_reset.sv \
               rtl/common/cdc_fifo.sv
TOP_PRIM    := $(sort $(wildcard tb/prim/*.sv))
TOP_LINT    := verilator --lint-only -Wall --timing rtl/top/lint.vlt
TOP_VL_SIM  := verilator --binary --timing -j 0 -Wno-fatal -Wno-TIMESCALEMOD -Wno-BLKSEQ \
               -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-ZERODLY
TOP_IV_SIM  := iverilog -g2012

# ============================================================================
# Lint
# ============================================================================
# Each unit alone, then the whole top level. The top level needs the link
# path and the schedule path, and fails while either is missing.
TOP_UNITS := link_clocks sys_clocks card_clk_monitor link_ctrl link_sequencer ctrl_regs gearbox

.PHONY: top-lint
top-lint: $(FW_HEX)
	for unit in $(TOP_UNITS); do \
	  echo "lint $$unit"; \
	  $(TOP_LINT) --top-module $$unit $(TOP_COMMON) $(TOP_PRIM) rtl/clk/*.sv \
	    $(filter-out rtl/top/dp_top.sv,$(wildcard rtl/top/*.sv)) || exit 1; \
	done
	echo "lint dp_top"
	$(TOP_LINT) -Irtl/gen $(RTL_VLT) --top-module dp_top $(RTL_SRCS) $(TOP_PRIM) \
	  -DCPU_FIRMWARE='"$(abspath $(FW_HEX))"'

# ============================================================================
# Pins
# ============================================================================
.PHONY: top-pins top-pins-test
top-pins:
	python3 tools/gen_pins.py

top-pins-test:
	python3 tb/unit/top/test_gen_pins.py

# ============================================================================
# Unit tests, each in Verilator and in Icarus
# ============================================================================
TB_LINK_BRINGUP := $(TOP_COMMON) rtl/clk/link_clocks.sv rtl/clk/sys_clocks.sv \
                   rtl/top/card_clk_monitor.sv rtl/top/link_ctrl.sv
TB_GEARBOX      := $(TOP_COMMON) rtl/top/gearbox.sv
TB_CTRL_REGS    := $(TOP_COMMON) rtl/top/ctrl_regs.sv
TB_LINK_SEQ     := $(TOP_COMMON) rtl/top/link_sequencer.sv
TOP_BENCHES     := link_bringup link_sequencer gearbox ctrl_regs

.PHONY: top-unit-test
top-unit-test: top-pins-test $(foreach tb,$(TOP_BENCHES),top-tb-$(tb))

define top_bench
.PHONY: top-tb-$(1)
top-tb-$(1):
	@mkdir -p $$(TOP_BUILD)/tb_$(1)
	$$(TOP_VL_SIM) --top-module tb_$(1) -Mdir $$(TOP_BUILD)/tb_$(1)/verilator -o sim \
	  $$(TB_$(2)) $$(TOP_PRIM) tb/unit/top/tb_$(1).sv > $$(TOP_BUILD)/tb_$(1)/verilator.log 2>&1 \
	  || { cat $$(TOP_BUILD)/tb_$(1)/verilator.log; exit 1; }
	$$(TOP_BUILD)/tb_$(1)/verilator/sim | tee $$(TOP_BUILD)/tb_$(1)/verilator_run.log
	$$(TOP_IV_SIM) -s tb_$(1) -o $$(TOP_BUILD)/tb_$(1)/icarus.vvp \
	  $$(TB_$(2)) $$(TOP_PRIM) tb/unit/top/tb_$(1).sv
	vvp -n $$(TOP_BUILD)/tb_$(1)/icarus.vvp | tee $$(TOP_BUILD)/tb_$(1)/icarus_run.log
endef

$(eval $(call top_bench,link_bringup,LINK_BRINGUP))
$(eval $(call top_bench,link_sequencer,LINK_SEQ))
$(eval $(call top_bench,gearbox,GEARBOX))
$(eval $(call top_bench,ctrl_regs,CTRL_REGS))

# ============================================================================
# Gearbox timing out of context
# ============================================================================
# The ODDRX2F cells need top-level pins, so they are removed and their data
# flops made ports. The seeds run side by side on one core each, and
# clk_gear must reach 180 MHz, a third above 135 MHz, on every seed.
TOP_OOC        := $(TOP_BUILD)/ooc
GEARBOX_SEEDS  ?= 1 2 3 4
GEARBOX_CLOCKS ?= clk_gear:135 clk_core:67.5 clk_ctrl:50
GEARBOX_FMAX   ?= 180

$(TOP_OOC)/gearbox.json: $(TOP_COMMON) rtl/top/gearbox.sv
	@mkdir -p $(@D)
	yosys -q -l $(TOP_OOC)/yosys.log -p "read_slang -D SYNTHESIS --empty-blackboxes \
	  $(CELLS_BB) $(TOP_COMMON) rtl/top/gearbox.sv; hierarchy -top gearbox; flatten; \
	  delete t:ODDRX2F; expose w:gear_data; synth_ecp5 -nowidelut -top gearbox -json $@; \
	  tee -q -o $(TOP_OOC)/stat.txt stat"

.PHONY: top-ooc
top-ooc: $(TOP_OOC)/gearbox.json
	@rm -f $(TOP_OOC)/clocks.py $(TOP_OOC)/seed*.*
	@for clock in $(GEARBOX_CLOCKS); do \
	  echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})" >> $(TOP_OOC)/clocks.py; \
	done
	@for seed in $(GEARBOX_SEEDS); do \
	  ( rc=0; nextpnr-ecp5 $(DEVICE) --out-of-context --placer static --threads 1 --seed $$seed \
	      --json $< --pre-pack $(TOP_OOC)/clocks.py --report $(TOP_OOC)/seed$$seed.json \
	      --log $(TOP_OOC)/seed$$seed.log > /dev/null 2>&1 || rc=$$?; \
	    echo $$rc > $(TOP_OOC)/seed$$seed.rc ) & \
	done; wait
	@grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4" $(TOP_OOC)/stat.txt
	@failed=0; for seed in $(GEARBOX_SEEDS); do \
	  log=$(TOP_OOC)/seed$$seed.log; rc=$$(cat $(TOP_OOC)/seed$$seed.rc); \
	  fmax=$$(sed -n '/Routing complete/,$$p' $$log \
	    | sed -n "s/.*Max frequency for clock *'clk_gear': \([0-9.]*\) MHz.*/\1/p" | tail -1); \
	  if [ -z "$$fmax" ]; then echo "FAIL  seed $$seed: no routed clk_gear figure, exit $$rc"; failed=1; continue; fi; \
	  verdict=$$(awk -v f=$$fmax -v t=$(GEARBOX_FMAX) -v rc=$$rc 'BEGIN { print (f >= t && rc == 0) ? "PASS" : "FAIL" }'); \
	  echo "$$verdict  seed $$seed: clk_gear $$fmax MHz, target $(GEARBOX_FMAX) MHz, exit $$rc"; \
	  [ $$verdict = PASS ] || failed=1; \
	done; test $$failed -eq 0
