# ============================================================================
# hold.mk  Hold and crossing checks of the place-and-route summary
# ============================================================================
# A 256-bit shift register is placed twice. With its clock on a global net it
# must pass with no hold violation, and with global promotion switched off the
# clock skew of fabric routing must give violations, a non-zero nextpnr exit
# and a failing summary.
HOLD_DIR := $(BUILD)/hold

$(HOLD_DIR)/hold_skew.json: tests/cases/pnr/hold_skew.v
	@mkdir -p $(@D)
	yosys -q -l $(HOLD_DIR)/yosys.log -p "read_verilog $<; synth_ecp5 -top hold_skew -json $@"

.PHONY: hold-check-test
hold-check-test: $(HOLD_DIR)/hold_skew.json
	@for run in global fabric; do \
	  dir=$(HOLD_DIR)/$$run/seed1; mkdir -p $$dir; rm -f $$dir/*; \
	  options=$$([ $$run = fabric ] && echo --no-promote-globals || true); \
	  rc=0; QUASI_STATIC_JSON=$$dir/quasi_static.json nextpnr-ecp5 $(DEVICE) --json $< \
	    --lpf tests/cases/pnr/hold_skew.lpf $$options --post-route flow/quasi_static.py \
	    --report $$dir/report.json --detailed-timing-report --log $$dir/nextpnr.log \
	    > /dev/null 2>&1 || rc=$$?; \
	  echo $$rc > $$dir/rc; \
	done
	@python3 tools/pnr_summary.py $(HOLD_DIR)/global 1 > $(HOLD_DIR)/global.txt \
	  || { cat $(HOLD_DIR)/global.txt; echo "FAIL  hold check: global clock run did not pass"; exit 1; }
	@grep -q "seed 1: nextpnr exit code 0, .* 0 hold violations" $(HOLD_DIR)/global.txt \
	  || { cat $(HOLD_DIR)/global.txt; echo "FAIL  hold check: no hold count in the summary"; exit 1; }
	@! python3 tools/pnr_summary.py $(HOLD_DIR)/fabric 1 > $(HOLD_DIR)/fabric.txt \
	  || { cat $(HOLD_DIR)/fabric.txt; echo "FAIL  hold check: fabric clock run passed"; exit 1; }
	@line=$$(grep -E "seed 1: nextpnr exit code [1-9].* [1-9][0-9]* hold violations" $(HOLD_DIR)/fabric.txt) \
	  || { cat $(HOLD_DIR)/fabric.txt; echo "FAIL  hold check: violations not reported"; exit 1; }; \
	  echo "PASS  hold check: global clock 0 violations, fabric clock $${line#*failing, }"

# ============================================================================
# Crossing paths behind quasi-static nets
# ============================================================================
# One clk_ctrl to clk_gear pair carries a long path that ends at gearing_hold,
# a long path that starts at restart_key and a real path. The summary must
# pass with a real path of one LUT and fail with one of eight, which is
# still shorter than the quasi-static paths, so the pair's worst path is
# exempt in both runs.
CROSS_DIR := $(BUILD)/crossing

$(CROSS_DIR)/%.json: tests/cases/pnr/crossing_paths.v
	@mkdir -p $(@D)
	yosys -q -l $(CROSS_DIR)/$*.yosys.log -p "read_verilog -lib $(CELLS_BB); \
	  read_verilog $<; chparam -set REAL_DEPTH $(if $(filter long,$*),8,1) crossing_paths; \
	  synth_ecp5 -top crossing_paths -json $@"

.PHONY: pnr-crossing-test
pnr-crossing-test: pnr-clear-test $(CROSS_DIR)/short.json $(CROSS_DIR)/long.json
	@for run in short long; do \
	  dir=$(CROSS_DIR)/$$run/seed1; mkdir -p $$dir; rm -f $$dir/*; \
	  rc=0; QUASI_STATIC_JSON=$$dir/quasi_static.json nextpnr-ecp5 $(DEVICE) \
	    --json $(CROSS_DIR)/$$run.json --lpf tests/cases/pnr/crossing_paths.lpf \
	    --post-route flow/quasi_static.py --report $$dir/report.json --detailed-timing-report \
	    --log $$dir/nextpnr.log > /dev/null 2>&1 || rc=$$?; \
	  echo $$rc > $$dir/rc; \
	done
	@python3 tools/pnr_summary.py $(CROSS_DIR)/short 1 > $(CROSS_DIR)/short.txt \
	  || { cat $(CROSS_DIR)/short.txt; echo "FAIL  crossing check: short real path did not pass"; exit 1; }
	@grep -q "clk_ctrl.* -> clk_gear.*, bound .*, 2 endpoints .* exempt behind gearing_hold: .*restart_key: " \
	  $(CROSS_DIR)/short.txt \
	  || { cat $(CROSS_DIR)/short.txt; echo "FAIL  crossing check: quasi-static paths not exempt"; exit 1; }
	@! python3 tools/pnr_summary.py $(CROSS_DIR)/long 1 > $(CROSS_DIR)/long.txt \
	  || { cat $(CROSS_DIR)/long.txt; echo "FAIL  crossing check: long real path passed"; exit 1; }
	@line=$$(grep -E "clk_ctrl.* -> clk_gear.* at gear_reg.* exceeds" $(CROSS_DIR)/long.txt) \
	  || { cat $(CROSS_DIR)/long.txt; echo "FAIL  crossing check: real path not reported"; exit 1; }; \
	  real=$$(echo "$$line" | sed -E 's/.*clk_gear[^ ]* ([0-9.]+) ns at .*/\1/'); \
	  exempt=$$(echo "$$line" | sed -E 's/.* endpoints up to ([0-9.]+) ns exempt.*/\1/'); \
	  awk -v real=$$real -v exempt=$$exempt 'BEGIN { exit !(exempt > real) }' \
	  || { echo "FAIL  crossing check: the real path ($$real ns) is the worst of the pair, not a quasi-static one ($$exempt ns)"; exit 1; }; \
	  echo "PASS  crossing check: one-LUT real path passes, eight-LUT real path of $$real ns fails behind quasi-static paths of up to $$exempt ns"

