`verilator_config
// Shared package constants serve other units.
lint_off -rule UNUSEDPARAM -file "*hr_pkg.sv"
