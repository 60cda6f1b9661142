# Top-level testbench

TB_BUILD := $(BUILD)/tb
TB_PACKAGES := rtl/pkg/mantelet_pkg.sv $(filter-out rtl/pkg/%,$(sort $(wildcard rtl/*/*_pkg.sv)))
TB_RTL := $(TB_PACKAGES) $(filter-out $(TB_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
# Stand-ins fill in for primitives that sim/ecp5 does not model yet
TB_PRIMITIVES := $(sort $(wildcard sim/ecp5/*.v) $(filter-out $(patsubst sim/ecp5/%,tb/models/%,$(wildcard sim/ecp5/*.v)),$(wildcard tb/models/*.v)))
TB_HEADERS := $(wildcard tb/harness/*.h)
TB_MODEL := model/agent/agent_model.cpp model/common/mantelet.cpp model/host/host_model.cpp model/host/link.cpp
TB_BOARD := tb/harness/board.sv sim/sdram/sdram_model.sv
TB_SOURCES := tb/harness/main.cpp $(sort $(wildcard tb/harness/tests*.cpp)) tb/harness/device_verilator.cpp $(TB_MODEL)
TB_UNITS ?= top link engine sdram cache threads trace
TB_JOBS ?= 2
TB_SEED ?= 1
TB_KNOWN := tb/known-misses.txt
TB_CFLAGS := -O2 -std=c++17 -I$(CURDIR)/tb/harness -I$(CURDIR)
TB_VERILATOR := verilator --cc --exe --build --timing -j $(TB_JOBS) \
  --pins-inout-enables --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -O2 -CFLAGS "$(TB_CFLAGS)"

.PHONY: tb-build tb-selftest tb-short tb-full tb-injection tb-coverage
CI_TARGETS += tb-short

# Harness self-test on a loopback, no RTL
$(TB_BUILD)/selftest: tb/harness/main.cpp tb/harness/selftest.cpp tb/harness/device_loopback.cpp $(TB_HEADERS) $(TB_MODEL)
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -Itb/harness -I. -o $@ tb/harness/main.cpp tb/harness/selftest.cpp tb/harness/device_loopback.cpp \
	  $(TB_MODEL)

tb-selftest: $(TB_BUILD)/selftest
	$< --suite selftest

# Verilated card
$(TB_BUILD)/rtl/mantelet_tb: $(TB_RTL) $(TB_PRIMITIVES) $(TB_BOARD) $(TB_SOURCES) $(TB_HEADERS) tb/harness/public.vlt
	mkdir -p $(@D)
	$(TB_VERILATOR) --top-module mantelet_board --Mdir $(@D) -o mantelet_tb tb/harness/public.vlt $(TB_PRIMITIVES) \
	  $(TB_RTL) $(TB_BOARD) \
	  $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilator.log 2>&1 || (tail -40 $(@D)/verilator.log; exit 1)

tb-build: $(TB_BUILD)/rtl/mantelet_tb

# Short frames with stalls, errors, resets and drifting clocks
tb-short: $(TB_BUILD)/rtl/mantelet_tb $(TB_BUILD)/selftest
	$(TB_BUILD)/selftest --suite selftest
	($(TB_BUILD)/rtl/mantelet_tb --suite short --seed $(TB_SEED) --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	  --report $(TB_BUILD)/tb-short.md; echo $$? > $(TB_BUILD)/tb-short.status) 2>&1 | tee $(TB_BUILD)/tb-short.log
	exit $$(cat $(TB_BUILD)/tb-short.status)

# Full-length runs that show the rates
tb-full: $(TB_BUILD)/rtl/mantelet_tb
	($< --suite full --seed $(TB_SEED) --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	  --report $(TB_BUILD)/tb-full.md; echo $$? > $(TB_BUILD)/tb-full.status) 2>&1 | tee $(TB_BUILD)/tb-full.log
	exit $$(cat $(TB_BUILD)/tb-full.status)

# The injection and clean runs of the full suite alone
tb-injection: $(TB_BUILD)/rtl/mantelet_tb
	($< --suite full --only "injection_pins clean_pins" --seed $(TB_SEED) --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	  --report $(TB_BUILD)/tb-injection.md; echo $$? > $(TB_BUILD)/tb-injection.status) 2>&1 | tee $(TB_BUILD)/tb-injection.log
	exit $$(cat $(TB_BUILD)/tb-injection.status)

# The link reset with every unit running, and its answer drain, on six seeds. A seed fails when
# either test fails and is not a listed miss, or when a listed miss passes.
TB_RETRAIN_SEEDS ?= 1 2 3 4 5 6
.PHONY: tb-retrain-seeds
tb-retrain-seeds: $(TB_BUILD)/rtl/mantelet_tb
	rm -f $(TB_BUILD)/tb-retrain.failed
	for seed in $(TB_RETRAIN_SEEDS); do \
	  echo "tb-retrain-seeds: seed $$seed"; \
	  $< --suite short --only "reset_link_busy retrain_drain" --seed $$seed --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	    --report $(TB_BUILD)/tb-retrain-$$seed.md > $(TB_BUILD)/tb-retrain-$$seed.log 2>&1 \
	    || echo $$seed >> $(TB_BUILD)/tb-retrain.failed; \
	  grep -E '^\[.*\] (PASS|FAIL)|(clean|marked) snoop:|after the retrain|    FAIL' $(TB_BUILD)/tb-retrain-$$seed.log; \
	done
	if [ -s $(TB_BUILD)/tb-retrain.failed ]; then echo "tb-retrain-seeds: failed on seeds" $$(cat $(TB_BUILD)/tb-retrain.failed); exit 1; fi

# Line coverage of the RTL over the short suite
TB_COVERAGE_TARGET ?= 90
$(TB_BUILD)/coverage/mantelet_tb: $(TB_RTL) $(TB_PRIMITIVES) $(TB_BOARD) $(TB_SOURCES) $(TB_HEADERS) tb/harness/public.vlt
	mkdir -p $(@D)
	$(TB_VERILATOR) --top-module mantelet_board --coverage-line --Mdir $(@D) -o mantelet_tb tb/harness/public.vlt \
	  $(TB_PRIMITIVES) $(TB_RTL) $(TB_BOARD) \
	  $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilator.log 2>&1 || (tail -40 $(@D)/verilator.log; exit 1)

tb-coverage: $(TB_BUILD)/coverage/mantelet_tb
	rm -rf $(TB_BUILD)/coverage/data && mkdir -p $(TB_BUILD)/coverage/data
	TB_COVERAGE_DIR=$(TB_BUILD)/coverage/data $< --suite short --seed $(TB_SEED) --units "$(TB_UNITS)" \
	  --known $(TB_KNOWN) || true
	verilator_coverage --write $(TB_BUILD)/coverage/merged.dat $(TB_BUILD)/coverage/data/*.dat
	verilator_coverage --annotate $(TB_BUILD)/coverage/annotated --annotate-min 1 $(TB_BUILD)/coverage/merged.dat \
	  > $(TB_BUILD)/coverage/annotate.log
	python3 tb/coverage_summary.py --target $(TB_COVERAGE_TARGET) $(TB_BUILD)/coverage/merged.dat rtl

