`verilator_config
// The shared package carries constants for other units.
lint_off -rule UNUSEDPARAM -file "*hr_pkg.sv"

// The sense and drive structs are whole words to the linter, which then reports a loop through
// them that no single bit forms. The project lint waives the rule too.
lint_off -rule UNOPTFLAT
