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
lint_off -rule UNUSEDSIGNAL -file "*mac_regs.sv" -match "*reg_addr*"
lint_off -rule UNUSEDSIGNAL -file "*mac_framing.sv" -match "*flags*"
lint_off -rule UNUSEDSIGNAL -file "*mac_tx_unit.sv" -match "*reg_wdata*"

// The pipeline reset is asserted asynchronously and released synchronously
// by its reset_sync, so dec_clk units may sample it either way
lint_off -rule SYNCASYNCNET -file "*cheju_top.sv" -match "*pipe_rst_dec*"

// Lane fields wider than their use: flag bits checked as a group, table
// entries and shifted windows whose other bits feed other stages, the burst
// offset of a start position, and the last-word flag that the word count
// makes redundant
lint_off -rule UNUSEDSIGNAL -file "*lane_decode.sv" -match "*Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*lane_fetch.sv" -match "*start_pos*"
lint_off -rule UNUSEDSIGNAL -file "*lane_fetch.sv" -match "*rd_data_last*"

// The pipeline reset is also shown on led[3], so it is sampled as data by
// the LED register in its own mem_clk domain
lint_off -rule SYNCASYNCNET -file "*cheju_top.sv" -match "*pipe_rst_mem*"
