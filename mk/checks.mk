# Checks written from the specification

CHECKS_BUILD := $(BUILD)/checks
CHECKS_VERILATOR := verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ps/1ps

# A run passes only when its last lines report no failure and at least one pass
CHECKS_VERDICT = tail -n 5 $(1) | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

TIMEOUT_SOURCES := rtl/pkg/mantelet_pkg.sv rtl/engine/engine_pkg.sv rtl/threads/thread_tracker.sv \
  rtl/threads/thread_array.sv
FREEZE_SOURCES := rtl/pkg/mantelet_pkg.sv rtl/common/cdc_bit_sync.sv rtl/common/cdc_gray_count.sv \
  rtl/common/cdc_reset.sv rtl/trace/trace_direction.sv rtl/trace/flit_trace.sv

.PHONY: timeout-test freeze-test

# Build each testbench against a source tree, the project's own or a planted copy
$(CHECKS_BUILD)/timeout/Vtimeout_tb: $(TIMEOUT_SOURCES) tests/unit/threads/timeout_tb.sv
	@echo "timeout-test: building the time-out boundary testbench"
	@mkdir -p $(CHECKS_BUILD)/timeout
	@$(CHECKS_VERILATOR) --Mdir $(CHECKS_BUILD)/timeout --top-module timeout_tb $(TIMEOUT_SOURCES) \
	  tests/unit/threads/timeout_tb.sv > $(CHECKS_BUILD)/timeout-build.log 2>&1 || \
	  { grep -E '%Error' $(CHECKS_BUILD)/timeout-build.log | head -20; echo "timeout-test: FAILED to build"; exit 1; }

$(CHECKS_BUILD)/freeze/Vfreeze_status_tb: $(FREEZE_SOURCES) tests/unit/trace/freeze_status_tb.sv
	@echo "freeze-test: building the trace freeze status testbench"
	@mkdir -p $(CHECKS_BUILD)/freeze
	@$(CHECKS_VERILATOR) --Mdir $(CHECKS_BUILD)/freeze --top-module freeze_status_tb $(FREEZE_SOURCES) \
	  tests/unit/trace/freeze_status_tb.sv > $(CHECKS_BUILD)/freeze-build.log 2>&1 || \
	  { grep -E '%Error' $(CHECKS_BUILD)/freeze-build.log | head -20; echo "freeze-test: FAILED to build"; exit 1; }

timeout-test: $(CHECKS_BUILD)/timeout/Vtimeout_tb
	@echo "timeout-test: a request times out at exactly 4,096 of TIME after its pass"
	@timeout 60 $< > $(CHECKS_BUILD)/timeout.log 2>&1; grep -v '^- ' $(CHECKS_BUILD)/timeout.log
	@$(call CHECKS_VERDICT,$(CHECKS_BUILD)/timeout.log) || (echo "timeout-test: FAILED"; exit 1)

freeze-test: $(CHECKS_BUILD)/freeze/Vfreeze_status_tb
	@echo "freeze-test: positions read with frozen are the frozen ones"
	@timeout 60 $< > $(CHECKS_BUILD)/freeze.log 2>&1; grep -v '^- ' $(CHECKS_BUILD)/freeze.log
	@$(call CHECKS_VERDICT,$(CHECKS_BUILD)/freeze.log) || (echo "freeze-test: FAILED"; exit 1)

# Plant each operator mutant that the older unit tests let through in a copy of its file, and
# require the new test to fail on it. Each line of a list names the file, the original text and the
# mutant, and a line whose text is not found exactly once fails the target.
CHECKS_PLANT = python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
  sys.exit("text found %d times" % text.count(old)) if text.count(old) != 1 else open(path, "w").write(text.replace(old, new))'

