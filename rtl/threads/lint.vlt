`verilator_config

// The shared packages serve every unit, so one unit alone leaves most of them unused
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/mantelet_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/engine/engine_pkg.sv"

// A wait never lasts 65,536 flits before its time-out is found, so 16 bits of TIME are kept
lint_off -rule UNUSEDSIGNAL -file "*rtl/threads/thread_array.sv" -match "*inbound_time*"
