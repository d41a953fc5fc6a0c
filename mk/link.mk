# ============================================================================
# link.mk  Lint, unit test and OOC timing of the 8b/10b link path
# ============================================================================

LINK_BUILD  ?= $(BUILD)/link
LINK_RTL    := rtl/dp_pkg.sv $(filter-out rtl/link/table_bank_ctrl.sv,$(sort $(wildcard rtl/link/*.sv)))
LINK_TABLES := rtl/gen/default_tables.svh
LINK_UNITS  := link_lanes stream_seq lane_engine lane_fec skew_line
LINK_SEEDS  ?= 1 2 3
LINK_DEVICE := --85k --package CABGA554 --speed 7

# The model library is defined in a later include, so its prerequisites are
# expanded a second time
.SECONDEXPANSION:

# ============================================================================
# Generated table set
# ============================================================================
$(LINK_TABLES): rtl/tables/default.tbl tools/gen_tables.py
	@mkdir -p $(@D)
	python3 tools/gen_tables.py $< $@

# The committed include must match its source
.PHONY: link-tables-check
link-tables-check:
	@mkdir -p $(LINK_BUILD)
	python3 tools/gen_tables.py rtl/tables/default.tbl $(LINK_BUILD)/default_tables.svh
	cmp $(LINK_BUILD)/default_tables.svh $(LINK_TABLES)
	sed 's/^LINE_SYMS .*/LINE_SYMS 112/' rtl/tables/default.tbl > $(LINK_BUILD)/bad_line_syms.tbl
	@if python3 tools/gen_tables.py $(LINK_BUILD)/bad_line_syms.tbl $(LINK_BUILD)/bad.svh \
	    2> $(LINK_BUILD)/bad_tables.log; then \
	  echo "FAIL gen_tables accepted a line shorter than its packets"; exit 1; \
	fi
	@grep -q "LINE_SYMS must be at least" $(LINK_BUILD)/bad_tables.log
	@echo "PASS link tables"

# ============================================================================
# Lint
# ============================================================================
.PHONY: link-lint
link-lint: $(LINK_TABLES)
	verilator --lint-only -Wall -Irtl/gen flow/lint.vlt rtl/link/link_lint.vlt $(LINK_RTL) --top-module link_lanes

# ============================================================================
# Unit test against the reference model
# ============================================================================
LINK_TB     := $(LINK_BUILD)/tb_link_lanes/Vlink_lanes
LINK_TB_DIR := $(LINK_BUILD)/tb_link_lanes

$(LINK_TB): $(LINK_RTL) $(LINK_TABLES) tb/unit/link/tb_link_lanes.cpp model/include/dpmodel.h $$(DPMODEL_LIB)
	@mkdir -p $(LINK_TB_DIR)
	verilator --cc --exe --build -j 0 -Wno-fatal -O2 -Irtl/gen \
	  --top-module link_lanes -Mdir $(LINK_TB_DIR) \
	  -CFLAGS "-std=c++17 -O1 -I$(DPMODEL_INC)" -LDFLAGS "$(DPMODEL_LIB)" \
	  $(LINK_RTL) $(abspath tb/unit/link/tb_link_lanes.cpp) > $(LINK_TB_DIR)/build.log 2>&1 \
	  || { tail -30 $(LINK_TB_DIR)/build.log; exit 1; }

# Every encoder input against the model
LINK_ENCODER := $(LINK_BUILD)/tb_encoder/Vtb_encoder

$(LINK_ENCODER): rtl/dp_pkg.sv rtl/link/coding_pkg.sv tb/unit/link/tb_encoder.sv tb/unit/link/tb_encoder.cpp \
    $$(DPMODEL_LIB)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 0 -Wno-fatal --top-module tb_encoder -Mdir $(@D) \
	  -CFLAGS "-std=c++17 -O1 -I$(DPMODEL_INC)" -LDFLAGS "$(DPMODEL_LIB)" \
	  rtl/dp_pkg.sv rtl/link/coding_pkg.sv tb/unit/link/tb_encoder.sv $(abspath tb/unit/link/tb_encoder.cpp) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The same testbench on other table sets, compiled in from tests/cases/link
LINK_VARIANTS     := full_units single_fill odd_units one_byte_units wide_line \
                     tu_integer tu_fraction tu_stuffing tu_review
LINK_VARIANT_ARGS := --fec@1@--skew@1,6,0,13@--events@300@--gap@8,800@--cycles@30000@--train
LINK_VARIANT_TBS  := $(foreach name,$(LINK_VARIANTS),$(LINK_BUILD)/tb_$(name)/Vlink_lanes)

$(LINK_BUILD)/tb_%/Vlink_lanes: tests/cases/link/%.tbl tools/gen_tables.py $(LINK_RTL) \
    tb/unit/link/tb_link_lanes.cpp model/include/dpmodel.h $$(DPMODEL_LIB)
	@mkdir -p $(@D)/gen
	python3 tools/gen_tables.py $< $(@D)/gen/default_tables.svh
	verilator --cc --exe --build -j 0 -Wno-fatal -O2 -I$(@D)/gen \
	  --top-module link_lanes -Mdir $(@D) \
	  -CFLAGS "-std=c++17 -O1 -I$(DPMODEL_INC)" -LDFLAGS "$(DPMODEL_LIB)" \
	  $(LINK_RTL) $(abspath tb/unit/link/tb_link_lanes.cpp) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# name:options, run from the repository root. In fill and fill-reset ALIGN
# ends before the longest skew has passed, so the line's fill reaches the
# compared words, after configuration and after a reset in mid-stream.
LINK_CASES := \
  plain:--fec@0 \
  fec:--fec@1 \
  skew:--fec@0@--skew@0,5,1030,2047@--events@400@--gap@16,600@--train \
  fec-skew:--fec@1@--skew@3,2046,1,512@--events@600@--gap@16,400@--seed@2@--train \
  fec-dense:--fec@1@--skew@1,2,3,7@--events@3000@--gap@1,12@--seed@3@--cycles@8000 \
  sr-period:--fec@1@--skew@2,0,0,9@--events@200@--gap@200,2000@--seed@4@--cycles@40000 \
  patterns:--patterns \
  boot:--fec@1@--idle@32@--phases@0,0,0@--cycles@3000 \
  restart:--fec@1@--restart-gap@7@--cycles@3000 \
  reset:--fec@1@--skew@5,1030,2047,0@--events@400@--gap@16,600@--seed@5@--reset-at@3001@--cycles@6000@--train-early \
  fill:--fec@0@--skew@2047,1030,5,0@--phases@40,64,64@--idle@0@--cycles@2000 \
  fill-reset:--fec@1@--skew@5,1030,2047,0@--phases@40,64,64@--idle@2@--events@400@--gap@16,600@--seed@5@--reset-at@3001@--cycles@6000@--train-early

# Model with FEC on against the RTL with FEC off: must fail
LINK_NEGATIVE := --fec@0@--model-fec@1@--cycles@2000

.PHONY: link-unit-test
link-unit-test: $(LINK_ENCODER) $(LINK_TB) $(LINK_VARIANT_TBS)
	@$(LINK_ENCODER) > $(LINK_BUILD)/tb_encoder/run.log 2>&1 || { tail -12 $(LINK_BUILD)/tb_encoder/run.log; exit 1; }
	@grep '^encoder' $(LINK_BUILD)/tb_encoder/run.log
	@for case in $(LINK_CASES); do \
	  name=$${case%%:*}; args=$${case#*:}; log=$(LINK_TB_DIR)/$$name.log; \
	  $(LINK_TB) $${args//@/ } > $$log 2>&1 || { tail -25 $$log; echo "FAIL link $$name"; exit 1; }; \
	  grep -q '^PASS$$' $$log || { tail -25 $$log; echo "FAIL link $$name"; exit 1; }; \
	  grep '^link_lanes' $$log; \
	done
	@args="$(LINK_VARIANT_ARGS)"; for name in $(LINK_VARIANTS); do \
	  log=$(LINK_BUILD)/tb_$$name/run.log; \
	  $(LINK_BUILD)/tb_$$name/Vlink_lanes --tables tests/cases/link/$$name.tbl $${args//@/ } > $$log 2>&1 \
	    || { tail -25 $$log; echo "FAIL link tables $$name"; exit 1; }; \
	  grep -q '^PASS$$' $$log || { tail -25 $$log; echo "FAIL link tables $$name"; exit 1; }; \
	  echo "$$name: $$(grep '^link_lanes' $$log)"; \
	done
	@log=$(LINK_TB_DIR)/negative.log; args="$(LINK_NEGATIVE)"; \
	if $(LINK_TB) $${args//@/ } > $$log 2>&1; then \
	  echo "FAIL link negative control passed"; exit 1; \
	fi; \
	grep -q '^FAIL$$' $$log || { tail -5 $$log; echo "FAIL link negative control did not run"; exit 1; }; \
	echo "PASS link negative control fails as it must"

# ============================================================================
# Out-of-context timing, seeds side by side
# ============================================================================
# clk_core is timed at 90 MHz and the table write side, where a unit has
# one, at 166 MHz, each a third above its clock.
LINK_OOC      := $(LINK_BUILD)/ooc
LINK_OOC_FREQ ?= 90
LINK_ETH_FREQ ?= 166

.PHONY: link-ooc
link-ooc: $(LINK_TABLES)
	@mkdir -p $(LINK_OOC)
	@for unit in $(LINK_UNITS); do \
	  yosys -q -l $(LINK_OOC)/$$unit.yosys.log \
	    -p "read_slang -I rtl/gen $(LINK_RTL) --top $$unit; synth_ecp5 -nowidelut -top $$unit -json $(LINK_OOC)/$$unit.json; tee -q -o $(LINK_OOC)/$$unit.stat.txt stat" \
	    || exit 1; \
	  echo "ctx.addClock(\"clk_core\", $(LINK_OOC_FREQ))" > $(LINK_OOC)/$$unit.clocks.py; \
	  if grep -q '"clk_eth_tx"' $(LINK_OOC)/$$unit.json; then \
	    echo "ctx.addClock(\"clk_eth_tx\", $(LINK_ETH_FREQ))" >> $(LINK_OOC)/$$unit.clocks.py; \
	  fi; \
	done
	@for unit in $(LINK_UNITS); do \
	  for seed in $(LINK_SEEDS); do \
	    dir=$(LINK_OOC)/$$unit/seed$$seed; mkdir -p $$dir; \
	    ( rc=0; nextpnr-ecp5 $(LINK_DEVICE) --out-of-context --json $(LINK_OOC)/$$unit.json \
	        --pre-pack $(LINK_OOC)/$$unit.clocks.py --seed $$seed --report $$dir/report.json \
	        --log $$dir/nextpnr.log > /dev/null 2>&1 || rc=$$?; echo $$rc > $$dir/rc ) & \
	  done; \
	done; wait
	@status=0; for unit in $(LINK_UNITS); do \
	  echo "== $$unit"; grep -E "LUT4|DP16KD|PDPW16KD|TRELLIS_FF|TRELLIS_DPR16X4|MULT18X18D" $(LINK_OOC)/$$unit.stat.txt | tail -6; \
	  for seed in $(LINK_SEEDS); do \
	    log=$(LINK_OOC)/$$unit/seed$$seed/nextpnr.log; line="seed $$seed:"; \
	    for clock in clk_core:$(LINK_OOC_FREQ) clk_eth_tx:$(LINK_ETH_FREQ); do \
	      name=$${clock%%:*}; target=$${clock##*:}; \
	      grep -q "\"$$name\"" $(LINK_OOC)/$$unit.clocks.py || continue; \
	      fmax=$$(grep -o "Max frequency for clock *'$$name': [0-9.]* MHz" $$log 2>/dev/null | tail -1 \
	              | sed 's/.*: //; s/ MHz//' || true); \
	      line="$$line $$name $${fmax:-none} MHz"; \
	      awk -v f="$${fmax:-0}" -v t=$$target 'BEGIN { exit !(f >= t) }' || status=1; \
	    done; \
	    echo "$$line (rc $$(cat $(LINK_OOC)/$$unit/seed$$seed/rc))"; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL link OOC below $(LINK_OOC_FREQ) MHz (clk_core) or $(LINK_ETH_FREQ) MHz (clk_eth_tx)"; exit 1; fi; \
	echo "PASS link OOC at $(LINK_OOC_FREQ) MHz (clk_core) and $(LINK_ETH_FREQ) MHz (clk_eth_tx)"

# ============================================================================
# Table banks
# ============================================================================
# The bank control in clk_ctrl, the swap path of the host port and the link
# lanes, with bank 1 written in clk_eth_tx from the host images of two more
# table sets.
BANK_BUILD  ?= $(BUILD)/banks
BANK_JOBS   ?= 0
BANK_COMMON := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/joint_reset.sv rtl/common/handshake_sync.sv
BANK_RTL    := rtl/dp_pkg.sv rtl/host/host_pkg.sv rtl/link/coding_pkg.sv $(BANK_COMMON) \
               rtl/host/host_ctrl.sv rtl/link/table_bank_ctrl.sv \
               $(filter-out rtl/dp_pkg.sv rtl/link/coding_pkg.sv,$(LINK_RTL))
BANK_TB     := tb/unit/link/tb_banks.sv
BANK_TB_CPP := tb/unit/link/tb_banks.cpp
BANK_TABLES := tests/cases/link/bank_swap.tbl tests/cases/link/full_units.tbl
BANK_WORDS  := $(patsubst tests/cases/link/%.tbl,$(BANK_BUILD)/%.hex,$(BANK_TABLES))
BANK_ARGS    = --bank-b tests/cases/link/bank_swap.tbl --bank-b-words $(BANK_BUILD)/bank_swap.hex \
               --bank-c tests/cases/link/full_units.tbl --bank-c-words $(BANK_BUILD)/full_units.hex
BANK_FLAGS   = --cc --exe --build -j $(BANK_JOBS) -Wno-fatal -O2 --assert -Irtl/gen --top-module tb_banks \
               -CFLAGS "-std=c++17 -O1 -I$(DPMODEL_INC)" -LDFLAGS "$(DPMODEL_LIB)"

.PHONY: bank-lint
bank-lint:
	verilator --lint-only -Wall flow/lint.vlt $(BANK_COMMON) rtl/link/table_bank_ctrl.sv --top-module table_bank_ctrl

$(BANK_BUILD)/%.hex: tests/cases/link/%.tbl tools/gen_tables.py
	@mkdir -p $(@D)
	python3 tools/gen_tables.py --host $< $@

$(BANK_BUILD)/tb/Vtb_banks: $(BANK_RTL) $(LINK_TABLES) $(BANK_TB) $(BANK_TB_CPP) model/include/dpmodel.h $$(DPMODEL_LIB)
	@mkdir -p $(@D)
	verilator $(BANK_FLAGS) -Mdir $(@D) $(BANK_RTL) $(BANK_TB) $(abspath $(BANK_TB_CPP)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# Broken copies that the testbench must reject: the swap taken at the first
# line of the new frame instead of the start of the last line of the old
# one, the write guard open for every bank, SETTLING over 512 stream cycles,
# a swap taken at frame 0 never reported, and MSA host words placed from the
# raw word offset.
BANK_BROKEN := swap_line_late guard_open settle_short frame0_unreported msa_offset

BANK_EDIT_swap_line_late    := rtl/link/stream_seq.sv:s/assign last_line_start = advance \&\& line_end \&\& next_y == v_total_last;/assign last_line_start = advance \&\& line_end \&\& next_y == '\''0;/
BANK_EDIT_guard_open        := rtl/link/table_bank_ctrl.sv:s/table_write <= table_valid \&\& table_ready \&\& writable_synced\[table_bank\];/table_write <= table_valid \&\& table_ready;/
BANK_EDIT_settle_short      := rtl/link/stream_seq.sv:s/11'\''d192 : 11'\''d1024;/11'\''d192 : 11'\''d512;/
BANK_EDIT_frame0_unreported := rtl/link/stream_seq.sv:s/report_pending <= bank_load_pending;/report_pending <= 1'\''b0;/
BANK_EDIT_msa_offset        := rtl/link/stream_tables.sv:s/n      = {4'\''(write_address_in - 10'\''h008), 2'\''(column)};/n      = {write_address_in[3:0], 2'\''(column)};/

$(BANK_BUILD)/broken_%/Vtb_banks: $(BANK_RTL) $(LINK_TABLES) $(BANK_TB) $(BANK_TB_CPP) model/include/dpmodel.h \
    $$(DPMODEL_LIB)
	@mkdir -p $(@D)/rtl
	cp $(BANK_RTL) $(@D)/rtl/
	@edit='$(BANK_EDIT_$*)'; file=$(@D)/rtl/$$(basename $${edit%%:*}); \
	  sed -i -e "$${edit#*:}" $$file; \
	  if cmp -s $${edit%%:*} $$file; then echo "FAIL broken copy $* is unchanged"; exit 1; fi
	verilator $(BANK_FLAGS) -Mdir $(@D) $(addprefix $(@D)/rtl/,$(notdir $(BANK_RTL))) $(BANK_TB) \
	  $(abspath $(BANK_TB_CPP)) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The sequencer alone with the 128b/132b builder's takes, some left out,
# and resumed in 8b/10b mode with a swap pending, at line,slot of frame 7
BANK_RESUME  := 2,40 0,0 5,100 6,100
BANK_SEQ_RTL := rtl/dp_pkg.sv rtl/link/coding_pkg.sv rtl/link/stream_tables.sv rtl/link/stream_seq.sv

$(BANK_BUILD)/seq/Vstream_seq: $(BANK_SEQ_RTL) $(LINK_TABLES) tb/unit/link/tb_bank_seq.cpp model/include/dpmodel.h \
    $$(DPMODEL_LIB)
	@mkdir -p $(@D)
	verilator --cc --exe --build -j $(BANK_JOBS) -Wno-fatal -O2 --assert -Irtl/gen --top-module stream_seq -Mdir $(@D) \
	  -CFLAGS "-std=c++17 -O1 -I$(DPMODEL_INC)" -LDFLAGS "$(DPMODEL_LIB)" \
	  $(BANK_SEQ_RTL) $(abspath tb/unit/link/tb_bank_seq.cpp) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

.PHONY: bank-unit-test
bank-unit-test: bank-lint $(BANK_BUILD)/tb/Vtb_banks $(BANK_BUILD)/seq/Vstream_seq $(BANK_WORDS) \
    $(foreach name,$(BANK_BROKEN),$(BANK_BUILD)/broken_$(name)/Vtb_banks)
	@for fec in 1 0; do \
	  log=$(BANK_BUILD)/tb/fec$$fec.log; \
	  timeout 600 $(BANK_BUILD)/tb/Vtb_banks $(BANK_ARGS) --fec $$fec > $$log 2>&1 \
	    || { tail -25 $$log; echo "FAIL tb_banks fec $$fec"; exit 1; }; \
	  grep -q '^PASS$$' $$log || { tail -25 $$log; echo "FAIL tb_banks fec $$fec"; exit 1; }; \
	  grep '^tb_banks' $$log; \
	done
	@for seed in 1 2; do \
	  log=$(BANK_BUILD)/seq/seed$$seed.log; \
	  timeout 600 $(BANK_BUILD)/seq/Vstream_seq --bank-b-words $(BANK_BUILD)/bank_swap.hex --seed $$seed \
	    > $$log 2>&1 || { tail -25 $$log; echo "FAIL stream_seq swaps seed $$seed"; exit 1; }; \
	  grep -q '^PASS$$' $$log || { tail -25 $$log; echo "FAIL stream_seq swaps seed $$seed"; exit 1; }; \
	  grep '^stream_seq' $$log; \
	done
	@for place in $(BANK_RESUME); do \
	  log=$(BANK_BUILD)/seq/resume_$${place/,/_}.log; \
	  timeout 600 $(BANK_BUILD)/seq/Vstream_seq --bank-b-words $(BANK_BUILD)/bank_swap.hex --resume $$place \
	    > $$log 2>&1 || { tail -25 $$log; echo "FAIL stream_seq resume at $$place"; exit 1; }; \
	  grep -q '^PASS$$' $$log || { tail -25 $$log; echo "FAIL stream_seq resume at $$place"; exit 1; }; \
	  grep '^stream_seq' $$log; \
	done
	@for name in $(BANK_BROKEN); do \
	  log=$(BANK_BUILD)/broken_$$name/run.log; \
	  if timeout 600 $(BANK_BUILD)/broken_$$name/Vtb_banks $(BANK_ARGS) > $$log 2>&1 && ! grep -q '^FAIL' $$log; then \
	    echo "FAIL tb_banks broken copy $$name passed"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $$log || { tail -5 $$log; echo "FAIL tb_banks broken copy $$name did not run"; exit 1; }; \
	  echo "PASS tb_banks broken copy $$name fails: $$(grep -m1 'ERROR' $$log | cut -c1-110)"; \
	done
