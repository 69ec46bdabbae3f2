`verilator_config

// The shared package holds fields that only the band reads
lint_off -rule UNUSEDPARAM -file "*rtl/csc_pkg.sv"

// The clock gate model carries the name of the cell it stands for
lint_off -rule DECLFILENAME -file "*tests/tile/icg_model.sv"
