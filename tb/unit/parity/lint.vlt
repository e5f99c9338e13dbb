`verilator_config
// Package constants serve other units, so they are unused when this unit is linted alone.
lint_off -rule UNUSEDPARAM -file "*/rtl/common/hr_pkg.sv"
// The read-only scrub of the simple dual-port wrapper leaves its capture and write-back strobes unread.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/common/ecc_ram_sdp.sv" -match "*scrub_*"
