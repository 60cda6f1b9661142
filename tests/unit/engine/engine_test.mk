# Coherence engine unit tests

ENGINE_TEST_BUILD := $(ENGINE_BUILD)/test
ENGINE_VERILATOR := verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
	-CFLAGS -O2 tests/unit/engine/lint.vlt

CI_TARGETS += engine-test

.PHONY: engine-test

$(ENGINE_TEST_BUILD)/core/Vengine_tb: $(ENGINE_SOURCES) tests/unit/engine/engine_tb.sv
	@mkdir -p $(ENGINE_TEST_BUILD)
	$(ENGINE_VERILATOR) -DENGINE_CORE --Mdir $(ENGINE_TEST_BUILD)/core --top-module engine_tb \
	  $(ENGINE_SOURCES) tests/unit/engine/engine_tb.sv > $(ENGINE_TEST_BUILD)/core.log 2>&1 || \
	  { cat $(ENGINE_TEST_BUILD)/core.log; exit 1; }

$(ENGINE_TEST_BUILD)/top/Vengine_tb: $(ENGINE_SOURCES) tests/unit/engine/engine_tb.sv
	@mkdir -p $(ENGINE_TEST_BUILD)
	$(ENGINE_VERILATOR) --Mdir $(ENGINE_TEST_BUILD)/top --top-module engine_tb \
	  $(ENGINE_SOURCES) tests/unit/engine/engine_tb.sv > $(ENGINE_TEST_BUILD)/top.log 2>&1 || \
	  { cat $(ENGINE_TEST_BUILD)/top.log; exit 1; }

# Run the bank-port build and the engine as the top level sees it, with random RAM contents
engine-test: $(ENGINE_TEST_BUILD)/core/Vengine_tb $(ENGINE_TEST_BUILD)/top/Vengine_tb
	@echo "engine-test: engine with bank ports"
	$(ENGINE_TEST_BUILD)/core/Vengine_tb +verilator+rand+reset+2 +verilator+seed+7 | tee $(ENGINE_TEST_BUILD)/core.txt
	@echo "engine-test: mantelet_engine"
	$(ENGINE_TEST_BUILD)/top/Vengine_tb +verilator+rand+reset+2 +verilator+seed+7 | tee $(ENGINE_TEST_BUILD)/top.txt
	@grep -q "^[0-9]* passed, 0 failed$$" $(ENGINE_TEST_BUILD)/core.txt
	@grep -q "^[0-9]* passed, 0 failed$$" $(ENGINE_TEST_BUILD)/top.txt

# Deadline time base against its stops, with a run that passes only on its last line
CI_TARGETS += engine-deadline-test

.PHONY: engine-deadline-test

$(ENGINE_TEST_BUILD)/deadline/Vdeadline_tb: $(ENGINE_SOURCES) tests/unit/engine/deadline_tb.sv
	@mkdir -p $(ENGINE_TEST_BUILD)
	$(ENGINE_VERILATOR) --Mdir $(ENGINE_TEST_BUILD)/deadline --top-module deadline_tb \
	  rtl/pkg/mantelet_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/deadline_base.sv tests/unit/engine/deadline_tb.sv \
	  > $(ENGINE_TEST_BUILD)/deadline.log 2>&1 || { cat $(ENGINE_TEST_BUILD)/deadline.log; exit 1; }

engine-deadline-test: $(ENGINE_TEST_BUILD)/deadline/Vdeadline_tb
	@echo "engine-deadline-test: deadline time base"
	timeout 300 $< | tee $(ENGINE_TEST_BUILD)/deadline.txt
	@tail -n 5 $(ENGINE_TEST_BUILD)/deadline.txt | grep -Eq "^[1-9][0-9]* passed, 0 failed$$"

# Plant faults in copies of the engine, each of which the unit tests must catch
ENGINE_FAULT_BUILD := $(ENGINE_BUILD)/faults

.PHONY: engine-faults

engine-faults:
	python3 tests/unit/engine/plant_faults.py $(ENGINE_FAULT_BUILD)
