# ============================================================================
# ring.mk  Broken copies of the checkpoint ring for the top-level checks
# ============================================================================

RING_DIR := $(BUILD)/ring

# Each copy changes one or two lines of one RTL file and must fail its case
# with the given message. seek_key switches the restart key with a copy of
# the core start 25 clk_ctrl cycles late, so it moves while the prefetch
# seeks, which waits for the lanes' mark load. position_mark compares the mark with
# the head's position, as the marks were held before they became keys.
# mark_wrap drops the guard for a mark in iteration 0, marker_delay marks
# the resume one word late, and resume_lost never writes the RESUME record,
# so every record of the resumed run comes ahead of it. mark_live gives the
# lanes the marks in clk_ctrl instead of their copies, and mark_early answers
# a mark load without waiting for the issue FIFOs to drain.
#
# A case named with RING_VARY runs as a copy edited by that sed script.
# mark_early needs an issue entry still unlogged at the load request, so its
# copy skews lane 0 by 856 symbols and resets clk_sram for 20 cycles just
# after an event of lane 0. The intact design fails that copy too, with the
# plays that fall due during the longer wait retired LATE, which the case
# does not expect, but never with the message of mark_early.
RING_BROKEN := seek_key position_mark mark_wrap marker_delay resume_lost mark_live mark_early

RING_EDIT_seek_key      := rtl/top/checkpoint_ring.sv:s/assign restart_key      = (restart_resume \&\& chosen.key.valid)/assign restart_key      = (restart_resume \&\& chosen.key.valid \&\& core_running)/; s/sync_bits u_core_sync (/sync_bits \#(.STAGES(25)) u_core_sync (/
RING_CASE_seek_key      := reseat_frame_start
RING_FAIL_seek_key      := restart key changed

RING_EDIT_position_mark := rtl/sched/sched_lane.sv:s/below_mark  <= mark_key.valid \&\& key_not_above;/below_mark  <= mark_key.valid \&\& head.pos <= 48'\''(mark_key.iteration) * 48'\''d1000000 + 48'\''d1000;/
RING_CASE_position_mark := resume_log_late
RING_FAIL_position_mark := confirmed events never logged

RING_EDIT_mark_wrap     := rtl/sched/sched_lane.sv:s/key_not_above = mark_after_first \&\& (previous_iteration/key_not_above = (previous_iteration/
RING_CASE_mark_wrap     := resume_log_loop
RING_FAIL_mark_wrap     := records missing from the log

RING_EDIT_marker_delay  := rtl/top/dp_top.sv:s/localparam int FLAG_DELAY = 14;/localparam int FLAG_DELAY = 15;/
RING_CASE_marker_delay  := reseat_frame_start
RING_FAIL_marker_delay  := resume marker delay differs

RING_EDIT_resume_lost   := rtl/log/log_builder.sv:s/assign resume_due = resume_wait \& confirm_valid \& confirm_head.resume;/assign resume_due = 1'\''b0;/
RING_CASE_resume_lost   := resume_log_late
RING_FAIL_resume_lost   := ahead of its RESUME record

RING_EDIT_mark_live     := rtl/sched/sched_top.sv:s/\.mark_key       (lane_mark),/.mark_key       (mark_key),/
RING_CASE_mark_live     := reset_sram_alone
RING_FAIL_mark_live     := mark copy changed

RING_EDIT_mark_early    := rtl/sched/sched_marks.sv:s/assign answer_send = waiting \& core_running \& log_idle \& idle_last \& ~answer_busy;/assign answer_send = waiting \& core_running \& ~answer_busy;/
RING_CASE_mark_early    := reset_sram_alone
RING_VARY_mark_early    := s/^skew .*/skew         856 47 8 62/; s/^at 3000  reset sram 200/at 1690  reset sram 20/
RING_FAIL_mark_early    := marks loaded while lane

$(RING_DIR)/%/tb_top: $(RTL_SRCS) $(wildcard rtl/gen/*.svh) $(TB_PRIM) $(TB_SV) tb/top/tb_main.cpp \
                      $(TB_CHECK) $(TB_HDRS) $(DPMODEL_LIB) $(FW_HEX)
	@mkdir -p $(@D)/rtl
	@edit='$(RING_EDIT_$*)'; file=$${edit%%:*}; copy=$(@D)/rtl/$$(basename $$file); \
	  cp $$file $$copy; sed -i -e "$${edit#*:}" $$copy; \
	  if cmp -s $$file $$copy; then echo "FAIL ring broken copy $* is unchanged"; exit 1; fi
	@sources=""; for file in $(TB_RTL); do \
	  copy=$(@D)/rtl/$$(basename $$file); \
	  if [ -f $$copy ]; then sources="$$sources $$copy"; else sources="$$sources $$file"; fi; \
	done; \
	verilator $(TB_VFLAGS) -DCPU_FIRMWARE='"$(abspath $(FW_HEX))"' -Mdir $(@D)/obj -o ../tb_top \
	  -CFLAGS "$(TB_CFLAGS)" -LDFLAGS "$(DPMODEL_LIB)" $(TB_PRIM) $$sources \
	  $(TB_SV) $(abspath tb/top/tb_main.cpp $(TB_CHECK)) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

.PHONY: tb-ring-broken
tb-ring-broken: $(foreach name,$(RING_BROKEN),$(RING_DIR)/$(name)/tb_top)
	@$(foreach name,$(RING_BROKEN), \
	  log=$(RING_DIR)/$(name)/run.log; file=tests/cases/top/$(RING_CASE_$(name)).case; \
	  if [ -n "$(RING_VARY_$(name))" ]; then \
	    sed -e "$(RING_VARY_$(name))" $$file > $(RING_DIR)/$(name)/$(RING_CASE_$(name)).case; \
	    file=$(RING_DIR)/$(name)/$(RING_CASE_$(name)).case; fi; \
	  timeout $(TB_CASE_TIMEOUT) $(RING_DIR)/$(name)/tb_top +case=$$file > $$log 2>&1 || true; \
	  if grep -q "^PASS  top" $$log; then echo "FAIL ring broken copy $(name) passed $(RING_CASE_$(name))"; exit 1; fi; \
	  grep -q "$(RING_FAIL_$(name))" $$log || \
	    { tail -5 $$log; echo "FAIL ring broken copy $(name) did not fail with: $(RING_FAIL_$(name))"; exit 1; }; \
	  echo "PASS ring broken copy $(name) fails $(RING_CASE_$(name)): $$(grep -m1 "$(RING_FAIL_$(name))" $$log \
	    | sed 's/^ *//' | cut -c1-120)";)
