# C++ models: agent, host, directed cases and closed-loop runs

CMODEL := $(BUILD)/cmodel
CMODEL_CXX := g++ -std=c++17 -O2 -Wall -Wextra -I.
CMODEL_SOURCES := model/common/mantelet.cpp model/agent/agent_model.cpp model/agent/agent_device.cpp \
	model/host/link.cpp model/host/host_model.cpp
CMODEL_HEADERS := $(wildcard model/*/*.hpp)
CMODEL_TOOLS := $(addprefix $(CMODEL)/,run-cases agent-check model-loop)
CMODEL_CASES := $(sort $(wildcard tests/cases/*.scn))
CMODEL_ALL_CLASSES = $(foreach c,1 2 3 4 5 6 7 8,--inject $(c):$(CMODEL_PER_CLASS))
CMODEL_CURRENT := --current 30 --current-limit 0xD8

.PHONY: cmodel model-test model-runs
CI_TARGETS += model-test

# Tools
$(CMODEL)/run-cases: model/tools/case_runner.cpp $(CMODEL_SOURCES) $(CMODEL_HEADERS)
	@mkdir -p $(@D)
	$(CMODEL_CXX) -o $@ $< $(CMODEL_SOURCES)

$(CMODEL)/agent-check: model/tools/agent_check.cpp $(CMODEL_SOURCES) $(CMODEL_HEADERS)
	@mkdir -p $(@D)
	$(CMODEL_CXX) -o $@ $< $(CMODEL_SOURCES)

$(CMODEL)/model-loop: model/tools/closed_loop.cpp $(CMODEL_SOURCES) $(CMODEL_HEADERS)
	@mkdir -p $(@D)
	$(CMODEL_CXX) -o $@ $< $(CMODEL_SOURCES)

cmodel: $(CMODEL_TOOLS)

# Short form for CI: every directed case, one injection run, one clean run with link faults and one
# with a snoop in every flit
model-test: CMODEL_PER_CLASS := 5
model-test: $(CMODEL_TOOLS)
	@test -n "$(CMODEL_CASES)" || (echo "model-test: no directed cases in tests/cases"; exit 1)
	@echo "model-test: $(words $(CMODEL_CASES)) directed cases"
	@$(CMODEL)/run-cases $(CMODEL_CASES)
	$(CMODEL)/model-loop --seed 1 --flits 60000 $(CMODEL_ALL_CLASSES)
	$(CMODEL)/model-loop --seed 2 --flits 40000 --link-faults 8
	$(CMODEL)/model-loop --seed 3 --flits 40000 --snoop 100 --every-flit --no-host-writes --forward-limit 8 \
	  --snoop-share 100
	$(CMODEL)/model-loop --seed 3 --flits 150000 $(CMODEL_CURRENT) --inject-current $(CMODEL_PER_CLASS)
	@echo "model-test: passed"

# Full runs, outside CI: 110 injections per class, five clean seeds and the snoop-heavy runs, without and with
# the snoop-current request. SNP_CUR beside SNP_DATA runs with the host's forward limit, because without it
# a grant can wait behind more forwarded lines than the outbound link carries in 2,048 flit times.
model-runs: CMODEL_PER_CLASS := 110
model-runs: SHELL := /bin/bash
model-runs: $(CMODEL_TOOLS)
	@mkdir -p $(CMODEL)/runs
	set -o pipefail; $(CMODEL)/model-loop --seed 11 --flits 600000 $(CMODEL_ALL_CLASSES) | tee $(CMODEL)/runs/inject.log
	set -o pipefail; $(CMODEL)/model-loop --seed 12 --flits 600000 --link-faults 40 $(CMODEL_ALL_CLASSES) \
	  | tee $(CMODEL)/runs/inject-faults.log
	set -o pipefail; for seed in 1 2 3 4 5; do \
	  $(CMODEL)/model-loop --seed $$seed --flits 400000 --link-faults 20 | tee $(CMODEL)/runs/clean-$$seed.log \
	  || exit 1; done
	set -o pipefail; $(CMODEL)/model-loop --seed 6 --flits 400000 --snoop 100 --thread-ops 5000 --link-faults 20 \
	  | tee $(CMODEL)/runs/snoop-6.log
	set -o pipefail; $(CMODEL)/model-loop --seed 21 --flits 1200000 $(CMODEL_CURRENT) --inject-current $(CMODEL_PER_CLASS) \
	  | tee $(CMODEL)/runs/current-inject.log
	set -o pipefail; $(CMODEL)/model-loop --seed 22 --flits 1200000 --link-faults 40 $(CMODEL_ALL_CLASSES) $(CMODEL_CURRENT) \
	  --inject-current $(CMODEL_PER_CLASS) | tee $(CMODEL)/runs/current-inject-faults.log
	set -o pipefail; for seed in 1 2 3 4 5; do \
	  $(CMODEL)/model-loop --seed $$seed --flits 400000 --link-faults 20 $(CMODEL_CURRENT) \
	  | tee $(CMODEL)/runs/current-clean-$$seed.log || exit 1; done
	set -o pipefail; $(CMODEL)/model-loop --seed 6 --flits 400000 --current 100 --current-limit 0xD8 --thread-ops 5000 \
	  --link-faults 20 | tee $(CMODEL)/runs/current-snoop-6.log
	set -o pipefail; for snoop in 50 100; do \
	  $(CMODEL)/model-loop --seed 6 --flits 400000 --snoop $$snoop --current 100 --current-limit 0xD8 --thread-ops 5000 \
	  --link-faults 20 --forward-limit 8 | tee $(CMODEL)/runs/current-snoop$$snoop-6.log || exit 1; done
	@echo "model-runs: passed"
