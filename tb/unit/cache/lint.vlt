`verilator_config
// Package constants used by other units.
lint_off -rule UNUSEDPARAM -file "*/rtl/common/hr_pkg.sv"
