# ============================================================================
# cpu.mk  Control processor firmware, lint, unit tests and OOC timing
# ============================================================================

CPU_BUILD     ?= $(BUILD)/cpu
FW_BUILD      ?= $(BUILD)/firmware
RISCV_PREFIX  ?= riscv64-unknown-elf-
VERILATOR     ?= verilator
YOSYS         ?= yosys
NEXTPNR       ?= nextpnr-ecp5

CPU_RAM_WORDS := 2048
CPU_COMMON    := rtl/common/sync_bits.sv
CPU_RTL       := rtl/cpu/cpu_core.sv rtl/cpu/cpu_memory.sv rtl/cpu/cpu_spi.sv rtl/cpu/cpu_hpd.sv \
                 rtl/cpu/cpu_aux.sv rtl/cpu/cpu_unit.sv
CPU_SIM       := $(VERILATOR) --binary --timing -j 0 -Wno-fatal -Wno-TIMESCALEMOD \
                 -Wno-MULTIDRIVEN -Wno-BLKSEQ

# ============================================================================
# Firmware
# ============================================================================
FW_SRCS  := firmware/start.S firmware/main.c firmware/link.c firmware/aux.c firmware/card.c \
            firmware/phy.c
FW_FLAGS := -march=rv32i -mabi=ilp32 -Os -std=c11 -Wall -Wextra -Werror \
            -ffunction-sections -fdata-sections --specs=picolibc.specs
FW_LINK  := -nostartfiles -T firmware/cpu.ld -Wl,--gc-sections -Wl,--no-warn-rwx-segments
FW_HEX   := $(FW_BUILD)/firmware.hex

.PHONY: firmware
firmware: $(FW_HEX)