# ============================================================================
# Paths through an asynchronous clear
# ============================================================================
# A clk_b unit reset is asserted by a clk_a flop, through a reset
# synchronizer in one run and through a clk_b synchronizer in the other. A
# clk_b flop outside the unit samples a unit flop. The summary must fail the
# first run at that flop and pass the second.
CLEAR_DIR := $(BUILD)/async_clear

$(CLEAR_DIR)/%.json: tests/cases/pnr/async_clear.v
	@mkdir -p $(@D)
	yosys -q -l $(CLEAR_DIR)/$*.yosys.log -p "read_verilog $<; \
	  chparam -set SYNC_ASSERT $(if $(filter sync,$*),1,0) async_clear; \
	  synth_ecp5 -top async_clear -json $@"

.PHONY: pnr-clear-test
pnr-clear-test: $(CLEAR_DIR)/async.json $(CLEAR_DIR)/sync.json
	@for run in async sync; do \
	  dir=$(CLEAR_DIR)/$$run/seed1; mkdir -p $$dir; rm -f $$dir/*; \
	  rc=0; QUASI_STATIC_JSON=$$dir/quasi_static.json nextpnr-ecp5 $(DEVICE) \
	    --json $(CLEAR_DIR)/$$run.json --lpf tests/cases/pnr/async_clear.lpf \
	    --post-route flow/quasi_static.py --report $$dir/report.json --detailed-timing-report \
	    --log $$dir/nextpnr.log > /dev/null 2>&1 || rc=$$?; \
	  echo $$rc > $$dir/rc; \
	done
	@python3 tools/pnr_summary.py $(CLEAR_DIR)/sync 1 > $(CLEAR_DIR)/sync.txt \
	  || { cat $(CLEAR_DIR)/sync.txt; echo "FAIL  clear check: reset asserted on its own clock did not pass"; exit 1; }
	@grep -q "seed 1: no flop samples an asynchronous clear" $(CLEAR_DIR)/sync.txt \
	  || { cat $(CLEAR_DIR)/sync.txt; echo "FAIL  clear check: no clear result in the summary"; exit 1; }
	@! python3 tools/pnr_summary.py $(CLEAR_DIR)/async 1 > $(CLEAR_DIR)/async.txt \
	  || { cat $(CLEAR_DIR)/async.txt; echo "FAIL  clear check: reset asserted from clk_a passed"; exit 1; }
	@line=$$(grep -E "seed 1: asynchronous clear .* from .*clk_a.* clears .*, sampled in its own clock by .* outside its reset" \
	  $(CLEAR_DIR)/async.txt | head -1) \
	  || { cat $(CLEAR_DIR)/async.txt; echo "FAIL  clear check: sampling flop not reported"; exit 1; }; \
	  echo "PASS  clear check: unit reset from clk_a fails ($${line#seed 1: }), from a clk_b synchronizer passes"


# ============================================================================
# Asynchronous clears on the synthesized netlist
# ============================================================================
# The clear rule is run on the netlist of the whole image before placement,
# which takes minutes instead of a full-size run. Every finding fails.
NETLIST_CLEAR     := $(BUILD)/netlist_clear
NETLIST_CLEAR_IN  ?= $(SYN_DIR)/dp_top.json

.PHONY: netlist-clear-check
netlist-clear-check: $(NETLIST_CLEAR_IN) flow/quasi_static.py tools/pnr_summary.py \
                     tools/clear_findings.py
	@mkdir -p $(NETLIST_CLEAR); rm -f $(NETLIST_CLEAR)/quasi_static.json
	QUASI_STATIC_JSON=$(NETLIST_CLEAR)/quasi_static.json nextpnr-ecp5 $(DEVICE) --json $< \
	  --lpf $(LPF) --run flow/quasi_static.py --log $(NETLIST_CLEAR)/nextpnr.log \
	  > $(NETLIST_CLEAR)/stdout.log 2>&1 || { tail -20 $(NETLIST_CLEAR)/stdout.log; exit 1; }
	@python3 tools/clear_findings.py $(NETLIST_CLEAR)/quasi_static.json
