`verilator_config
// The shared package carries constants for other units.
lint_off -rule UNUSEDPARAM -file "*hr_pkg.sv"
