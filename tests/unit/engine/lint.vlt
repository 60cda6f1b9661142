`verilator_config

// The shared package serves every unit, so a unit alone leaves most of it unused
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/mantelet_pkg.sv"

// The testbench drives from tasks with nonblocking assignments on purpose
lint_off -rule INITIALDLY -file "*tests/unit/engine/engine_tb.sv"
