# ============================================================================
# host.mk  Lint, unit tests and OOC timing of the Ethernet host port
# ============================================================================

HOST_BUILD ?= $(BUILD)/host

HOST_COMMON   := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/joint_reset.sv rtl/common/pulse_sync.sv \
                 rtl/common/handshake_sync.sv rtl/common/fifo_unit_reset.sv rtl/common/cdc_fifo.sv
HOST_CORE_RTL := rtl/host/host_pkg.sv $(HOST_COMMON) rtl/host/host_ram.sv rtl/host/host_rx.sv \
                 rtl/host/host_request_fifo.sv rtl/host/host_ctrl.sv rtl/host/host_write_fifo.sv \
                 rtl/host/host_sram_write.sv \
                 rtl/host/host_pipe.sv rtl/host/host_log.sv rtl/host/host_tx.sv rtl/host/host_core.sv
HOST_RTL      := $(HOST_CORE_RTL) rtl/host/host_rgmii_rx.sv rtl/host/host_rgmii_tx.sv \
                 rtl/host/host_port.sv
HOST_PRIM     := tb/prim/ODDRX1F.sv tb/prim/IDDRX1F.sv tb/unit/host/DP16KD.sv
HOST_CELLS    := $(shell yosys-config --datdir)/ecp5/cells_bb.v
HOST_TRACES   := $(sort $(wildcard tests/cases/host/*.trace))

# ============================================================================
# Lint
# ============================================================================
HOST_LINT_TOPS := host_ram host_rx host_request_fifo host_ctrl host_write_fifo host_sram_write \
                  host_pipe host_log host_tx host_core

# The unit runs use the DP16KD blocks of host_ram, which the image testbench
# replaces by an array.
HOST_CELLS_DEF := -DHOST_RAM_CELLS

.PHONY: host-lint
host-lint:
	@for top in $(HOST_LINT_TOPS); do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall $(HOST_CELLS_DEF) --top-module $$top rtl/host/lint.vlt \
	    tb/unit/host/DP16KD.sv $(HOST_CORE_RTL) > /dev/null; \
	done
	@echo "lint host_port"
	@verilator --lint-only -Wall $(HOST_CELLS_DEF) --top-module host_port rtl/host/lint.vlt $(HOST_PRIM) \
	  $(HOST_RTL) > /dev/null

# ============================================================================
# Unit tests
# ============================================================================
# tb_host sends Ethernet frames over the RGMII pins of the whole port, and
# tb_host_pipe drives the request pipeline alone cycle by cycle, with a
# transmitter that the traces can hold. Both compare every response with the
# reference port of model/host.
HOST_TB_FLAGS   := --cc --exe --build -j 0 -O2 -Wno-fatal -Wno-TIMESCALEMOD $(HOST_CELLS_DEF)
HOST_TB_CFLAGS  := -std=c++17 -O1 -I$(abspath model/host) -I$(abspath tb/unit/host)
HOST_TB_CPP     := $(abspath tb/unit/host/host_bench.cpp model/host/host_port.cpp \
                   model/host/host_trace.cpp)
HOST_TB_DEPS    := tb/unit/host/host_bench.h tb/unit/host/host_bench.cpp model/host/host_port.h \
                   model/host/host_port.cpp model/host/host_trace.h model/host/host_trace.cpp
HOST_WIRE       := $(HOST_BUILD)/wire/obj/Vtb_host
HOST_PIPE       := $(HOST_BUILD)/pipe/obj/Vtb_host_pipe
HOST_SCENARIOS  := arp drops behind registers bulk log status-order resets receive-reset
HOST_PIPE_SEEDS := 1 2 3 4

$(HOST_WIRE): $(HOST_RTL) $(HOST_PRIM) tb/unit/host/tb_host.sv tb/unit/host/tb_host.cpp $(HOST_TB_DEPS)
	@mkdir -p $(@D)
	verilator $(HOST_TB_FLAGS) --top-module tb_host -Mdir $(@D) -CFLAGS "$(HOST_TB_CFLAGS)" \
	  $(HOST_PRIM) $(HOST_RTL) tb/unit/host/tb_host.sv \
	  $(abspath tb/unit/host/tb_host.cpp) $(HOST_TB_CPP) > $(HOST_BUILD)/wire/build.log 2>&1 \
	  || { tail -30 $(HOST_BUILD)/wire/build.log; exit 1; }

HOST_PIPE_RTL := rtl/host/host_pkg.sv rtl/host/host_ram.sv rtl/host/host_pipe.sv tb/unit/host/DP16KD.sv

$(HOST_PIPE): $(HOST_PIPE_RTL) tb/unit/host/tb_host_pipe.sv tb/unit/host/tb_host_pipe.cpp $(HOST_TB_DEPS)
	@mkdir -p $(@D)
	verilator $(HOST_TB_FLAGS) --top-module tb_host_pipe -Mdir $(@D) -CFLAGS "$(HOST_TB_CFLAGS)" \
	  $(HOST_PIPE_RTL) tb/unit/host/tb_host_pipe.sv \
	  $(abspath tb/unit/host/tb_host_pipe.cpp) $(HOST_TB_CPP) > $(HOST_BUILD)/pipe/build.log 2>&1 \
	  || { tail -30 $(HOST_BUILD)/pipe/build.log; exit 1; }

# Each run writes its own log, and a run that exits with an error, prints no
# verdict or finds no trace counts as failed.
HOST_RESULTS := $(HOST_BUILD)/results/wire-traces.log \
                $(addprefix $(HOST_BUILD)/results/wire-,$(addsuffix .log,$(HOST_SCENARIOS))) \
                $(addprefix $(HOST_BUILD)/results/pipe-seed,$(addsuffix .log,$(HOST_PIPE_SEEDS)))

$(HOST_BUILD)/results/wire-traces.log: $(HOST_WIRE) $(HOST_TRACES) FORCE
	@mkdir -p $(@D)
	@test -n "$(HOST_TRACES)" || { echo "FAIL no traces in tests/cases/host" > $@; exit 0; }
	@$(HOST_WIRE) $(HOST_TRACES) > $@ 2>&1 || true

$(HOST_BUILD)/results/wire-%.log: $(HOST_WIRE) FORCE
	@mkdir -p $(@D)
	@$(HOST_WIRE) +scenario=$* > $@ 2>&1 || true

$(HOST_BUILD)/results/pipe-seed%.log: $(HOST_PIPE) $(HOST_TRACES) FORCE
	@mkdir -p $(@D)
	@test -n "$(HOST_TRACES)" || { echo "FAIL no traces in tests/cases/host" > $@; exit 0; }
	@$(HOST_PIPE) +seed=$* $(HOST_TRACES) > $@ 2>&1 || true

.PHONY: host-unit-test
host-unit-test: host-lint $(HOST_RESULTS)
	@failed=0; for log in $(HOST_RESULTS); do \
	  grep -E '^(PASS|FAIL) ' $$log || true; \
	  if [ "$$(tail -n 1 $$log)" != "PASS" ]; then \
	    echo "FAIL $$(basename $$log .log)"; grep -E '^     ' $$log | head -20; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "host unit tests: $(words $(HOST_RESULTS)) runs passed"

# ============================================================================
# Broken copies
# ============================================================================
# Each copy clears one rule of the port and the unit test must fail on it.
HOST_BROKEN := $(HOST_BUILD)/broken

.PHONY: host-broken-test
host-broken-test: $(HOST_PIPE)
	@mkdir -p $(HOST_BROKEN)
	@set -e; \
	broken() { name=$$1; file=$$2; edit=$$3; tb=$$4; shift 4; dir=$(HOST_BROKEN)/$$name; \
	  mkdir -p $$dir; sed "$$edit" rtl/host/$$file > $$dir/$$file; \
	  if cmp -s $$dir/$$file rtl/host/$$file; then echo "FAIL $$name: the edit does not apply"; exit 1; fi; \
	  sources=""; for source in $(HOST_RTL); do \
	    if [ "$$(basename $$source)" = "$$file" ]; then sources="$$sources $$dir/$$file"; \
	    else sources="$$sources $$source"; fi; done; \
	  if [ $$tb = pipe ]; then \
	    verilator $(HOST_TB_FLAGS) --top-module tb_host_pipe -Mdir $$dir/obj -CFLAGS "$(HOST_TB_CFLAGS)" \
	      rtl/host/host_pkg.sv rtl/host/host_ram.sv tb/unit/host/DP16KD.sv $$dir/host_pipe.sv \
	      tb/unit/host/tb_host_pipe.sv \
	      $(abspath tb/unit/host/tb_host_pipe.cpp) $(HOST_TB_CPP) > $$dir/build.log 2>&1; \
	    run=$$dir/obj/Vtb_host_pipe; \
	  else \
	    verilator $(HOST_TB_FLAGS) --top-module tb_host -Mdir $$dir/obj -CFLAGS "$(HOST_TB_CFLAGS)" \
	      $(HOST_PRIM) $$sources tb/unit/host/tb_host.sv \
	      $(abspath tb/unit/host/tb_host.cpp) $(HOST_TB_CPP) > $$dir/build.log 2>&1; \
	    run=$$dir/obj/Vtb_host; \
	  fi; \
	  if $$run "$$@" > $$dir/run.log 2>&1; then echo "FAIL $$name: the unit test passed"; exit 1; fi; \
	  grep -q '^FAIL' $$dir/run.log || { echo "FAIL $$name: no failure reported"; exit 1; }; \
	  echo "PASS $$name: $$(grep -c '^FAIL ' $$dir/run.log) runs failed"; }; \
	broken decode-stall host_pipe.sv 's/d_valid & x_free & ~new_ahead;/d_valid \& x_free;/' \
	  pipe $(HOST_TRACES); \
	broken buffer-stall host_pipe.sv "s/if (readers\[~cache_ptr\] == 2'd0) begin/if (1'b1) begin/" \
	  pipe $(HOST_TRACES); \
	broken decode-stall-wire host_pipe.sv 's/d_valid & x_free & ~new_ahead;/d_valid \& x_free;/' \
	  wire +scenario=behind; \
	broken fcs-check host_rx.sv "s/fcs_ok     <= fcs_crc == CRC_RESIDUE;/fcs_ok     <= 1'b1;/" \
	  wire +scenario=drops; \
	broken slot-release host_request_fifo.sv 's/if (release_valid) released/if (!rst_eth_tx_n) released/' \
	  wire +scenario=bulk; \
	broken table-query-word host_pipe.sv "s/ : op_table ? 12'd0 : x_address;/ : x_address;/" \
	  pipe $(HOST_TRACES); \
	broken log-wait-ack host_log.sv 's/(sending \&\& !sending_ack)/sending/' \
	  wire +scenario=log; \
	broken receive-reset-at-once host_core.sv 's/\.rst_n(rst_eth_tx_n), \.d(rst_eth_tx_n \& rst_eth_rx_n)/.rst_n(rst_eth_rx_n), .d(rst_eth_tx_n)/' \
	  wire +scenario=receive-reset

# ============================================================================
# Out-of-context timing
# ============================================================================
# host_core is placed and routed alone on four seeds side by side, without
# the RGMII DDR cells, which need real I/O sites. Targets are the domain
# clock plus a third: clk_eth_tx and clk_eth_rx 166 MHz, clk_sram 133 MHz and clk_ctrl
# 67 MHz.
HOST_OOC       := $(HOST_BUILD)/ooc
HOST_OOC_SEEDS := 1 2 3 4

$(HOST_OOC)/host_core.json: $(HOST_CORE_RTL) rtl/host/DP16KD.v
	@mkdir -p $(@D)
	yosys -q -l $(HOST_OOC)/yosys.log \
	  -p "read_slang -D SYNTHESIS --empty-blackboxes $(HOST_CELLS) rtl/host/DP16KD.v $(HOST_CORE_RTL) --top host_core" \
	  -p "synth_ecp5 -nowidelut -top host_core" \
	  -p "tee -o $(HOST_OOC)/host_core.stat stat" \
	  -p "write_json $@"
	printf 'ctx.addClock("clk_eth_tx", 166)\nctx.addClock("clk_eth_rx", 166)\nctx.addClock("clk_sram", 133)\nctx.addClock("clk_ctrl", 67)\n' \
	  > $(HOST_OOC)/clocks.py

$(HOST_OOC)/host_core-s%.log: $(HOST_OOC)/host_core.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --tmg-ripup \
	  --json $< --pre-pack $(HOST_OOC)/clocks.py --seed $* \
	  --report $(HOST_OOC)/host_core-s$*.json --log $@ > /dev/null 2>&1 \
	  || grep -q '^ERROR: Max frequency' $@

.PHONY: host-ooc
host-ooc: $(foreach seed,$(HOST_OOC_SEEDS),$(HOST_OOC)/host_core-s$(seed).log)
	@for log in $^; do \
	  echo "$$(basename $$log .log): $$(grep 'Max frequency' $$log | tail -n 4 \
	    | sed 's/.*clock //; s/ at [0-9.]* MHz)//; s/ (/ /' | tr '\n' ' ')"; \
	done | tee $(HOST_OOC)/summary.txt
	@grep -E 'LUT4|CCU2C|DP16KD|TRELLIS_FF|TRELLIS_DPR16X4|MULT18' $(HOST_OOC)/host_core.stat
	@! grep FAIL $(HOST_OOC)/summary.txt > /dev/null
