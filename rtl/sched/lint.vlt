// ============================================================================
// lint.vlt  Verilator waivers of the schedule path
// ============================================================================

`verilator_config

// Shared constants, every unit uses only some of them
lint_off -rule UNUSEDPARAM -file "*/dp_pkg.sv"

// Status outputs of shared modules that a user does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*/sched_*.sv"

// The mark load sees a core stop through a synchronized copy of its reset
lint_off -rule SYNCASYNCNET -file "*/sched_marks.sv" -match "*'rst_core_n'*"
lint_off -rule SYNCASYNCNET -file "*/sched_top.sv" -match "*'rst_core_n'*"
