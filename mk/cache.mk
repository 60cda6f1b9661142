# Device cache: lint, smoke test and out-of-context timing

CACHE_CORE_BUILD := $(BUILD)/cache
CACHE_CORE_PACKAGES := rtl/pkg/mantelet_pkg.sv rtl/engine/engine_pkg.sv rtl/cache/cache_pkg.sv rtl/cache/cache_core_pkg.sv
CACHE_CORE_SOURCES := rtl/engine/engine_fifo.sv rtl/engine/stream_slice.sv \
  rtl/cache/line_checker.sv rtl/cache/chunk_sender.sv rtl/cache/write_buffer.sv \
  rtl/cache/cache_ram.sv rtl/cache/cache_fifo.sv rtl/cache/cache_bank_queue.sv rtl/cache/device_cache.sv
CACHE_CORE_RTL := $(CACHE_CORE_PACKAGES) $(CACHE_CORE_SOURCES)

.PHONY: cache-lint cache-smoke cache-synth cache-cells cache-ooc cache-ooc-seeds

# Every finding fails the lint, apart from those that the waiver file names with its reason
cache-lint:
	@echo "cache-lint: verilator -Wall on device_cache"
	@mkdir -p $(CACHE_CORE_BUILD)
	@verilator --lint-only -Wall --top-module device_cache rtl/cache/lint.vlt $(CACHE_CORE_RTL) \
	  > $(CACHE_CORE_BUILD)/lint.log 2>&1 || (cat $(CACHE_CORE_BUILD)/lint.log; echo "cache-lint: FAILED"; exit 1)
	@if grep -q '^%' $(CACHE_CORE_BUILD)/lint.log; then cat $(CACHE_CORE_BUILD)/lint.log; echo "cache-lint: FAILED"; exit 1; fi
	@echo "cache-lint: slang elaboration of device_cache"
	@yosys -q -l $(CACHE_CORE_BUILD)/elaborate.log -p "read_slang -D SYNTHESIS $(CACHE_CORE_RTL) --top device_cache" \
	  > /dev/null 2>&1 || (grep -i error $(CACHE_CORE_BUILD)/elaborate.log; echo "cache-lint: FAILED"; exit 1)
	@echo "cache-lint: clean"

CI_TARGETS += cache-lint

# Synthesize the unit alone; stat.txt holds the figures held against its budget
$(CACHE_CORE_BUILD)/synth/device_cache.json: $(CACHE_CORE_RTL)
	@echo "cache-synth: synth_ecp5 -nowidelut on device_cache"
	@mkdir -p $(CACHE_CORE_BUILD)/synth
	@TMPDIR=/tmp yosys -q -l $(CACHE_CORE_BUILD)/synth/synth.log \
	  -p "read_slang -D SYNTHESIS $(CACHE_CORE_RTL) --top device_cache; synth_ecp5 -nowidelut -top device_cache -json $@; tee -o $(CACHE_CORE_BUILD)/synth/stat.txt stat"

cache-synth: $(CACHE_CORE_BUILD)/synth/device_cache.json
	@grep -E 'LUT4|DP16KD|DPR16X4|TRELLIS_FF|CCU2C' $(CACHE_CORE_BUILD)/synth/stat.txt | tail -n 5

# Count the LUT sites of each part with the hierarchy kept, as the card's cell table does. A site
# is a LUT4, two for a CCU2C and six for a TRELLIS_DPR16X4.
cache-cells: $(CACHE_CORE_RTL)
	@echo "cache-cells: synth_ecp5 -nowidelut -noflatten on device_cache"
	@mkdir -p $(CACHE_CORE_BUILD)/cells
	@TMPDIR=/tmp yosys -q -l $(CACHE_CORE_BUILD)/cells/synth.log -p "read_slang --keep-hierarchy -D SYNTHESIS \
	  $(CACHE_CORE_RTL) --top device_cache; synth_ecp5 -nowidelut -noflatten -top device_cache; \
	  tee -q -o $(CACHE_CORE_BUILD)/cells/stat.txt stat" > /dev/null
	@awk 'function part(path) { \
	    if (path ~ /^device_cache\.bank\[/) return "bank queues"; \
	    if (path ~ /^device_cache\.(read_check|buffer\.pattern_check)/) return "line checkers"; \
	    if (path ~ /^device_cache\.buffer/) return "write buffer"; \
	    if (path ~ /^device_cache\.sender/) return "chunk sender"; \
	    return "front end and arrays" } \
	  /^=== / { name = $$2; sub(/^[^$$]*[$$]/, "", name); counted = name != "design" } \
	  counted && $$2 == "LUT4" { sites[part(name)] += $$1 } \
	  counted && $$2 == "CCU2C" { sites[part(name)] += 2 * $$1 } \
	  counted && $$2 == "TRELLIS_DPR16X4" { sites[part(name)] += 6 * $$1 } \
	  counted && $$2 == "DP16KD" { rams[part(name)] += $$1 } \
	  END { for (p in sites) { printf "cache-cells: %-22s %6d LUT sites %3d block RAMs\n", p, sites[p], rams[p]; \
	        total += sites[p]; ram_total += rams[p] } \
	        printf "cache-cells: %-22s %6d LUT sites %3d block RAMs\n", "cache and helpers", total, ram_total; \
	        if (total == 0) exit 1 }' $(CACHE_CORE_BUILD)/cells/stat.txt

