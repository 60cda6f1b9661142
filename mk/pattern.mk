# Pattern and chunk helpers of the device cache: lint, model comparison, synthesis and timing

PATTERN_BUILD := $(BUILD)/pattern
PATTERN_SOURCES := rtl/pkg/mantelet_pkg.sv rtl/cache/cache_pkg.sv rtl/engine/engine_pkg.sv \
  rtl/engine/engine_fifo.sv rtl/engine/stream_slice.sv rtl/cache/line_checker.sv \
  rtl/cache/chunk_sender.sv rtl/cache/write_buffer.sv
PATTERN_UNITS := line_checker chunk_sender write_buffer
PATTERN_HARNESS := tests/unit/pattern/pattern_harness.sv
PATTERN_TEST_SOURCES := tests/unit/pattern/pattern_test.cpp model/common/mantelet.cpp
PATTERN_PLANTS := pattern chunk checker sender buffer
PATTERN_STOPS := order overflow

.PHONY: pattern-lint pattern-test pattern-synth pattern-ooc

CI_TARGETS += pattern-lint pattern-test

pattern-lint:
	@mkdir -p $(PATTERN_BUILD)
	@for unit in $(PATTERN_UNITS) pattern_harness; do \
	  echo "pattern-lint: verilator -Wall on $$unit"; \
	  verilator --lint-only -Wall tests/unit/pattern/lint.vlt $(PATTERN_SOURCES) $(PATTERN_HARNESS) \
	    --top-module $$unit > $(PATTERN_BUILD)/lint-$$unit.log 2>&1 || \
	    { cat $(PATTERN_BUILD)/lint-$$unit.log; echo "pattern-lint: FAILED on $$unit"; exit 1; }; \
	done
	@echo "pattern-lint: clean"

$(PATTERN_BUILD)/test/Vpattern_harness: $(PATTERN_SOURCES) $(PATTERN_HARNESS) $(PATTERN_TEST_SOURCES) \
  model/common/mantelet.hpp
	@echo "pattern-test: building the harness"
	@mkdir -p $(PATTERN_BUILD)/test
	@verilator --cc --exe --build -j 2 -O2 --Mdir $(PATTERN_BUILD)/test --top-module pattern_harness \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)" tests/unit/pattern/lint.vlt $(PATTERN_SOURCES) $(PATTERN_HARNESS) \
	  $(addprefix $(CURDIR)/,$(PATTERN_TEST_SOURCES)) > $(PATTERN_BUILD)/test-build.log 2>&1 || \
	  { tail -30 $(PATTERN_BUILD)/test-build.log; echo "pattern-test: build FAILED"; exit 1; }

# Compare with the model on each seed, then show that each section fails on its planted bad input
PATTERN_SEEDS ?= 1 2

pattern-test: $(PATTERN_BUILD)/test/Vpattern_harness
	@for seed in $(PATTERN_SEEDS); do \
	  timeout 600 $< --seed $$seed > $(PATTERN_BUILD)/test-$$seed.log 2>&1; \
	  cat $(PATTERN_BUILD)/test-$$seed.log; \
	  tail -n 1 $(PATTERN_BUILD)/test-$$seed.log | grep -Eq '^[1-9][0-9]* checks, 0 failed$$' || \
	    { echo "pattern-test: FAILED on seed $$seed"; exit 1; }; \
	done
	@for plant in $(PATTERN_PLANTS); do \
	  if timeout 600 $< --seed 1 --plant $$plant > $(PATTERN_BUILD)/plant-$$plant.log 2>&1; then \
	    echo "pattern-test: planted fault in $$plant was not caught"; exit 1; fi; \
	  grep -q "^pattern-test: .* FAILED$$" $(PATTERN_BUILD)/plant-$$plant.log || \
	    { echo "pattern-test: planted fault in $$plant ended without a failed section"; exit 1; }; \
	  echo "pattern-test: planted fault in $$plant caught ($$(grep -c '^FAIL' $(PATTERN_BUILD)/plant-$$plant.log) failures shown)"; \
	done
	@for plant in $(PATTERN_STOPS); do \
	  if timeout 600 $< --seed 1 --plant $$plant > $(PATTERN_BUILD)/plant-$$plant.log 2>&1; then \
	    echo "pattern-test: planted fault in $$plant did not stop the run"; exit 1; fi; \
	  grep -Eq "^\[[0-9]+\] %Fatal: .*(no free slot|arrived where beat)" $(PATTERN_BUILD)/plant-$$plant.log || \
	    { echo "pattern-test: planted fault in $$plant ended without its assertion"; exit 1; }; \
	  echo "pattern-test: planted fault in $$plant stopped by its assertion"; \
	done
	@echo "pattern-test: passed"

# Synthesize each unit alone for its size
pattern-synth:
	@mkdir -p $(PATTERN_BUILD)/synth
	@for unit in $(PATTERN_UNITS); do \
	  echo "pattern-synth: $$unit"; \
	  TMPDIR=/tmp yosys -q -l $(PATTERN_BUILD)/synth/$$unit.log -p "read_slang -D SYNTHESIS $(PATTERN_SOURCES) \
	    --top $$unit; synth_ecp5 -nowidelut -top $$unit -json $(PATTERN_BUILD)/synth/$$unit.json; \
	    tee -q -o $(PATTERN_BUILD)/synth/$$unit.stat stat" > /dev/null || exit 1; \
	  grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|CCU2C)$$' $(PATTERN_BUILD)/synth/$$unit.stat; \
	done

# Place and route each unit out of context, a third above the 90 MHz of eng_clk
PATTERN_FREQUENCY ?= 120
PATTERN_SEED ?= 1

pattern-ooc: pattern-synth
	@for unit in $(PATTERN_UNITS); do \
	  echo "pattern-ooc: $$unit at $(PATTERN_FREQUENCY) MHz"; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --seed $(PATTERN_SEED) \
	    --freq $(PATTERN_FREQUENCY) --json $(PATTERN_BUILD)/synth/$$unit.json \
	    --report $(PATTERN_BUILD)/synth/$$unit-report.json --log $(PATTERN_BUILD)/synth/$$unit-pnr.log \
	    > /dev/null 2>&1 || true; \
	  grep -q 'Max frequency' $(PATTERN_BUILD)/synth/$$unit-pnr.log || \
	    { echo "pattern-ooc: no timing result for $$unit"; exit 1; }; \
	  grep 'Max frequency' $(PATTERN_BUILD)/synth/$$unit-pnr.log | tail -n 1; \
	done
