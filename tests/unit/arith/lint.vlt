`verilator_config
// The package's sizing constants serve other partition blocks, so a unit lint sees them unused
lint_off -rule UNUSEDPARAM -file "*ulc_pkg.sv"
