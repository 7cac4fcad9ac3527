// ----------------------------------------------------------------------
// waivers.vlt   Lint waivers of the RTL
// ----------------------------------------------------------------------

`verilator_config

// Chains are stitched after placement, so the RTL reads no scan input.
lint_off -rule UNUSEDSIGNAL -file "*rtl/elster_prach.sv" -match "*'scan_in'"

// Assertion enable starts at 0 for a random start state, and synthesis drops it.
lint_off -rule PROCASSINIT -file "*rtl/fit.sv" -match "*'checks_armed'"

// Assertion enable starts at 0 for a random start state, and synthesis drops it.
lint_off -rule PROCASSINIT -file "*rtl/combine.sv" -match "*'checks_armed'"

// Only the low byte of each root product feeds the remainder, and synthesis drops the rest.
lint_off -rule UNUSEDSIGNAL -file "*rtl/ingest.sv" -match "*'root_product*'*"
