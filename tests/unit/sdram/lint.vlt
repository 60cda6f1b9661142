`verilator_config

// The pin cells of the device memory share one file
lint_off -rule DECLFILENAME -file "*rtl/sdram/sdram_pads.sv"

// Flags and counts left open on purpose: the delay's limit flag, the free counts of the
// engine-side FIFOs and the ready of the read FIFO, whose room the controller reserves
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdram/sdram_pads.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdram/sdram_port.sv"

// Schedule and burst flags are read by the testbench only
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/sdram_core.sv" -match "*underrun*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/sdram_core.sv" -match "*schedule_error*"

// Registers start at their power-up values, which the device loads at configuration
lint_off -rule PROCASSINIT -file "*rtl/common/*.sv"
