# ============================================================================
# tb.mk  Top-level testbench build and short cases
# ============================================================================

TB_DIR          := $(BUILD)/tb
TB_OBJ          := $(TB_DIR)/obj
TB_SIM          := $(TB_OBJ)/tb_top
TB_UNIT         := $(TB_DIR)/unit/tb_unit
TB_CASE_DIR     := $(TB_DIR)/cases
TB_CASE_TIMEOUT ?= 900

TB_SV    := tb/top/tb_sram.sv tb/top/tb_top.sv
TB_RTL    = $(filter %_pkg.sv,$(RTL_SRCS)) $(filter-out %_pkg.sv,$(RTL_SRCS))
TB_PRIM   = $(sort $(wildcard tb/prim/*.sv))
TB_CHECK := tb/top/case_file.cpp tb/top/card_model.cpp tb/top/link_check.cpp \
            tb/top/sink_view.cpp tb/top/stream_ref.cpp tb/top/line_code.cpp \
            tb/top/rs_codec.cpp tb/top/eth_host.cpp tb/top/phy_model.cpp tb/top/aux_sink.cpp
TB_HDRS  := $(wildcard tb/top/*.h)
TB_CASES := $(sort $(wildcard tests/cases/top/*.case))

# Cases whose design part is not in dp_top yet are kept out of the run set
# and run by make tb-waiting. Sink cases that simulate several milliseconds
# of AUX traffic and hot-plug timing run in tb-sink-long instead of CI.
TB_WAITING := uhbr_clock_resume
TB_SINK_LONG := aux_defer_timeout hpd_irq_intact hpd_irq_lost hpd_unplug plug_auto_pause train_tps4 train_uhbr
TB_NAMES := $(filter-out $(TB_WAITING) $(TB_SINK_LONG) $(REVIEW_LONG) $(REVIEW_FAILING),$(patsubst tests/cases/top/%.case,%,$(TB_CASES)))

TB_VFLAGS := --cc --exe --build --timing -j 0 -O2 -Wno-fatal -Wno-TIMESCALEMOD \
             -Wno-MULTIDRIVEN -Irtl/gen --top-module tb_top
TB_CFLAGS := -std=c++17 -O2 -I$(DPMODEL_INC) -I$(abspath tb/top)

# ============================================================================
# Build
# ============================================================================
.PHONY: tb-build tb-trace tb-unit tb-cases tb-host-broken

tb-build: $(TB_SIM)

# Same testbench with an FST dump of dp_top into tb_top.fst, for single
# cases run from the repository root
tb-trace: $(TB_DIR)/trace/tb_top

$(TB_SIM): $(RTL_SRCS) $(wildcard rtl/gen/*.svh) $(TB_PRIM) $(TB_SV) tb/top/tb_main.cpp \
           $(TB_CHECK) $(TB_HDRS) $(DPMODEL_LIB) $(FW_HEX)
	@mkdir -p $(TB_OBJ)
	@rm -f $@
	verilator $(TB_VFLAGS) -DCPU_FIRMWARE='"$(abspath $(FW_HEX))"' -Mdir $(TB_OBJ) -o tb_top \
	  -CFLAGS "$(TB_CFLAGS)" -LDFLAGS "$(DPMODEL_LIB)" \
	  $(TB_PRIM) $(TB_RTL) $(TB_SV) $(abspath tb/top/tb_main.cpp $(TB_CHECK)) \
	  > $(TB_DIR)/build.log 2>&1 || { tail -40 $(TB_DIR)/build.log; exit 1; }

$(TB_DIR)/trace/tb_top: $(TB_SIM)
	verilator $(TB_VFLAGS) -DCPU_FIRMWARE='"$(abspath $(FW_HEX))"' --trace-fst +define+TB_DUMP \
	  -Mdir $(TB_DIR)/trace -o tb_top \
	  -CFLAGS "$(TB_CFLAGS)" -LDFLAGS "$(DPMODEL_LIB)" \
	  $(TB_PRIM) $(TB_RTL) $(TB_SV) $(abspath tb/top/tb_main.cpp $(TB_CHECK)) \
	  > $(TB_DIR)/trace.log 2>&1 || { tail -40 $(TB_DIR)/trace.log; exit 1; }

$(TB_UNIT): tb/top/tb_unit.cpp $(TB_CHECK) $(TB_HDRS) $(DPMODEL_LIB)
	@mkdir -p $(@D)
	$(CXX) $(TB_CFLAGS) -Wall -Wextra -Werror tb/top/tb_unit.cpp $(TB_CHECK) $(DPMODEL_LIB) -o $@

# ============================================================================
# Card model and sink view against the model
# ============================================================================
tb-unit: $(TB_UNIT)
	$(TB_UNIT) rtl/tables/default.tbl

# ============================================================================
# Short cases
# ============================================================================
# Every case runs under a time limit, and a case that crashes, times out or
# prints no verdict counts as failed.
TB_RESULTS := $(addprefix $(TB_CASE_DIR)/,$(addsuffix .result,$(TB_NAMES)))

$(TB_CASE_DIR)/%.result: tests/cases/top/%.case $(TB_SIM) FORCE
	@mkdir -p $(@D)
	@rc=0; timeout $(TB_CASE_TIMEOUT) $(TB_SIM) +case=$< > $(TB_CASE_DIR)/$*.log 2>&1 || rc=$$?; \
	line=$$(grep -E '^(PASS|FAIL)  top ' $(TB_CASE_DIR)/$*.log | tail -1 || true); \
	if [ $$rc -eq 124 ]; then line="FAIL  top $* time-out after $(TB_CASE_TIMEOUT) s"; \
	elif [ -z "$$line" ]; then line="FAIL  top $* exit $$rc with no verdict"; \
	elif [ $$rc -ne 0 ] && [ "$${line#PASS}" != "$$line" ]; then line="FAIL  top $* exit $$rc"; fi; \
	echo "$$line" > $@; echo "$$line"

tb-cases: tb-unit $(TB_RESULTS)
	@test -n "$(TB_NAMES)" || { echo "FAIL  no cases in tests/cases/top"; exit 1; }
	@failed=$$(cat $(TB_RESULTS) | grep -vc '^PASS' || true); \
	echo "top-level cases: $(words $(TB_NAMES)) run, $$failed failed"; \
	test $$failed -eq 0

# Each waiting case fails until its design part is built
.PHONY: tb-waiting
tb-waiting: $(addprefix $(TB_CASE_DIR)/,$(addsuffix .result,$(TB_WAITING)))
	@failed=$$(cat $^ | grep -vc '^PASS' || true); \
	echo "waiting cases: $(words $(TB_WAITING)) run, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Long sink cases and broken copies of the firmware and the sink
# ============================================================================
.PHONY: tb-sink-long tb-sink-broken
tb-sink-long: $(addprefix $(TB_CASE_DIR)/,$(addsuffix .result,$(TB_SINK_LONG)))
	@failed=$$(cat $^ | grep -vc '^PASS' || true); \
	echo "long sink cases: $(words $(TB_SINK_LONG)) run, $$failed failed"; \
	test $$failed -eq 0

tb-sink-broken: $(TB_SIM)
	python3 tb/top/sink_broken.py $(TB_SIM) $(TB_DIR)/sink_broken --jobs 4

# ============================================================================
# Host checker self-test
# ============================================================================
# Each run corrupts one thing that the port sends (+break=) or states a
# wrong outcome in a copy of a case, and must fail with its message, in
# which + stands for a space.
TB_BROKEN_DIR := $(TB_DIR)/broken
TB_BREAKS := host_regs:response:word+2+is+C0A8010B host_regs:header:FLAGS+02 \
             host_regs:fcs:bad+FCS host_regs:lost:no+response+to+REG_READ \
             host_regs:twice:retransmitted+REG_READ:+1+register \
             host_log:record:EVENT+record host_log:unlogged:confirmed+events+never+logged \
             host_schedule:sram:sram:+write+of host_regs:ttl:IPv4+header host_regs:arp:ARP+reply \
             host_regs:txer:TX_ER+asserted host_regs:bus:dropped+req host_log:gap:GAP+record \
             host_log:time:carries+TIME host_log:logseq:frame+LOG_SEQ \
             host_schedule:early:SRAM+words+not+yet+written host_schedule:readback:read+as \
             host_regs:txen:TX_EN+high+while host_regs:stray:that+no+request+waits+for \
             host_log_reset:overflow:OVERFLOW+records+report

tb-host-broken: $(TB_SIM)
	@mkdir -p $(TB_BROKEN_DIR)
	@failed=0; \
	for entry in $(TB_BREAKS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; kind=$${rest%%:*}; text=$${rest#*:}; text=$${text//+/ }; \
	  log=$(TB_BROKEN_DIR)/$$name.$$kind.log; \
	  timeout $(TB_CASE_TIMEOUT) $(TB_SIM) +case=tests/cases/top/$$name.case +break=$$kind > $$log 2>&1 || true; \
	  if grep -q '^FAIL  top ' $$log && grep -qF "$$text" $$log; then echo "PASS  broken $$name $$kind caught: $$text"; \
	  else echo "FAIL  broken $$name $$kind not caught ($$text)"; failed=1; fi; \
	done; \
	sed -e 's/^at 1000 host sched 0 REFUSED_HALF unconfirmed/at 1000 host sched 0 OK/' \
	  tests/cases/top/host_half_busy.case > $(TB_BROKEN_DIR)/host_half_busy_ok.case; \
	cat tests/cases/top/host_half_busy.case > $(TB_BROKEN_DIR)/host_half_busy_idle.case; \
	echo 'at 500  host sched 1 REFUSED_HALF unconfirmed' >> $(TB_BROKEN_DIR)/host_half_busy_idle.case; \
	for entry in host_half_busy_ok:expected+OK host_half_busy_idle:no+event+of+the+half+is+unconfirmed; do \
	  name=$${entry%%:*}; text=$${entry#*:}; text=$${text//+/ }; log=$(TB_BROKEN_DIR)/$$name.log; \
	  timeout $(TB_CASE_TIMEOUT) $(TB_SIM) +case=$(TB_BROKEN_DIR)/$$name.case > $$log 2>&1 || true; \
	  if grep -q '^FAIL  top ' $$log && grep -qF "$$text" $$log; then echo "PASS  broken $$name caught: $$text"; \
	  else echo "FAIL  broken $$name not caught ($$text)"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# ============================================================================
# PHY management on broken copies
# ============================================================================
# Each copy changes one line of the firmware or of the MDIO master, builds
# the testbench again and runs host_phy, which must fail with the given
# message. Outside CI, because every copy is a full testbench build.
TB_PHY_BROKEN := $(TB_DIR)/phy-broken

.PHONY: tb-phy-broken
tb-phy-broken:
	@mkdir -p $(TB_PHY_BROKEN)
	@set -e; failed=0; \
	broken() { name=$$1; file=$$2; edit=$$3; text=$$4; dir=$(abspath $(TB_PHY_BROKEN))/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/src; \
	  git ls-files -co --exclude-standard | grep -v '^build$$' | xargs cp --parents -t $$dir/src; \
	  sed -i "$$edit" $$dir/src/$$file; \
	  if cmp -s $$dir/src/$$file $$file; then echo "FAIL  broken $$name: the edit does not apply"; failed=1; return; fi; \
	  if ! $(MAKE) -s -C $$dir/src tb-build BUILD=$$dir/build > $$dir/build.log 2>&1; then \
	    echo "FAIL  broken $$name: the copy does not build"; failed=1; return; fi; \
	  timeout $(TB_CASE_TIMEOUT) $$dir/build/tb/obj/tb_top +case=tests/cases/top/host_phy.case > $$dir/run.log 2>&1 || true; \
	  if grep -q '^FAIL  top ' $$dir/run.log && grep -qF "$$text" $$dir/run.log; then \
	    echo "PASS  broken $$name caught: $$text"; \
	  else echo "FAIL  broken $$name not caught ($$text)"; failed=1; fi; }; \
	broken delay firmware/phy.c 's/value & ~(PHY_RX_DELAY | PHY_TX_DELAY)/value \& ~PHY_TX_DELAY/' \
	  'phy: write 2 is page 2 register 21 value 0x1066, expected page 2 register 21 value 0x1046'; \
	broken turnaround rtl/host/mdio_master.sv "s/slot >= 7'(SLOT_TA - 1)/slot >= 7'(SLOT_TA + 1)/" \
	  'phy: MDIO driven by the FPGA and the PHY at once'; \
	broken link-bit rtl/host/mdio_master.sv 's/STATUS_LINK = 4.d2;/STATUS_LINK = 4'"'"'d4;/' \
	  'register 0x04B still 00000002 after 3000 us of polling for 00000003'; \
	test $$failed -eq 0

.PHONY: FORCE
FORCE:
