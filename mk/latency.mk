# Snoop latency by stage, on the whole top level in Verilator

LATENCY_BUILD := $(BUILD)/latency
LATENCY_JOBS ?= 3
LATENCY_SKEW ?= 0
LATENCY_SKEW_LIMIT := 8
LATENCY_SEED ?= 1
LATENCY_PROBE := tests/unit/latency/latency_probe.sv

# The bench's own lists, set here again because this fragment is read before the bench's
LATENCY_PACKAGES := rtl/pkg/mantelet_pkg.sv $(filter-out rtl/pkg/%,$(sort $(wildcard rtl/*/*_pkg.sv)))
LATENCY_RTL := $(LATENCY_PACKAGES) $(filter-out $(LATENCY_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
LATENCY_PRIMITIVES := $(sort $(wildcard sim/ecp5/*.v) $(filter-out $(patsubst sim/ecp5/%,tb/models/%,$(wildcard sim/ecp5/*.v)),$(wildcard tb/models/*.v)))
LATENCY_HEADERS := $(wildcard tb/harness/*.h)
LATENCY_BOARD := tb/harness/board.sv sim/sdram/sdram_model.sv
LATENCY_SOURCES := tb/harness/main.cpp tb/harness/device_verilator.cpp tests/unit/latency/latency_stages.cpp \
  model/agent/agent_model.cpp model/common/mantelet.cpp model/host/host_model.cpp model/host/link.cpp

.PHONY: latency-build latency-stages latency-stages-check

# The bench's model with the stage probe bound into the board
$(LATENCY_BUILD)/obj/latency_tb: $(LATENCY_RTL) $(LATENCY_PRIMITIVES) $(LATENCY_BOARD) $(LATENCY_HEADERS) $(LATENCY_PROBE) \
    $(LATENCY_SOURCES) \
    tb/harness/public.vlt
	@echo "latency: building the top level with the stage probe"
	@mkdir -p $(@D)
	@$(subst -j $(TB_JOBS),-j $(LATENCY_JOBS),$(TB_VERILATOR)) --top-module mantelet_board --Mdir $(@D) -o latency_tb \
	  tb/harness/public.vlt $(LATENCY_PRIMITIVES) $(LATENCY_RTL) $(LATENCY_BOARD) $(LATENCY_PROBE) \
	  $(addprefix $(CURDIR)/,$(LATENCY_SOURCES)) > $(@D)/verilator.log 2>&1 || (tail -40 $(@D)/verilator.log; exit 1)

latency-build: $(LATENCY_BUILD)/obj/latency_tb

# Idle snoops and snoops at one a flit, then the table of stages
# The card refuses a lane skew past the specification's 8 bits, so no stage run is made there.
latency-stages: $(LATENCY_BUILD)/obj/latency_tb
	@if [ "$(LATENCY_SKEW)" -gt $(LATENCY_SKEW_LIMIT) ]; then \
	  echo "latency: lane skew $(LATENCY_SKEW) is past the specification's $(LATENCY_SKEW_LIMIT) bits"; exit 1; fi
	@mkdir -p $(LATENCY_BUILD)/skew$(LATENCY_SKEW)
	@echo "latency: running with lane skew up to $(LATENCY_SKEW) bits"
	cd $(LATENCY_BUILD)/skew$(LATENCY_SKEW) && LATENCY_SKEW=$(LATENCY_SKEW) $(CURDIR)/$< --suite latency \
	  --seed $(LATENCY_SEED) --units "top link engine" | tee run.log
	python3 tests/unit/latency/stages.py $(LATENCY_BUILD)/skew$(LATENCY_SKEW) | tee $(LATENCY_BUILD)/skew$(LATENCY_SKEW)/stages.md

# The join must fail on an event file with a stage cut out
latency-stages-check:
	python3 tests/unit/latency/stages.py --self-check $(LATENCY_BUILD)/skew$(LATENCY_SKEW)
