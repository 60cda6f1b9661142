# Top level: constraint check, unit tests, planted faults

TOP_BUILD := $(BUILD)/top
TOP_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

.PHONY: check-constraints top-test faults faults-plant faults-draw

CI_TARGETS += check-constraints lint top-test synth pack faults

# Constraint file against the interface document and the flow settings
check-constraints:
	mkdir -p $(TOP_BUILD)
	python3 scripts/make_lpf.py --output $(TOP_BUILD)/mantelet.lpf
	diff -u constraints/mantelet.lpf $(TOP_BUILD)/mantelet.lpf
	python3 scripts/check_constraints.py constraints/mantelet.lpf --flow mk/flow.mk
	python3 tests/unit/top/test_check_constraints.py

# Register path and reference monitor testbenches
TOP_REGISTER_SOURCES := rtl/pkg/mantelet_pkg.sv rtl/common/cdc_bit_sync.sv rtl/common/cdc_pulse_sync.sv \
  rtl/top/reset_synchronizer.sv rtl/top/engine_quiesce.sv rtl/top/violation_log.sv \
  rtl/top/engine_registers.sv rtl/top/usb_fifo.sv rtl/top/register_bus.sv \
  tests/unit/top/bridge_model.sv tests/unit/top/register_system.sv tests/unit/top/tb_register_bus.sv
TOP_MONITOR_SOURCES := rtl/common/cdc_bit_sync.sv rtl/top/reference_monitor.sv tests/unit/top/tb_reference_monitor.sv

$(TOP_BUILD)/register_bus/Vtb_register_bus: $(TOP_REGISTER_SOURCES)
	mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR) --top-module tb_register_bus --Mdir $(@D) $(TOP_REGISTER_SOURCES) > $(TOP_BUILD)/register_bus.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/register_bus.log; exit 1)

$(TOP_BUILD)/reference_monitor/Vtb_reference_monitor: $(TOP_MONITOR_SOURCES)
	mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR) --top-module tb_reference_monitor --Mdir $(@D) $(TOP_MONITOR_SOURCES) > $(TOP_BUILD)/reference_monitor.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/reference_monitor.log; exit 1)

top-test: $(TOP_BUILD)/register_bus/Vtb_register_bus $(TOP_BUILD)/reference_monitor/Vtb_reference_monitor
	$(TOP_BUILD)/register_bus/Vtb_register_bus | tee $(TOP_BUILD)/register_bus.out
	grep -q '^[0-9]* passed, 0 failed' $(TOP_BUILD)/register_bus.out
	$(TOP_BUILD)/reference_monitor/Vtb_reference_monitor | tee $(TOP_BUILD)/reference_monitor.out
	grep -q '^[0-9]* passed, 0 failed' $(TOP_BUILD)/reference_monitor.out
	python3 tests/unit/top/test_pnr_summary.py
	python3 tests/unit/top/test_check_crossings.py

# Planted faults, each in its own copy of the tree and tried only by the checks that reach its line
#
# The copies need nothing from the clean build, so they start with the first stages. Each catching
# check is then confirmed on the clean tree in CI's build folder, once that check has run there.
FAULT_JOBS ?= 4

faults-plant:
	python3 scripts/plant_faults.py plant --table tests/faults/table.csv --work $(TOP_BUILD)/faults --jobs $(FAULT_JOBS)

faults: faults-plant check-constraints lint top-test link-test engine-lint engine-test threads-lint threads-test \
  cache-lint cache-test trace-lint trace-test tb-short synth pack
	python3 scripts/plant_faults.py confirm --table tests/faults/table.csv --work $(TOP_BUILD)/faults --build $(BUILD) \
	  --jobs $(FAULT_JOBS)

faults-draw:
	python3 scripts/plant_faults.py draw --table tests/faults/table.csv --count $(or $(COUNT),1) --seed $(or $(SEED),1) $(if $(KIND),--kind $(KIND))
