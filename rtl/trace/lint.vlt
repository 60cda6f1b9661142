`verilator_config

// The synchronizers start at their configuration values, which the device loads
lint_off -rule PROCASSINIT -file "*rtl/common/*.sv"

// The card reset sets the crossings' source registers at once, and the trace logic behind them
// takes the same net synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/*" -match "*_reset'"
