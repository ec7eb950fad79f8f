`verilator_config

// The ECP5 primitives are read as yosys's empty blackbox models, so that lint
// sees the same ports and parameters as synthesis. Their bodies are empty by
// design and every lint rule is off for that file.
lint_off -file "*/yosys/ecp5/cells_bb.v"

// The package carries sizes and CRC helpers shared with the testbench and the
// model. Those that no synthesized unit uses are not dead code.
lint_off -rule UNUSEDPARAM -file "*rtl/common/l1tt_pkg.sv"
lint_off -rule UNUSEDLOOP -file "*rtl/common/l1tt_pkg.sv"
