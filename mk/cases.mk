# Directed cases on the engine with the device cache, checked against the agent model

CACHE_CASES_BUILD := $(BUILD)/cache-cases
CACHE_CASES_MISSES := tests/unit/cases/case_misses.txt

# The engine's make file comes later, so the source lists are formed in the recipe
CACHE_CASES_RTL = $(ENGINE_SOURCES) $(filter %_pkg.sv,$(wildcard rtl/cache/*.sv)) \
  $(filter-out %_pkg.sv,$(wildcard rtl/cache/*.sv))
CACHE_CASES_MODEL := model/common/mantelet.cpp model/agent/agent_model.cpp
CACHE_CASES_PREREQUISITES := $(wildcard rtl/pkg/*.sv rtl/engine/*.sv rtl/cache/*.sv model/common/* model/agent/*) \
  tests/unit/cases/cache_case_tb.sv tests/unit/cases/case_model.cpp

.PHONY: engine-cache-cases

$(CACHE_CASES_BUILD)/Vcache_case_tb: $(CACHE_CASES_PREREQUISITES)
	@echo "engine-cache-cases: building the engine and cache testbench with the agent model"
	@mkdir -p $(CACHE_CASES_BUILD)
	@verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)" tests/unit/engine/lint.vlt --Mdir $(CACHE_CASES_BUILD) \
	  --top-module cache_case_tb $(CACHE_CASES_RTL) tests/unit/cases/cache_case_tb.sv \
	  $(addprefix $(CURDIR)/,$(CACHE_CASES_MODEL) tests/unit/cases/case_model.cpp) \
	  > $(CACHE_CASES_BUILD)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(CACHE_CASES_BUILD)/build.log | head -20; echo "engine-cache-cases: FAILED to build"; exit 1; }

# Every case must pass except the listed misses, and every listed miss must fail. The bank's own
# forwarding check reports the first pass of each preloaded word, because its copy of the RAM
# still holds the reset word there, and any other report of that check fails the run.
engine-cache-cases: $(CACHE_CASES_BUILD)/Vcache_case_tb
	@echo "engine-cache-cases: writing the directed cases as scripts"
	@python3 tests/unit/cases/case_script.py --out $(CACHE_CASES_BUILD)/scripts --misses $(CACHE_CASES_MISSES) \
	  $(sort $(wildcard tests/cases/*.scn))
	@echo "engine-cache-cases: running every case on the engine and the cache against the agent model"
	@timeout 300 $< +list=$(CACHE_CASES_BUILD)/scripts/cases.list +verilator+rand+reset+2 +verilator+seed+7 \
	  > $(CACHE_CASES_BUILD)/cases.log 2>&1; grep -vE '^(- |state_bank|\[)' $(CACHE_CASES_BUILD)/cases.log
	@cases=$$(wc -l < $(CACHE_CASES_BUILD)/scripts/cases.list); \
	  total=$$(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$$/\1 + \2/p' $(CACHE_CASES_BUILD)/cases.log | tail -n 1); \
	  if [ -z "$$total" ] || [ $$(($$total)) -ne $$cases ]; then \
	    echo "engine-cache-cases: FAILED, $${total:-no} results for $$cases cases"; exit 1; fi; \
	  failing=$$(sed -nE 's/^FAIL ([a-z0-9_]+).*/\1/p' $(CACHE_CASES_BUILD)/cases.log | sort); \
	  listed=$$(grep -v '^#' $(CACHE_CASES_MISSES) | cut -f1 | grep -v '^partial:' | sort); \
	  for name in $$listed; do echo "engine-cache-cases: listed miss $$name: $$(grep "^$$name	" $(CACHE_CASES_MISSES) | cut -f2)"; done; \
	  grep '^partial:' $(CACHE_CASES_MISSES) | sed -E 's/^partial:([a-z0-9_]+)	/engine-cache-cases: in part \1: /'; \
	  if [ "$$failing" != "$$listed" ]; then \
	    echo "engine-cache-cases: FAILED, failing cases [$$(echo $$failing)] differ from the listed misses [$$(echo $$listed)]"; exit 1; fi; \
	  forwards=$$(grep '^state_bank' $(CACHE_CASES_BUILD)/cases.log | grep -vc 'earlier passes left 0c000$$'); \
	  if [ $$forwards -ne 0 ]; then echo "engine-cache-cases: FAILED, $$forwards forwarding reports beyond the preloaded words"; \
	    grep '^state_bank' $(CACHE_CASES_BUILD)/cases.log | grep -v 'earlier passes left 0c000$$' | head -5; exit 1; fi; \
	  echo "engine-cache-cases: $$cases cases run, every failure listed, no forwarding report beyond the preloaded words"