# Place and route the unit out of context at the aim of 120 MHz; it must reach the 90 MHz of eng_clk
CACHE_CORE_SEED ?= 1
CACHE_CORE_FREQUENCY ?= 120

cache-ooc: $(CACHE_CORE_BUILD)/synth/device_cache.json
	@echo "cache-ooc: placing and routing device_cache at $(CACHE_CORE_FREQUENCY) MHz"
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --seed $(CACHE_CORE_SEED) \
	  --freq $(CACHE_CORE_FREQUENCY) --json $< --report $(CACHE_CORE_BUILD)/ooc-report.json \
	  --log $(CACHE_CORE_BUILD)/ooc-pnr.log > /dev/null 2>&1 || true
	@grep -q 'Max frequency for clock' $(CACHE_CORE_BUILD)/ooc-pnr.log || (echo "cache-ooc: no timing result"; exit 1)
	@grep 'Max frequency for clock' $(CACHE_CORE_BUILD)/ooc-pnr.log | tail -n 1
	@grep 'Max frequency for clock' $(CACHE_CORE_BUILD)/ooc-pnr.log | tail -n 1 | \
	  awk '{ for (i = 1; i <= NF; i++) if ($$i == "MHz") { value = $$(i-1) } } END { if (value + 0 < 90) { print "cache-ooc: FAILED, below 90 MHz"; exit 1 } }'

# Place and route on several seeds side by side, one core each, and report every seed
CACHE_CORE_SEEDS ?= 1 2

cache-ooc-seeds: $(CACHE_CORE_BUILD)/synth/device_cache.json
	@for seed in $(CACHE_CORE_SEEDS); do \
	  echo "cache-ooc-seeds: placing and routing device_cache at $(CACHE_CORE_FREQUENCY) MHz, seed $$seed"; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --seed $$seed \
	    --freq $(CACHE_CORE_FREQUENCY) --json $< --report $(CACHE_CORE_BUILD)/ooc-report-$$seed.json \
	    --log $(CACHE_CORE_BUILD)/ooc-pnr-$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(CACHE_CORE_SEEDS); do \
	  line=$$(grep 'Max frequency for clock' $(CACHE_CORE_BUILD)/ooc-pnr-$$seed.log | tail -n 1); \
	  if [ -z "$$line" ]; then echo "cache-ooc-seeds: seed $$seed gave no timing result"; status=1; continue; fi; \
	  echo "cache-ooc-seeds: seed $$seed: $$line"; \
	  echo "$$line" | awk '{ for (i = 1; i <= NF; i++) if ($$i == "MHz") { value = $$(i-1) } } END { exit (value + 0 < 90) }' || \
	    { echo "cache-ooc-seeds: seed $$seed below 90 MHz"; status=1; }; \
	done; exit $$status

# Smoke test against a behavioural SDRAM and bank side, for debugging only
$(CACHE_CORE_BUILD)/smoke/Vcache_smoke_tb: $(CACHE_CORE_RTL) tests/smoke/cache_smoke_tb.sv
	@echo "cache-smoke: building the testbench"
	@mkdir -p $(CACHE_CORE_BUILD)/smoke
	@verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(CACHE_CORE_BUILD)/smoke --top-module cache_smoke_tb $(CACHE_CORE_RTL) tests/smoke/cache_smoke_tb.sv \
	  > $(CACHE_CORE_BUILD)/smoke-build.log 2>&1 || (tail -30 $(CACHE_CORE_BUILD)/smoke-build.log; exit 1)

cache-smoke: $(CACHE_CORE_BUILD)/smoke/Vcache_smoke_tb
	@timeout 600 $< | tee $(CACHE_CORE_BUILD)/smoke.log | grep -v '^ERROR' | head -n 40
	@grep -c '^ERROR' $(CACHE_CORE_BUILD)/smoke.log | xargs echo "cache-smoke: error lines:"
	@grep -q '^smoke: passed' $(CACHE_CORE_BUILD)/smoke.log || (grep -m 20 '^ERROR' $(CACHE_CORE_BUILD)/smoke.log; echo "cache-smoke: FAILED"; exit 1)