define checks_mutants
	@mkdir -p $(CHECKS_BUILD)/mutants
	@number=0; while IFS='|' read -r file original faulted; do \
	  number=$$((number + 1)); copy=$(CHECKS_BUILD)/mutants/$(1)-$$number; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  $(CHECKS_PLANT) $$copy/$$file "$$original" "$$faulted" || { echo "$(1)-mutants: FAILED to plant $$number"; exit 1; }; \
	  $(CHECKS_VERILATOR) --Mdir $$copy/obj --top-module $(2) $$(for s in $(3); do echo $$copy/$$s; done) $(4) \
	    > $$copy/build.log 2>&1 || { echo "$(1)-mutants: FAILED to build mutant $$number"; exit 1; }; \
	  timeout 60 $$copy/obj/V$(2) > $$copy/run.log 2>&1; \
	  if $(call CHECKS_VERDICT,$$copy/run.log); then echo "$(1)-mutants: mutant $$number MISSED: $$faulted"; exit 1; fi; \
	  echo "$(1)-mutants: mutant $$number caught ($$faulted): $$(grep -m1 'FAIL' $$copy/run.log)"; \
	done < $(5); test $$number -gt 0 || { echo "$(1)-mutants: FAILED, no mutant listed"; exit 1; }
endef

.PHONY: timeout-mutants freeze-mutants

timeout-mutants:
	$(call checks_mutants,timeout,timeout_tb,$(TIMEOUT_SOURCES),tests/unit/threads/timeout_tb.sv,tests/unit/threads/timeout_mutants.txt)

freeze-mutants:
	$(call checks_mutants,freeze,freeze_status_tb,$(FREEZE_SOURCES),tests/unit/trace/freeze_status_tb.sv,tests/unit/trace/freeze_mutants.txt)

CI_TARGETS += timeout-test freeze-test timeout-mutants freeze-mutants

