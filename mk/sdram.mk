# Device memory: lint, model checks, unit test, I/O packing and out-of-context timing

SDRAM_BUILD := $(BUILD)/sdram
SDRAM_RTL := rtl/common/cdc_bit_sync.sv rtl/common/cdc_async_fifo.sv rtl/sdram/sdram_pads.sv \
  rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_controller.sv rtl/sdram/sdram_port.sv \
  rtl/sdram/sdram_core.sv rtl/sdram/sdram_memory.sv
SDRAM_CORE := $(filter-out rtl/sdram/sdram_pads.sv rtl/sdram/sdram_memory.sv,$(SDRAM_RTL))
SDRAM_MODEL := sim/sdram/sdram_model.sv
SDRAM_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
SDRAM_VERILATOR := verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2
SDRAM_CORNERS := 2300 4200 6100

# A run passes only when its last line reports no failure and at least one pass.
SDRAM_VERDICT = tail -n 5 $(1) | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

.PHONY: sdram-lint sdram-model sdram-unit sdram-pack sdram-test sdram-ooc

sdram-lint:
	@echo "sdram-lint: verilator -Wall on the device memory"
	@mkdir -p $(SDRAM_BUILD)
	@verilator --lint-only -Wall --timescale 1ps/1ps -y sim/ecp5 --top-module sdram_memory \
	  tests/unit/sdram/lint.vlt $(SDRAM_RTL) > $(SDRAM_BUILD)/lint.log 2>&1 || (cat $(SDRAM_BUILD)/lint.log; echo "sdram-lint: FAILED"; exit 1)
	@echo "sdram-lint: clean"

$(SDRAM_BUILD)/model/Vsdram_model_tb: $(SDRAM_MODEL) tests/unit/sdram/sdram_model_tb.sv
	@echo "sdram-model: building the model check testbench"
	@mkdir -p $(SDRAM_BUILD)
	@$(SDRAM_VERILATOR) --Mdir $(SDRAM_BUILD)/model --top-module sdram_model_tb $^ \
	  > $(SDRAM_BUILD)/model-build.log 2>&1 || (tail -20 $(SDRAM_BUILD)/model-build.log; exit 1)

$(SDRAM_BUILD)/memory/Vsdram_memory_tb: $(SDRAM_RTL) $(SDRAM_MODEL) tests/unit/sdram/sdram_memory_tb.sv $(wildcard sim/ecp5/*.v)
	@echo "sdram-unit: building the device memory testbench"
	@mkdir -p $(SDRAM_BUILD)
	@$(SDRAM_VERILATOR) --Mdir $(SDRAM_BUILD)/memory -y sim/ecp5 --top-module sdram_memory_tb \
	  $(SDRAM_RTL) $(SDRAM_MODEL) tests/unit/sdram/sdram_memory_tb.sv \
	  > $(SDRAM_BUILD)/memory-build.log 2>&1 || (tail -20 $(SDRAM_BUILD)/memory-build.log; exit 1)

# Each model check against its own bad command sequence
sdram-model: $(SDRAM_BUILD)/model/Vsdram_model_tb
	@echo "sdram-model: model checks on good and bad sequences"
	@timeout 120 $< | tee $(SDRAM_BUILD)/model.log | grep -v '^- '
	@$(call SDRAM_VERDICT,$(SDRAM_BUILD)/model.log) || (echo "sdram-model: FAILED"; exit 1)

# The unit at the fast, typical and slow board delay of the returning data, in ps
sdram-unit: $(SDRAM_BUILD)/memory/Vsdram_memory_tb
	@for delay in $(SDRAM_CORNERS); do \
	  echo "sdram-unit: return delay $$delay ps"; \
	  timeout 300 $< +return_delay=$$delay > $(SDRAM_BUILD)/unit-$$delay.log 2>&1; \
	  grep -v '^- ' $(SDRAM_BUILD)/unit-$$delay.log; \
	  $(call SDRAM_VERDICT,$(SDRAM_BUILD)/unit-$$delay.log) || { echo "sdram-unit: FAILED at $$delay ps"; exit 1; }; \
	done

# Synthesize the unit and pack it on its pins. The engine-side ports have no pins, so only
# this check runs with unconstrained ports. It fails when any I/O register stays in the fabric.
$(SDRAM_BUILD)/pack/sdram_memory.json: $(SDRAM_RTL)
	@echo "sdram-pack: synthesizing sdram_memory"
	@mkdir -p $(SDRAM_BUILD)/pack
	@TMPDIR=/tmp yosys -q -l $(SDRAM_BUILD)/pack/synth.log \
	  -p "read_slang -D SYNTHESIS -v $(SDRAM_CELLS) $(SDRAM_RTL) --top sdram_memory; synth_ecp5 -nowidelut -top sdram_memory -json $@"

sdram-pack: $(SDRAM_BUILD)/pack/sdram_memory.json
	@echo "sdram-pack: packing on the SDRAM pins of the constraint file"
	@grep -E '"(sd_|sd0_|sd1_)' constraints/mantelet.lpf > $(SDRAM_BUILD)/pack/sdram.lpf
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --lpf $(SDRAM_BUILD)/pack/sdram.lpf \
	  --lpf-allow-unconstrained --pack-only --log $(SDRAM_BUILD)/pack/pack.log > /dev/null 2>&1 || \
	  (grep -E 'ERROR' $(SDRAM_BUILD)/pack/pack.log; echo "sdram-pack: FAILED"; exit 1)
	@count=$$(grep -c 'IOLOGIC component' $(SDRAM_BUILD)/pack/pack.log); \
	  echo "sdram-pack: $$count I/O cells with registers, delays or output DDR (88 expected)"; \
	  test "$$count" -eq 88 || (echo "sdram-pack: FAILED"; exit 1)

sdram-test: sdram-lint sdram-model sdram-unit sdram-pack
	@echo "sdram-test: passed"

CI_TARGETS += sdram-test

# Out-of-context place and route of the unit without its pin cells, a third above 120 MHz
SDRAM_SEED ?= 1

$(SDRAM_BUILD)/ooc/sdram_core.json: $(SDRAM_CORE)
	@echo "sdram-ooc: synthesizing sdram_core"
	@mkdir -p $(SDRAM_BUILD)/ooc
	@TMPDIR=/tmp yosys -q -l $(SDRAM_BUILD)/ooc/synth.log \
	  -p "read_slang -D SYNTHESIS $(SDRAM_CORE) --top sdram_core; synth_ecp5 -nowidelut -top sdram_core -json $@; tee -o $(SDRAM_BUILD)/ooc/stat.txt stat"

sdram-ooc: $(SDRAM_BUILD)/ooc/sdram_core.json
	@printf 'ctx.addClock("sdram_clk", 160)\nctx.addClock("eng_clk", 120)\n' > $(SDRAM_BUILD)/ooc/clocks.py
	@echo "sdram-ooc: placing and routing sdram_core"
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(SDRAM_SEED) --threads 1 \
	  --json $< --pre-pack $(SDRAM_BUILD)/ooc/clocks.py --report $(SDRAM_BUILD)/ooc/report.json \
	  --log $(SDRAM_BUILD)/ooc/pnr.log > /dev/null 2>&1 || true
	@grep -q 'Max frequency' $(SDRAM_BUILD)/ooc/pnr.log || (echo "sdram-ooc: no timing result"; exit 1)
	@grep 'Max frequency' $(SDRAM_BUILD)/ooc/pnr.log | tail -n 2
