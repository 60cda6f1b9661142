# Coherence engine: lint, unit tests and out-of-context timing

ENGINE_BUILD ?= $(BUILD)/engine

ENGINE_SOURCES := \
	rtl/pkg/mantelet_pkg.sv \
	rtl/engine/engine_pkg.sv \
	rtl/engine/engine_fifo.sv \
	rtl/engine/stream_merge.sv \
	rtl/engine/grant_merge.sv \
	rtl/engine/stream_slice.sv \
	rtl/engine/log_allowance.sv \
	rtl/engine/pulse_merge.sv \
	rtl/engine/state_ram_block.sv \
	rtl/engine/state_ram.sv \
	rtl/engine/state_bank.sv \
	rtl/engine/engine_decoder.sv \
	rtl/engine/request_encoder.sv \
	rtl/engine/deadline_base.sv \
	rtl/engine/engine_core.sv \
	rtl/engine/mantelet_engine.sv

ENGINE_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1
ENGINE_FREQUENCY ?= 120
ENGINE_SEED ?= 1

.PHONY: engine-lint engine-test engine-ooc engine-ooc-bank engine-ooc-whole engine-ooc-slow

CI_TARGETS += engine-lint

engine-lint:
	verilator --lint-only -Wall tests/unit/engine/lint.vlt $(ENGINE_SOURCES) --top-module mantelet_engine

# Unit tests
include tests/unit/engine/engine_test.mk

# Synthesize one unit out of context
$(ENGINE_BUILD)/%.json: $(ENGINE_SOURCES)
	@mkdir -p $(ENGINE_BUILD)
	TMPDIR=/tmp yosys -q -l $(ENGINE_BUILD)/$*_synth.log \
	  -p "read_slang -D SYNTHESIS $(ENGINE_SOURCES) --top $*; synth_ecp5 -nowidelut -top $* -json $@; tee -o $(ENGINE_BUILD)/$*_stat.txt stat"

# Place and route it alone at the out-of-context target
engine-ooc-bank: $(ENGINE_BUILD)/state_bank.json
	$(ENGINE_NEXTPNR) --freq $(ENGINE_FREQUENCY) --seed $(ENGINE_SEED) --json $< \
	  --report $(ENGINE_BUILD)/state_bank_report.json --log $(ENGINE_BUILD)/state_bank_pnr.log --quiet

# Keep each bank in its column of the floorplan, as the full-size run does. The static placer
# is used because the default one no longer legalises the carry chains of the fuller columns.
engine-ooc-whole: $(ENGINE_BUILD)/mantelet_engine.json tests/unit/engine/ooc_regions.py
	$(ENGINE_NEXTPNR) --freq $(ENGINE_FREQUENCY) --seed $(ENGINE_SEED) --placer static --json $< --detailed-timing-report \
	  --pre-place tests/unit/engine/ooc_regions.py \
	  --report $(ENGINE_BUILD)/mantelet_engine_report.json --log $(ENGINE_BUILD)/mantelet_engine_pnr.log --quiet

# List every register that the last whole-engine run left over the period
engine-ooc-slow:
	python3 tests/unit/engine/slow_endpoints.py $(ENGINE_BUILD)/mantelet_engine_report.json --frequency $(ENGINE_FREQUENCY)

engine-ooc: engine-ooc-bank engine-ooc-whole

# Count the cells of each engine unit from a synthesis that keeps the hierarchy
.PHONY: engine-cells

engine-cells: $(ENGINE_BUILD)/cells.md
	cat $<

$(ENGINE_BUILD)/cells.md: $(ENGINE_SOURCES) tests/unit/engine/engine_cells.py
	@mkdir -p $(ENGINE_BUILD)
	@echo "engine-cells: synth_ecp5 -nowidelut -noflatten on mantelet_engine"
	TMPDIR=/tmp yosys -q -l $(ENGINE_BUILD)/cells.log -p "read_slang --keep-hierarchy -D SYNTHESIS $(ENGINE_SOURCES) \
	  --top mantelet_engine; synth_ecp5 -nowidelut -noflatten -top mantelet_engine; tee -q -o $(ENGINE_BUILD)/cells_stat.txt stat"
	python3 tests/unit/engine/engine_cells.py $(ENGINE_BUILD)/cells_stat.txt > $@
