`verilator_config

// The shared packages serve every unit, so the cache alone leaves much of them unused
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/mantelet_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/engine/engine_pkg.sv"
