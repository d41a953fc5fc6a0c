// ============================================================================
// lint.vlt  Verilator waivers of the host port
// ============================================================================

`verilator_config

// Status outputs of shared modules that a user does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*/host_core.sv"

// VERSION is decided in decode and not looked at again in execute
lint_off -rule UNUSEDSIGNAL -file "*/host_pipe.sv" -match "*'x_request'*"

// The transmitter reads every job field except the buffer flag, which only
// the pipeline needs
lint_off -rule UNUSEDSIGNAL -file "*/host_tx.sv" -match "*'job'*"

// Shared constants, every unit uses only some of them
lint_off -rule UNUSEDPARAM -file "*/host_pkg.sv"

// Behavioural models of the vendor DDR cells, read only to give the pins
// their drivers
lint_off -file "*tb/prim/ODDRX1F.sv"
lint_off -file "*tb/prim/IDDRX1F.sv"
lint_off -file "*tb/unit/host/DP16KD.sv"

// Port A of each block RAM only writes, so its read data is left open
lint_off -rule UNUSEDSIGNAL -file "*/host_ram.sv" -match "*'unused_a'*"

// The upper block of a word carries 14 of its 18 bits
lint_off -rule UNUSEDSIGNAL -file "*/host_ram.sv" -match "*'data_b'*"

// Bits 31:27 of a register write carry no field of the MDIO master
lint_off -rule UNUSEDSIGNAL -file "*/mdio_master.sv" -match "*'reg_wdata'*"

// Resets of other domains synchronized as data
lint_off -rule SYNCASYNCNET -file "*/host_core.sv" -match "*'rst_eth_tx_n'*"
lint_off -rule SYNCASYNCNET -file "*/host_core.sv" -match "*'rst_ctrl_n'*"
lint_off -rule SYNCASYNCNET -file "*/host_port.sv" -match "*'rst_eth_tx_n'*"
lint_off -rule SYNCASYNCNET -file "*/host_port.sv" -match "*'rst_ctrl_n'*"