$(FW_BUILD)/firmware.elf: $(FW_SRCS) $(wildcard firmware/*.h) firmware/cpu.ld
	@mkdir -p $(@D)
	$(RISCV_PREFIX)gcc $(FW_FLAGS) $(FW_LINK) -Wl,-Map=$(FW_BUILD)/firmware.map $(FW_SRCS) -o $@
	$(RISCV_PREFIX)size $@

$(FW_HEX): $(FW_BUILD)/firmware.elf firmware/make_hex.py
	$(RISCV_PREFIX)objcopy -O binary $< $(FW_BUILD)/firmware.bin
	python3 firmware/make_hex.py $(FW_BUILD)/firmware.bin $@ --words $(CPU_RAM_WORDS)

# ============================================================================
# Lint
# ============================================================================
.PHONY: cpu-lint
cpu-lint:
	@for top in cpu_core cpu_memory cpu_spi cpu_hpd cpu_aux cpu_unit; do \
	  echo "lint $$top"; \
	  $(VERILATOR) --lint-only -Wall --top-module $$top rtl/cpu/lint.vlt \
	    $(CPU_COMMON) $(CPU_RTL) || exit 1; \
	done

# ============================================================================
# Unit tests
# ============================================================================
# The instruction tests run on the core alone and are compared word for
# word with the reference model. The firmware test runs the real image on
# the whole unit against the sink and card models.
ISA_TESTS := isa illegal misaligned
ISA_CC    := $(RISCV_PREFIX)gcc -march=rv32i -mabi=ilp32 -nostdlib -Wl,--no-warn-rwx-segments \
             -T tb/unit/cpu/isa_test.ld
CPU_SEEDS := 1 2 3

$(CPU_BUILD)/isa.elf: tb/unit/cpu/isa_test.S tb/unit/cpu/isa_test.ld
	@mkdir -p $(@D)
	$(ISA_CC) $< -o $@

$(CPU_BUILD)/illegal.elf: tb/unit/cpu/trap_test.S tb/unit/cpu/isa_test.ld
	@mkdir -p $(@D)
	$(ISA_CC) $< -o $@

$(CPU_BUILD)/misaligned.elf: tb/unit/cpu/trap_test.S tb/unit/cpu/isa_test.ld
	@mkdir -p $(@D)
	$(ISA_CC) -DMISALIGNED $< -o $@

$(CPU_BUILD)/%.hex: $(CPU_BUILD)/%.elf firmware/make_hex.py
	$(RISCV_PREFIX)objcopy -O binary $< $(CPU_BUILD)/$*.bin
	python3 firmware/make_hex.py $(CPU_BUILD)/$*.bin $@ --words $(CPU_RAM_WORDS)

TB_CPU_CORE := rtl/cpu/cpu_core.sv rtl/cpu/cpu_memory.sv tb/unit/cpu/tb_cpu_core.sv

$(CPU_BUILD)/tb_cpu_core/sim: $(TB_CPU_CORE)
	@mkdir -p $(@D)
	$(CPU_SIM) --top-module tb_cpu_core -Mdir $(@D) -o sim $^ > $(@D)/build.log 2>&1 \
	  || { cat $(@D)/build.log; exit 1; }

# The Icarus copy runs with four-state values
$(CPU_BUILD)/tb_cpu_core/sim.vvp: $(TB_CPU_CORE)
	@mkdir -p $(@D)
	iverilog -g2012 -s tb_cpu_core -o $@ $^ > $(@D)/iverilog.log 2>&1 \
	  || { cat $(@D)/iverilog.log; exit 1; }

TB_CPU_UNIT := rtl/dp_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/joint_reset.sv \
               rtl/common/pulse_sync.sv rtl/common/handshake_sync.sv rtl/top/ctrl_regs.sv \
               rtl/top/link_sequencer.sv $(CPU_RTL) tb/unit/cpu/tb_card.sv \
               tb/unit/cpu/tb_dp_sink.sv tb/unit/cpu/tb_cpu_unit.sv

$(CPU_BUILD)/tb_cpu_unit/sim: $(TB_CPU_UNIT)
	@mkdir -p $(@D)
	$(CPU_SIM) --top-module tb_cpu_unit -Mdir $(@D) -o sim $^ > $(@D)/build.log 2>&1 \
	  || { cat $(@D)/build.log; exit 1; }

.PHONY: cpu-unit-test cpu-isa-test cpu-firmware-test
cpu-unit-test: cpu-lint cpu-isa-test cpu-firmware-test

cpu-isa-test: $(CPU_BUILD)/tb_cpu_core/sim $(CPU_BUILD)/tb_cpu_core/sim.vvp \
              $(ISA_TESTS:%=$(CPU_BUILD)/%.hex)
	@log=$(CPU_BUILD)/isa-icarus.log; \
	vvp -n $(CPU_BUILD)/tb_cpu_core/sim.vvp +program=$(CPU_BUILD)/isa.hex \
	  +dump=$(CPU_BUILD)/isa-icarus.dump > $$log 2>&1 || { cat $$log; echo "FAIL cpu_core icarus"; exit 1; }; \
	grep -q '^PASS$$' $$log || { cat $$log; echo "FAIL cpu_core icarus"; exit 1; }; \
	python3 tb/unit/cpu/rv32i_model.py $(CPU_BUILD)/isa.hex $(CPU_BUILD)/isa-icarus.dump >> $$log 2>&1 \
	  || { cat $$log; echo "FAIL cpu_core icarus"; exit 1; }; \
	echo "cpu_core isa (icarus): $$(grep -h 'halted after' $$log), $$(tail -1 $$log)"
	@for test in $(ISA_TESTS); do \
	  trap=$$([ $$test = isa ] && echo 0 || echo 1); \
	  log=$(CPU_BUILD)/$$test.log; \
	  $(CPU_BUILD)/tb_cpu_core/sim +program=$(CPU_BUILD)/$$test.hex +dump=$(CPU_BUILD)/$$test.dump \
	    +trap=$$trap > $$log 2>&1 || { cat $$log; echo "FAIL cpu_core $$test"; exit 1; }; \
	  grep -q '^PASS$$' $$log || { cat $$log; echo "FAIL cpu_core $$test"; exit 1; }; \
	  python3 tb/unit/cpu/rv32i_model.py $(CPU_BUILD)/$$test.hex $(CPU_BUILD)/$$test.dump \
	    $$([ $$trap = 1 ] && echo --trap) >> $$log 2>&1 \
	    || { cat $$log; echo "FAIL cpu_core $$test"; exit 1; }; \
	  echo "cpu_core $$test: $$(grep -h 'halted after' $$log), $$(tail -1 $$log)"; \
	done

cpu-firmware-test: $(CPU_BUILD)/tb_cpu_unit/sim $(FW_HEX)
	@for seed in $(CPU_SEEDS); do \
	  log=$(CPU_BUILD)/tb_cpu_unit/seed$$seed.log; \
	  $(CPU_BUILD)/tb_cpu_unit/sim +firmware=$(FW_HEX) +seed=$$seed > $$log 2>&1 \
	    || { tail -30 $$log; echo "FAIL cpu_unit seed $$seed"; exit 1; }; \
	  grep -q '^PASS$$' $$log || { tail -30 $$log; echo "FAIL cpu_unit seed $$seed"; exit 1; }; \
	  echo "cpu_unit seed $$seed: $$(grep -h '^cpu_unit' $$log | sed 's/^cpu_unit //' | paste -sd ';')"; \
	done

# ============================================================================
# Out-of-context timing
# ============================================================================
# clk_ctrl runs at 50 MHz and is timed at 75 MHz, a third above. The unit
# carries the firmware image, so its EBR initial values are real.
CPU_OOC_UNITS := cpu_core cpu_unit
CPU_OOC_SEEDS := 1 2 3
CPU_OOC_MHZ   := 75
CPU_OOC       := $(CPU_BUILD)/ooc

$(CPU_OOC)/%.json: $(CPU_COMMON) $(CPU_RTL) $(FW_HEX)
	@mkdir -p $(@D)
	echo 'yosys read_slang -D "CPU_FIRMWARE=\"$(FW_HEX)\"" $(CPU_COMMON) $(CPU_RTL) --top $*; \
	  yosys synth_ecp5 -nowidelut -top $*; \
	  yosys tee -o $(CPU_OOC)/$*.stat stat; \
	  yosys write_json $@' | $(YOSYS) -q -l $(CPU_OOC)/$*.yosys.log -c /dev/stdin
	echo 'ctx.addClock("clk_ctrl", $(CPU_OOC_MHZ))' > $(CPU_OOC)/$*.clocks.py

# cpu_ooc_pnr: unit, seed
define cpu_ooc_pnr
$(CPU_OOC)/$(1)-s$(2).pnr.log: $(CPU_OOC)/$(1).json
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $$< --pre-pack $(CPU_OOC)/$(1).clocks.py \
	  --seed $(2) --report $(CPU_OOC)/$(1)-s$(2).pnr.json --log $$@ > /dev/null 2>&1 \
	  || grep -q '^ERROR: Max frequency' $$@
endef

$(foreach unit,$(CPU_OOC_UNITS),$(foreach seed,$(CPU_OOC_SEEDS),$(eval $(call cpu_ooc_pnr,$(unit),$(seed)))))

.PHONY: cpu-ooc
cpu-ooc: $(foreach unit,$(CPU_OOC_UNITS),$(foreach seed,$(CPU_OOC_SEEDS),$(CPU_OOC)/$(unit)-s$(seed).pnr.log))
	@for log in $^; do \
	  echo "$$(basename $$log .pnr.log): $$(grep 'Max frequency for clock' $$log | tail -1 \
	    | sed 's/.*clock //')"; \
	done | tee $(CPU_OOC)/summary.txt
	@! grep FAIL $(CPU_OOC)/summary.txt > /dev/null

# ============================================================================
# Planted faults
# ============================================================================
# Each copy carries one fault in the core, a peripheral or the firmware, and
# the unit test named for it must fail.
.PHONY: cpu-fault-check
cpu-fault-check:
	python3 tb/unit/cpu/plant_faults.py $(CPU_BUILD)/faults
