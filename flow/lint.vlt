// ============================================================================
// lint.vlt : Verilator lint waivers, each with its reason
// ============================================================================

`verilator_config

// Port lists of device primitives for synthesis; they have no bodies
lint_off -file "*ecp5_prims.sv"

// Unused outputs (PLL taps, statistics) are left open on purpose
lint_off -rule PINCONNECTEMPTY

// Package constants serve the model, testbenches and the second release
lint_off -rule UNUSEDPARAM -file "*cheju_pkg.sv"

// The dictionary read port idles until the second release
lint_off -rule UNUSEDSIGNAL -file "*window_copy.sv" -match "*dict_*"

// Register addresses are word aligned, and reserved storage-header flag bits
// and the upper half of PAUSE_QUANTA writes are ignored by definition
lint_off -rule UNUSEDSIGNAL -file "*mac_framing.sv" -match "*reg_addr*"
lint_off -rule UNUSEDSIGNAL -file "*mac_framing.sv" -match "*flags*"
lint_off -rule UNUSEDSIGNAL -file "*mac_tx_unit.sv" -match "*reg_wdata*"
