// ============================================================================
// lint.vlt  Verilator waivers of the top level and clocking
// ============================================================================

`verilator_config

// Primitive models are behavioural timing code, not RTL
lint_off -file "*tb/prim/*.sv"
lint_off -rule ZERODLY -file "*tb/prim/*.sv"

// The primitive models carry a timescale, the RTL does not
lint_off -rule TIMESCALEMOD

// Status outputs of primitives and shared modules that are not needed
lint_off -rule PINCONNECTEMPTY -file "*rtl/clk/*.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/*.sv"

// Link control samples the link domain resets to see a reset from elsewhere
lint_off -rule SYNCASYNCNET -file "*rtl/top/dp_top.sv" -match "*'dp_top.rst_gear_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/dp_top.sv" -match "*'dp_top.rst_core_n'*"

// Shared constants that a unit linted alone does not use
lint_off -rule UNUSEDPARAM -file "*dp_pkg.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/top/dp_top.sv" -match "*'dp_top.core_arst_n'*"

// The host port and the log FIFO synchronize other domains' resets as data
lint_off -rule SYNCASYNCNET -file "*rtl/top/dp_top.sv" -match "*'dp_top.rst_ctrl_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/dp_top.sv" -match "*'dp_top.rst_eth_tx_n'*"
