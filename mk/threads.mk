# Stimulus threads: lint, size and out-of-context timing

THREADS_BUILD := $(BUILD)/threads
THREADS_SOURCES := rtl/pkg/mantelet_pkg.sv rtl/engine/engine_pkg.sv \
  rtl/threads/thread_tracker.sv rtl/threads/thread_array.sv
THREADS_FREQUENCY ?= 120
THREADS_SEED ?= 1

.PHONY: threads-lint threads-synth threads-ooc

CI_TARGETS += threads-lint

threads-lint:
	@mkdir -p $(THREADS_BUILD)
	@echo "threads-lint: verilator -Wall on thread_array"
	@verilator --lint-only -Wall rtl/threads/lint.vlt $(THREADS_SOURCES) --top-module thread_array \
	  > $(THREADS_BUILD)/lint.log 2>&1 || \
	  { cat $(THREADS_BUILD)/lint.log; echo "threads-lint: FAILED"; exit 1; }
	@echo "threads-lint: clean"

# Synthesize the array alone, counting four-input LUTs only
$(THREADS_BUILD)/thread_array.json: $(THREADS_SOURCES)
	@mkdir -p $(THREADS_BUILD)
	@echo "threads-synth: yosys synth_ecp5 -nowidelut"
	@TMPDIR=/tmp yosys -q -l $(THREADS_BUILD)/synth.log -p "read_slang -D SYNTHESIS $(THREADS_SOURCES) \
	  --top thread_array; synth_ecp5 -nowidelut -top thread_array -json $@; \
	  tee -q -o $(THREADS_BUILD)/thread_array.stat stat" > /dev/null || \
	  { tail -20 $(THREADS_BUILD)/synth.log; echo "threads-synth: FAILED"; rm -f $@; exit 1; }

threads-synth: $(THREADS_BUILD)/thread_array.json
	@grep -Eq '^ +[0-9]+ +LUT4$$' $(THREADS_BUILD)/thread_array.stat || \
	  { echo "threads-synth: no LUT4 count in the statistics"; exit 1; }
	@grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|CCU2C)$$' $(THREADS_BUILD)/thread_array.stat

# Place and route the array alone, aiming a third above the 90 MHz of eng_clk. The check fails
# below 90 MHz, and nextpnr's own verdict at the aim is kept in the log. The static placer keeps
# each thread more compact than the analytic one, which left the array just under 90 MHz.
THREADS_REQUIRED ?= 90
THREADS_PNR_LOG = $(THREADS_BUILD)/thread_array-pnr-$(THREADS_SEED).log

threads-ooc: threads-synth
	@echo "threads-ooc: nextpnr aiming at $(THREADS_FREQUENCY) MHz, seed $(THREADS_SEED)"
	@rm -f $(THREADS_PNR_LOG)
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --seed $(THREADS_SEED) --detailed-timing-report \
	  --placer static --freq $(THREADS_FREQUENCY) --json $(THREADS_BUILD)/thread_array.json \
	  --report $(THREADS_BUILD)/thread_array-report-$(THREADS_SEED).json --log $(THREADS_PNR_LOG) \
	  > /dev/null 2>&1 || true
	@grep -q 'Max frequency' $(THREADS_PNR_LOG) || \
	  { echo "threads-ooc: no timing result"; exit 1; }
	@grep 'Max frequency' $(THREADS_PNR_LOG) | tail -n 1
	@grep -E 'TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD' $(THREADS_PNR_LOG) | head -n 4
	@grep 'Max frequency' $(THREADS_PNR_LOG) | tail -n 1 | \
	  awk -v required=$(THREADS_REQUIRED) '{ for (i = 1; i < NF; i++) if ($$(i + 1) == "MHz" && reached == "") reached = $$i } \
	    END { if (reached == "" || reached + 0 < required) { print "threads-ooc: FAILED, below " required " MHz"; exit 1 } \
	          print "threads-ooc: " reached " MHz reached, " required " MHz required" }'

# Count LUT sites of the array with its hierarchy kept, as the whole card's cell table does. A
# DPR16X4 takes six sites and a CCU2C two.
.PHONY: threads-cells

threads-cells: $(THREADS_SOURCES)
	@mkdir -p $(THREADS_BUILD)
	@echo "threads-cells: yosys synth_ecp5 -nowidelut -noflatten"
	@TMPDIR=/tmp yosys -q -l $(THREADS_BUILD)/cells.log -p "read_slang --keep-hierarchy -D SYNTHESIS \
	  $(THREADS_SOURCES) --top thread_array; synth_ecp5 -nowidelut -noflatten -top thread_array; \
	  tee -q -o $(THREADS_BUILD)/cells.stat stat" > /dev/null || \
	  { tail -20 $(THREADS_BUILD)/cells.log; echo "threads-cells: FAILED"; exit 1; }
	@awk '/^=== .* ===$$/ { name = $$2; next } \
	  name != "" && name != "design" && $$1 ~ /^[0-9]+$$/ && NF == 2 { count[name, $$2] = $$1; seen[name] = 1 } \
	  END { for (n in seen) { sites = count[n, "LUT4"] + 2 * count[n, "CCU2C"] + 6 * count[n, "TRELLIS_DPR16X4"]; \
	          printf "threads-cells: %-44s %6d LUT4 %4d CCU2C %4d DPR16X4 %5d FF %2d DP16KD %6d sites\n", n, \
	            count[n, "LUT4"], count[n, "CCU2C"], count[n, "TRELLIS_DPR16X4"], count[n, "TRELLIS_FF"], \
	            count[n, "DP16KD"], sites; total += sites; found++ } \
	        if (found == 0) { print "threads-cells: no module counts in the statistics"; exit 1 } \
	        printf "threads-cells: %d LUT sites in %d modules\n", total, found }' $(THREADS_BUILD)/cells.stat
