`verilator_config

// Library cells are read only for their ports
lint_off -file "*/ecp5/cells_bb.v"

// The shared package serves every unit, and the units that use some of it are not built
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/mantelet_pkg.sv"

// Registers start at their power-up values, which the device loads at configuration
lint_off -rule PROCASSINIT -file "*rtl/top/*.sv"
lint_off -rule PROCASSINIT -file "*rtl/common/*.sv"
lint_off -rule PROCASSINIT -file "*rtl/link/*.sv"

// A reset sets at once the registers that must hold a domain whose clock may be stopped, and the
// logic behind them takes the same net synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/top/reset_synchronizer.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/*" -match "*_reset'"
lint_off -rule SYNCASYNCNET -file "*rtl/*" -match "*_reset_register'"
lint_off -rule SYNCASYNCNET -file "*rtl/*" -match "*.copy'"

// Unused PLL outputs stay open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/mantelet_top.sv"

// The tracker stamps keep 16 bits of TIME, because no wait comes near 65,536 flits
lint_off -rule UNUSEDSIGNAL -file "*rtl/threads/thread_array.sv" -match "*'inbound_time'*"

// The SDRAM reset is named for the testbench, which reads it by its hierarchical name
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mantelet_top.sv" -match "*'sdram_reset'*"

// The link, engine and SDRAM bits of a RESET write act at once, so only the card and USB bits
// are read from the copy held until the answer has left
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/register_bus.sv" -match "*'reset_bits'*"

// The pin cells of the device memory share one file
lint_off -rule DECLFILENAME -file "*rtl/sdram/sdram_pads.sv"

// Flags and counts of the device memory left open on purpose: the delay's limit flag, the free
// counts of the engine-side FIFOs and the ready of the read FIFO, whose room the controller reserves
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdram/sdram_pads.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdram/sdram_port.sv"

// Schedule and burst flags of the device memory are read by its testbench only
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/sdram_core.sv" -match "*underrun*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/sdram_core.sv" -match "*schedule_error*"
