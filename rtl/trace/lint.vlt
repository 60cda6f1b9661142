`verilator_config

// The synchronizers start at their configuration values, which the device loads
lint_off -rule PROCASSINIT -file "*rtl/common/*.sv"