# Directed cases of the models on the engine, the state RAM preloaded by hierarchical reference
# The engine's make file comes later, so its source list is read in the recipe and the
# prerequisites take every engine file
CASES_PREREQUISITES := $(wildcard rtl/pkg/*.sv rtl/engine/*.sv) tests/unit/engine/case_tb.sv
CASES_MISSES := tests/unit/engine/case_misses.txt

.PHONY: engine-cases

$(CHECKS_BUILD)/cases/Vcase_tb: $(CASES_PREREQUISITES)
	@echo "engine-cases: building the case testbench"
	@mkdir -p $(CHECKS_BUILD)/cases
	@verilator --binary --timing -j 2 --x-assign unique --x-initial unique -CFLAGS -O2 -Wno-fatal \
	  tests/unit/engine/lint.vlt --Mdir $(CHECKS_BUILD)/cases --top-module case_tb $(ENGINE_SOURCES) tests/unit/engine/case_tb.sv \
	  > $(CHECKS_BUILD)/cases-build.log 2>&1 || \
	  { grep -E '%Error' $(CHECKS_BUILD)/cases-build.log | head -20; echo "engine-cases: FAILED to build"; exit 1; }

# The bank's own forwarding check reports the first pass of each preloaded word, because its copy
# of the RAM still holds the reset word there. Those reports stay in the log, and any other report
# of the check fails the run.
engine-cases: $(CHECKS_BUILD)/cases/Vcase_tb
	@echo "engine-cases: writing the directed cases as engine commands"
	@python3 tests/unit/engine/case_commands.py --out $(CHECKS_BUILD)/cases/commands $(sort $(wildcard tests/cases/*.scn))
	@echo "engine-cases: running every case that the engine can run"
	@timeout 120 $< +list=$(CHECKS_BUILD)/cases/commands/cases.list +verilator+rand+reset+2 +verilator+seed+7 \
	  > $(CHECKS_BUILD)/cases.log 2>&1; grep -vE '^(- |state_bank|\[)' $(CHECKS_BUILD)/cases.log
	@cases=$$(wc -l < $(CHECKS_BUILD)/cases/commands/cases.list); \
	  total=$$(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$$/\1 + \2/p' $(CHECKS_BUILD)/cases.log | tail -n 1); \
	  if [ -z "$$total" ] || [ $$(($$total)) -ne $$cases ]; then echo "engine-cases: FAILED, $${total:-no} results for $$cases cases"; exit 1; fi; \
	  failing=$$(sed -nE 's/^FAIL ([a-z0-9_]+).*/\1/p' $(CHECKS_BUILD)/cases.log | sort); \
	  listed=$$(grep -v '^#' $(CASES_MISSES) | cut -f1 | sort); \
	  for name in $$listed; do echo "engine-cases: listed miss $$name: $$(grep "^$$name	" $(CASES_MISSES) | cut -f2)"; done; \
	  if [ "$$failing" != "$$listed" ]; then \
	    echo "engine-cases: FAILED, failing cases [$$(echo $$failing)] differ from the listed misses [$$(echo $$listed)]"; exit 1; fi; \
	  forwards=$$(grep '^state_bank' $(CHECKS_BUILD)/cases.log | grep -vc 'earlier passes left 0c000$$'); \
	  if [ $$forwards -ne 0 ]; then echo "engine-cases: FAILED, $$forwards forwarding reports beyond the preloaded words"; \
	    grep '^state_bank' $(CHECKS_BUILD)/cases.log | grep -v 'earlier passes left 0c000$$' | head -5; exit 1; fi; \
	  skipped=$$(grep -c '	not run	' $(CHECKS_BUILD)/cases/commands/cases.tsv); \
	  echo "engine-cases: $$cases cases run, $$skipped not run (listed above), every failure listed, no forwarding report beyond the preloaded words"

CI_TARGETS += engine-cases

# Sixteen missing thread reads of one bank on the cache with both SDRAM controllers, each logged,
# against the thread read bound of 960 flit times and a receive trace frozen by each entry
LOG_LATENCY_SOURCES = rtl/pkg/mantelet_pkg.sv rtl/engine/engine_pkg.sv $(filter %_pkg.sv,$(wildcard rtl/cache/*.sv)) \
  $(filter-out %_pkg.sv,$(wildcard rtl/cache/*.sv)) rtl/engine/engine_fifo.sv rtl/engine/stream_slice.sv \
  rtl/common/cdc_bit_sync.sv rtl/common/cdc_async_fifo.sv rtl/sdram/sdram_pads.sv rtl/sdram/sdram_arbiter.sv \
  rtl/sdram/sdram_controller.sv rtl/sdram/sdram_port.sv rtl/sdram/sdram_core.sv rtl/sdram/sdram_memory.sv \
  rtl/common/cdc_gray_count.sv rtl/common/cdc_reset.sv rtl/trace/trace_direction.sv rtl/trace/flit_trace.sv \
  sim/sdram/sdram_model.sv

.PHONY: log-latency-test

$(CHECKS_BUILD)/latency/Vlog_latency_tb: $(LOG_LATENCY_SOURCES) $(wildcard sim/ecp5/*.v) tests/unit/engine/log_latency_tb.sv
	@echo "log-latency-test: building the log latency testbench"
	@mkdir -p $(CHECKS_BUILD)/latency
	@$(CHECKS_VERILATOR) --Mdir $(CHECKS_BUILD)/latency --top-module log_latency_tb -y sim/ecp5 -y rtl/engine -y rtl/common \
	  $(LOG_LATENCY_SOURCES) tests/unit/engine/log_latency_tb.sv > $(CHECKS_BUILD)/latency-build.log 2>&1 || \
	  { grep -E '%Error' $(CHECKS_BUILD)/latency-build.log | head -20; echo "log-latency-test: FAILED to build"; exit 1; }

log-latency-test: $(CHECKS_BUILD)/latency/Vlog_latency_tb
	@echo "log-latency-test: each entry of a missing thread read within 960 flit times of its pass and in the frozen trace"
	@timeout 60 $< > $(CHECKS_BUILD)/latency.log 2>&1; grep -vE '^(- |\[.*log entry)' $(CHECKS_BUILD)/latency.log
	@$(call CHECKS_VERDICT,$(CHECKS_BUILD)/latency.log) || (echo "log-latency-test: FAILED"; exit 1)

CI_TARGETS += log-latency-test

# The same bursts with every victim passed ahead of the reads, and in the four banks of one
# device at once
.PHONY: log-latency-order log-latency-shared log-latency-old-depth

log-latency-order: $(CHECKS_BUILD)/latency/Vlog_latency_tb
	@echo "log-latency-order: the same reads with every victim passed first"
	@timeout 60 $< +victims_first > $(CHECKS_BUILD)/latency-order.log 2>&1; \
	  grep -vE '^(- |\[.*log entry)' $(CHECKS_BUILD)/latency-order.log
	@$(call CHECKS_VERDICT,$(CHECKS_BUILD)/latency-order.log) || (echo "log-latency-order: FAILED"; exit 1)

log-latency-shared: $(CHECKS_BUILD)/latency/Vlog_latency_tb
	@echo "log-latency-shared: the same reads in banks 1, 3, 5 and 7 at once, all on device 1"
	@timeout 60 $< +shared_device > $(CHECKS_BUILD)/latency-shared.log 2>&1; \
	  grep -vE '^(- |\[.*log entry)' $(CHECKS_BUILD)/latency-shared.log
	@$(call CHECKS_VERDICT,$(CHECKS_BUILD)/latency-shared.log) || (echo "log-latency-shared: FAILED"; exit 1)
	@echo "log-latency-shared: the same with every victim first"
	@timeout 60 $< +shared_device +victims_first > $(CHECKS_BUILD)/latency-shared-order.log 2>&1; \
	  grep -vE '^(- |\[.*log entry)' $(CHECKS_BUILD)/latency-shared-order.log
	@$(call CHECKS_VERDICT,$(CHECKS_BUILD)/latency-shared-order.log) || (echo "log-latency-shared: FAILED"; exit 1)

CI_TARGETS += log-latency-order log-latency-shared log-latency-old-depth

# The reads of bank 5, every victim first, while banks 1, 3 and 7 keep device 1 busy with
# write-backs, as host writes can. It fails, because each fill then waits behind a full SDRAM
# port, and stays out of CI.
.PHONY: log-latency-flood

log-latency-flood: $(CHECKS_BUILD)/latency/Vlog_latency_tb
	@echo "log-latency-flood: the same reads, every victim first, while three banks of the device write back"
	@timeout 120 $< +flood +victims_first > $(CHECKS_BUILD)/latency-flood.log 2>&1; \
	  grep -vE '^(- |\[.*log entry)' $(CHECKS_BUILD)/latency-flood.log
	@$(call CHECKS_VERDICT,$(CHECKS_BUILD)/latency-flood.log) || (echo "log-latency-flood: FAILED"; exit 1)

# Plant the earlier limit of sixteen host and victim entries in a copy of the cache, and require
# the latency test to fail on it against the limit's own figure of 392 flit times
LOG_LATENCY_OLD := $(CHECKS_BUILD)/latency-old-depth

log-latency-old-depth:
	@echo "log-latency-old-depth: building the latency testbench with HOST_POOL = 16"
	@rm -rf $(LOG_LATENCY_OLD); mkdir -p $(LOG_LATENCY_OLD); cp -r rtl $(LOG_LATENCY_OLD)/
	@$(CHECKS_PLANT) $(LOG_LATENCY_OLD)/rtl/cache/cache_core_pkg.sv "localparam int HOST_POOL = 8;" \
	  "localparam int HOST_POOL = 16;" || { echo "log-latency-old-depth: FAILED to plant"; exit 1; }
	@$(CHECKS_VERILATOR) --Mdir $(LOG_LATENCY_OLD)/obj --top-module log_latency_tb -y sim/ecp5 \
	  -y $(LOG_LATENCY_OLD)/rtl/engine -y $(LOG_LATENCY_OLD)/rtl/common \
	  $(foreach s,$(LOG_LATENCY_SOURCES),$(if $(filter rtl/%,$(s)),$(LOG_LATENCY_OLD)/$(s),$(s))) \
	  tests/unit/engine/log_latency_tb.sv > $(LOG_LATENCY_OLD)/build.log 2>&1 || \
	  { grep -E '%Error' $(LOG_LATENCY_OLD)/build.log | head -20; echo "log-latency-old-depth: FAILED to build"; exit 1; }
	@timeout 60 $(LOG_LATENCY_OLD)/obj/Vlog_latency_tb > $(LOG_LATENCY_OLD)/run.log 2>&1; \
	  grep -E 'worst|passed' $(LOG_LATENCY_OLD)/run.log | grep -v '^\[.*pass:'
	@if $(call CHECKS_VERDICT,$(LOG_LATENCY_OLD)/run.log); then echo "log-latency-old-depth: MISSED, the test passes with the old limit"; exit 1; fi
	@grep -q 'FAIL: .*host and victim limit' $(LOG_LATENCY_OLD)/run.log || \
	  { echo "log-latency-old-depth: FAILED, the run ended without a latency verdict"; exit 1; }
	@echo "log-latency-old-depth: caught, $$(grep -c 'FAIL: .*host and victim limit' $(LOG_LATENCY_OLD)/run.log) bursts over the host and victim limit's 392 flit times with the old limit"
