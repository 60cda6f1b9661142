# Directed cases on the engine with the device cache, checked against the agent model

CACHE_CASES_BUILD := $(BUILD)/cache-cases
CACHE_CASES_MISSES := tests/unit/cases/case_misses.txt
CACHE_CASES_MUTANTS := tests/unit/cases/case_mutants.txt

# The engine's make file comes later, so the source lists are formed in the recipe
CACHE_CASES_RTL = $(ENGINE_SOURCES) $(filter %_pkg.sv,$(wildcard rtl/cache/*.sv)) \
  $(filter-out %_pkg.sv,$(wildcard rtl/cache/*.sv))
CACHE_CASES_MODEL := model/common/mantelet.cpp model/agent/agent_model.cpp tests/unit/cases/case_model.cpp
CACHE_CASES_PREREQUISITES := $(wildcard rtl/pkg/*.sv rtl/engine/*.sv rtl/cache/*.sv model/common/* model/agent/*) \
  tests/unit/cases/cache_case_tb.sv tests/unit/cases/case_model.cpp

# Build the testbench from a source tree, the project's own (.) or a planted copy: root, folder
define cache_cases_build
	verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)" tests/unit/engine/lint.vlt --Mdir $(2) --top-module cache_case_tb \
	  $(addprefix $(1)/,$(CACHE_CASES_RTL)) tests/unit/cases/cache_case_tb.sv $(addprefix $(CURDIR)/,$(CACHE_CASES_MODEL)) \
	  > $(2)/build.log 2>&1
endef

# Write every case as a script: folder of the cases, folder of the scripts
define cache_cases_scripts
	python3 tests/unit/cases/case_script.py --out $(2) $(1)/*.scn
endef

# Run the scripts of a list and keep the log: binary, list, log
define cache_cases_run
	timeout 300 $(1) +list=$(2) +verilator+rand+reset+2 +verilator+seed+7 > $(3) 2>&1
endef

.PHONY: engine-cache-cases engine-cache-cases-mutants

$(CACHE_CASES_BUILD)/Vcache_case_tb: $(CACHE_CASES_PREREQUISITES)
	@echo "engine-cache-cases: building the engine and cache testbench with the agent model"
	@mkdir -p $(CACHE_CASES_BUILD)
	@$(call cache_cases_build,.,$(CACHE_CASES_BUILD)) || \
	  { grep -E '%Error|error:' $(CACHE_CASES_BUILD)/build.log | head -20; echo "engine-cache-cases: FAILED to build"; exit 1; }

# Every case must pass except the listed misses, and every listed miss must fail. The bank's own
# forwarding check reports the first pass of each preloaded word, because its copy of the RAM
# still holds the reset word there, and any other report of that check fails the run: log, label
define cache_cases_verdict
	cases=$$(wc -l < $(CACHE_CASES_BUILD)/scripts/cases.list); \
	  total=$$(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$$/\1 + \2/p' $(1) | tail -n 1); \
	  if [ -z "$$total" ] || [ $$(($$total)) -ne $$cases ]; then \
	    echo "engine-cache-cases: FAILED, $${total:-no} results for $$cases cases $(2)"; exit 1; fi; \
	  failing=$$(sed -nE 's/^FAIL ([a-z0-9_]+).*/\1/p' $(1) | sort); \
	  listed=$$(grep -v '^#' $(CACHE_CASES_MISSES) | cut -f1 | sort); \
	  if [ "$$failing" != "$$listed" ]; then echo "engine-cache-cases: FAILED $(2), failing cases [$$(echo $$failing)]" \
	    "differ from the listed misses [$$(echo $$listed)]"; exit 1; fi; \
	  forwards=$$(grep '^state_bank' $(1) | grep -vc 'earlier passes left 0c000$$'); \
	  if [ $$forwards -ne 0 ]; then echo "engine-cache-cases: FAILED $(2), $$forwards forwarding reports beyond the preloaded words"; \
	    grep '^state_bank' $(1) | grep -v 'earlier passes left 0c000$$' | head -5; exit 1; fi; \
	  echo "engine-cache-cases: $$cases cases run in full $(2), every failure listed, no forwarding report beyond the preloaded words"
endef

# Run every case twice: with a 24-cycle memory and a composer that takes every transfer, then with
# a 3-cycle memory and a composer that takes about half of them
engine-cache-cases: $(CACHE_CASES_BUILD)/Vcache_case_tb
	@echo "engine-cache-cases: writing the directed cases as scripts"
	@$(call cache_cases_scripts,tests/cases,$(CACHE_CASES_BUILD)/scripts)
	@echo "engine-cache-cases: running every case on the engine and the cache against the agent model"
	@$(call cache_cases_run,$<,$(CACHE_CASES_BUILD)/scripts/cases.list,$(CACHE_CASES_BUILD)/cases.log); \
	  grep -vE '^(- |state_bank|\[|PASS)' $(CACHE_CASES_BUILD)/cases.log
	@$(call cache_cases_verdict,$(CACHE_CASES_BUILD)/cases.log,with a 24-cycle memory)
	@echo "engine-cache-cases: running every case again with a 3-cycle memory and composer stalls"
	@$(call cache_cases_run,$< +stall +memory_latency=3,$(CACHE_CASES_BUILD)/scripts/cases.list,$(CACHE_CASES_BUILD)/stalls.log); \
	  grep -E '^(FAIL|  |[0-9]+ passed)' $(CACHE_CASES_BUILD)/stalls.log
	@$(call cache_cases_verdict,$(CACHE_CASES_BUILD)/stalls.log,with a 3-cycle memory and stalls)
	@for name in $$(grep -v '^#' $(CACHE_CASES_MISSES) | cut -f1); do \
	  echo "engine-cache-cases: listed miss $$name: $$(grep "^$$name	" $(CACHE_CASES_MISSES) | cut -f2)"; done

CI_TARGETS += engine-cache-cases

# Show that the run fails on bad input: a case whose expected forwarded line names the wrong
# version, then each mutant of the list planted in a copy of the RTL. Each row of the list names
# the file, the original text and the mutant, tab-separated, and a text not found exactly once
# fails the target. A mutant is caught when a case outside the listed misses fails.
CACHE_CASES_PLANT = python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
  sys.exit("text found %d times" % text.count(old)) if text.count(old) != 1 else open(path, "w").write(text.replace(old, new))'
CACHE_CASES_WRONG := $(CACHE_CASES_BUILD)/wrong

engine-cache-cases-mutants: SHELL := /bin/bash
engine-cache-cases-mutants: $(CACHE_CASES_BUILD)/Vcache_case_tb
	@echo "engine-cache-cases-mutants: a case that expects version 5 where the line carries version 4"
	@rm -rf $(CACHE_CASES_WRONG); mkdir -p $(CACHE_CASES_WRONG)/cases
	@sed 's/line=0x0025 version=4 writer=0/line=0x0025 version=5 writer=0/' tests/cases/spec_tag_snoop_before_victim.scn \
	  > $(CACHE_CASES_WRONG)/cases/spec_tag_snoop_before_victim.scn; \
	  cmp -s tests/cases/spec_tag_snoop_before_victim.scn $(CACHE_CASES_WRONG)/cases/spec_tag_snoop_before_victim.scn && \
	  { echo "engine-cache-cases-mutants: FAILED to change the expectation"; exit 1; }; \
	  $(call cache_cases_scripts,$(CACHE_CASES_WRONG)/cases,$(CACHE_CASES_WRONG)/scripts) > /dev/null; \
	  $(call cache_cases_run,$<,$(CACHE_CASES_WRONG)/scripts/cases.list,$(CACHE_CASES_WRONG)/cases.log); \
	  grep -q '^FAIL spec_tag_snoop_before_victim' $(CACHE_CASES_WRONG)/cases.log || \
	    { echo "engine-cache-cases-mutants: the wrong expectation MISSED"; exit 1; }; \
	  echo "engine-cache-cases-mutants: wrong expectation caught: $$(grep -m1 'version 5' $(CACHE_CASES_WRONG)/cases.log)"
	@$(call cache_cases_scripts,tests/cases,$(CACHE_CASES_BUILD)/scripts) > /dev/null
	@listed=$$(grep -v '^#' $(CACHE_CASES_MISSES) | cut -f1 | sort); number=0; \
	  while IFS='	' read -r file original faulted; do \
	    number=$$((number + 1)); copy=$(CACHE_CASES_BUILD)/mutants/$$number; \
	    rm -rf $$copy; mkdir -p $$copy/obj; cp -r rtl $$copy/; \
	    $(CACHE_CASES_PLANT) $$copy/$$file "$$original" "$$faulted" || \
	      { echo "engine-cache-cases-mutants: FAILED to plant mutant $$number"; exit 1; }; \
	    echo "engine-cache-cases-mutants: building mutant $$number in $$file"; \
	    $(call cache_cases_build,$$copy,$$copy/obj) || { echo "engine-cache-cases-mutants: FAILED to build mutant $$number"; exit 1; }; \
	    $(call cache_cases_run,$$copy/obj/Vcache_case_tb,$(CACHE_CASES_BUILD)/scripts/cases.list,$$copy/cases.log); \
	    failing=$$(sed -nE 's/^FAIL ([a-z0-9_]+).*/\1/p' $$copy/cases.log | sort); \
	    caught=$$(comm -23 <(echo "$$failing") <(echo "$$listed") | grep -c .); \
	    if [ $$caught -eq 0 ]; then echo "engine-cache-cases-mutants: mutant $$number MISSED: $$faulted"; exit 1; fi; \
	    echo "engine-cache-cases-mutants: mutant $$number caught by $$caught cases ($$faulted): $$(grep -m1 '^  ' $$copy/cases.log)"; \
	  done < $(CACHE_CASES_MUTANTS); test $$number -gt 0 || { echo "engine-cache-cases-mutants: FAILED, no mutant listed"; exit 1; }
