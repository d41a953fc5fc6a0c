// ============================================================================
// lint.vlt  Verilator waivers of the event log
// ============================================================================

`verilator_config

// Shared constants, every unit uses only some of them
lint_off -rule UNUSEDPARAM -file "*/dp_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/log_pkg.sv"

// The issued bit and the tag valid bit select the record, they are not in it
lint_off -rule UNUSEDSIGNAL -file "*/log_builder.sv" -match "*_entry'*"
lint_off -rule UNUSEDSIGNAL -file "*/log_builder.sv" -match "*'pair_tag'*"

// Resets of other domains synchronized as data
lint_off -rule SYNCASYNCNET -file "*/log_fifo.sv" -match "*'wr_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*/event_log.sv" -match "*'rst_core_n'*"
lint_off -rule SYNCASYNCNET -file "*/event_log.sv" -match "*'rst_ctrl_n'*"
