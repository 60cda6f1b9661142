# Top-level testbench

TB_BUILD := $(BUILD)/tb
TB_PACKAGES := rtl/pkg/mantelet_pkg.sv $(filter-out rtl/pkg/%,$(sort $(wildcard rtl/*/*_pkg.sv)))
TB_RTL := $(TB_PACKAGES) $(filter-out $(TB_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
# Stand-ins fill in for primitives that sim/ecp5 does not model yet
TB_PRIMITIVES := $(sort $(wildcard sim/ecp5/*.v) $(filter-out $(patsubst sim/ecp5/%,tb/models/%,$(wildcard sim/ecp5/*.v)),$(wildcard tb/models/*.v)))
TB_HEADERS := $(wildcard tb/harness/*.h)
TB_MODEL := model/agent/agent_model.cpp model/common/mantelet.cpp model/host/host_model.cpp model/host/link.cpp
TB_BOARD := tb/harness/board.sv sim/sdram/sdram_model.sv
TB_SOURCES := tb/harness/main.cpp $(sort $(wildcard tb/harness/tests*.cpp)) tb/harness/device_verilator.cpp $(TB_MODEL)
TB_UNITS ?= top link engine sdram cache threads trace
TB_JOBS ?= 4
TB_SEED ?= 1
TB_KNOWN := tb/known-misses.txt
TB_CFLAGS := -O2 -std=c++17 -I$(CURDIR)/tb/harness -I$(CURDIR)
# Compile with jobs of its own. Under make's jobserver Verilator leaves out -j, and the build then
# compiles one file at a time while CI's other stages hold the slots, although it lies on CI's
# longest path in the copy of a planted fault that only the testbench catches.
TB_VERILATOR := env -u MAKEFLAGS -u MFLAGS verilator --cc --exe --build --timing -j $(TB_JOBS) \
  --pins-inout-enables --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -O2 -CFLAGS "$(TB_CFLAGS)"

.PHONY: tb-build tb-selftest tb-short tb-full tb-injection tb-coverage
CI_TARGETS += tb-short

# Harness self-test on a loopback, no RTL
$(TB_BUILD)/selftest: tb/harness/main.cpp tb/harness/selftest.cpp tb/harness/device_loopback.cpp $(TB_HEADERS) $(TB_MODEL)
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -Itb/harness -I. -o $@ tb/harness/main.cpp tb/harness/selftest.cpp tb/harness/device_loopback.cpp \
	  $(TB_MODEL)

tb-selftest: $(TB_BUILD)/selftest
	$< --suite selftest

# Verilated card
$(TB_BUILD)/rtl/mantelet_tb: $(TB_RTL) $(TB_PRIMITIVES) $(TB_BOARD) $(TB_SOURCES) $(TB_HEADERS) tb/harness/public.vlt
	mkdir -p $(@D)
	$(TB_VERILATOR) --top-module mantelet_board --Mdir $(@D) -o mantelet_tb tb/harness/public.vlt $(TB_PRIMITIVES) \
	  $(TB_RTL) $(TB_BOARD) \
	  $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilator.log 2>&1 || (tail -40 $(@D)/verilator.log; exit 1)

tb-build: $(TB_BUILD)/rtl/mantelet_tb

# Short frames with stalls, errors, resets and drifting clocks
#
# The suite runs as four processes side by side over disjoint lists, each about a quarter of its
# time. A test added to the short suite must be placed in one list, or the merge fails.
TB_SHORT_SHARDS := 1 2 3 4
TB_SHORT_1 := crc_errors refusal protocol_classes reset_engine retrain_drain host_writes_one_bank \
  current_forward_write current_switch_traffic current_reset_engine current_sr2_round_robin current_sr4_go_i_held \
  usb_queued_requests reset_card_latency_data
TB_SHORT_2 := training_fillers dr12_sequence_wrap reset_card reset_card_busy reset_sdram_busy scenarios current_states \
  current_read_write_back current_reset_usb current_clean_seeds current_sr1_sources deadline clock_loss_fillers \
  reset_card_latency_invalidate
TB_SHORT_3 := training_skew snoop_stream dr11_replay_window lane_loss_retrain usb_reference_wander log_overflow_clear \
  reset_sdram reset_usb reset_link_busy reset_engine_busy reset_usb_busy current_sr3_switch_across_banks \
  reference_loss_silence card_reset_without_clock
TB_SHORT_4 := dr1_answers_first clock_loss_retrain registers trace reference_loss reset_link injection current_reset_link \
  current_reset_sdram current_reset_card current_injection lane_skew_limit reset_sdram_host_writes

# Build and run from a make of its own, so that the shards start as soon as the testbench is
# built. The top-level make would start them only on its next walk over every CI goal.
tb-short:
	+$(MAKE) --no-print-directory tb-short-merge

.PHONY: tb-short-merge $(addprefix tb-short-shard-,$(TB_SHORT_SHARDS))

# Record each shard's status and leave the verdict to the merge, so that every report is written
$(addprefix tb-short-shard-,$(TB_SHORT_SHARDS)): tb-short-shard-%: $(TB_BUILD)/rtl/mantelet_tb
	rm -f $(TB_BUILD)/tb-short-$*.status
	echo $(TB_SHORT_$*) > $(TB_BUILD)/tb-short-$*.tests
	($< --suite short --only "$(TB_SHORT_$*)" --seed $(TB_SEED) --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	  --report $(TB_BUILD)/tb-short-$*.md; echo $$? > $(TB_BUILD)/tb-short-$*.status) 2>&1 | tee $(TB_BUILD)/tb-short-$*.log

# Check that the shards ran the suite's list exactly once and merge their reports and logs
tb-short-merge: $(TB_BUILD)/rtl/mantelet_tb $(TB_BUILD)/selftest $(addprefix tb-short-shard-,$(TB_SHORT_SHARDS))
	$(TB_BUILD)/selftest --suite selftest
	$(TB_BUILD)/rtl/mantelet_tb --list > $(TB_BUILD)/tests.list
	python3 scripts/tb_shards.py --suite short --list $(TB_BUILD)/tests.list --prefix $(TB_BUILD)/tb-short \
	  --shards $(words $(TB_SHORT_SHARDS))

# Full-length runs that show the rates
tb-full: $(TB_BUILD)/rtl/mantelet_tb
	($< --suite full --seed $(TB_SEED) --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	  --report $(TB_BUILD)/tb-full.md; echo $$? > $(TB_BUILD)/tb-full.status) 2>&1 | tee $(TB_BUILD)/tb-full.log
	exit $$(cat $(TB_BUILD)/tb-full.status)

# The injection and clean runs of the full suite alone
tb-injection: $(TB_BUILD)/rtl/mantelet_tb
	($< --suite full --only "injection_pins clean_pins" --seed $(TB_SEED) --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	  --report $(TB_BUILD)/tb-injection.md; echo $$? > $(TB_BUILD)/tb-injection.status) 2>&1 | tee $(TB_BUILD)/tb-injection.log
	exit $$(cat $(TB_BUILD)/tb-injection.status)

# The link reset with every unit running, and its answer drain, on six seeds. A seed fails when
# either test fails and is not a listed miss, or when a listed miss passes.
TB_RETRAIN_SEEDS ?= 1 2 3 4 5 6
.PHONY: tb-retrain-seeds
tb-retrain-seeds: $(TB_BUILD)/rtl/mantelet_tb
	rm -f $(TB_BUILD)/tb-retrain.failed
	for seed in $(TB_RETRAIN_SEEDS); do \
	  echo "tb-retrain-seeds: seed $$seed"; \
	  $< --suite short --only "reset_link_busy retrain_drain" --seed $$seed --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	    --report $(TB_BUILD)/tb-retrain-$$seed.md > $(TB_BUILD)/tb-retrain-$$seed.log 2>&1 \
	    || echo $$seed >> $(TB_BUILD)/tb-retrain.failed; \
	  grep -E '^\[.*\] (PASS|FAIL)|(clean|marked) snoop:|after the retrain|    FAIL' $(TB_BUILD)/tb-retrain-$$seed.log; \
	done
	if [ -s $(TB_BUILD)/tb-retrain.failed ]; then echo "tb-retrain-seeds: failed on seeds" $$(cat $(TB_BUILD)/tb-retrain.failed); exit 1; fi

# line_rate_host_reads on eight seeds side by side
#
# Judge each seed by its exit status and by its verdict line, so that a run that crashes or never
# reaches the test fails too.
TB_HOST_READ_SEEDS ?= 1 2 3 4 5 6 7 8
.PHONY: tb-host-reads-seeds
tb-host-reads-seeds: $(TB_BUILD)/rtl/mantelet_tb
	rm -f $(foreach seed,$(TB_HOST_READ_SEEDS),$(TB_BUILD)/tb-host-reads-$(seed).md $(TB_BUILD)/tb-host-reads-$(seed).status)
	for seed in $(TB_HOST_READ_SEEDS); do \
	  echo "tb-host-reads-seeds: seed $$seed started"; \
	  ($< --suite full --only line_rate_host_reads --seed $$seed --units "$(TB_UNITS)" \
	    --report $(TB_BUILD)/tb-host-reads-$$seed.md > $(TB_BUILD)/tb-host-reads-$$seed.log 2>&1; \
	    echo $$? > $(TB_BUILD)/tb-host-reads-$$seed.status) & \
	done; wait
	failed=""; for seed in $(TB_HOST_READ_SEEDS); do \
	  log=$(TB_BUILD)/tb-host-reads-$$seed.log; \
	  echo "tb-host-reads-seeds: seed $$seed"; \
	  grep -E '^\[line_rate_host_reads\] (PASS|FAIL|NOT RUN|SKIP)|lowest 40 us window:|host reads held in its banks' $$log; \
	  if [ "$$(cat $(TB_BUILD)/tb-host-reads-$$seed.status 2>/dev/null)" != 0 ] || \
	    ! grep -q '^\[line_rate_host_reads\] PASS' $$log; then failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "tb-host-reads-seeds: failed on seeds$$failed"; exit 1; fi; \
	echo "tb-host-reads-seeds: every seed passed"

# Line coverage of the RTL over the short suite
TB_COVERAGE_TARGET ?= 90
$(TB_BUILD)/coverage/mantelet_tb: $(TB_RTL) $(TB_PRIMITIVES) $(TB_BOARD) $(TB_SOURCES) $(TB_HEADERS) tb/harness/public.vlt
	mkdir -p $(@D)
	$(TB_VERILATOR) --top-module mantelet_board --coverage-line --Mdir $(@D) -o mantelet_tb tb/harness/public.vlt \
	  $(TB_PRIMITIVES) $(TB_RTL) $(TB_BOARD) \
	  $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilator.log 2>&1 || (tail -40 $(@D)/verilator.log; exit 1)

tb-coverage: $(TB_BUILD)/coverage/mantelet_tb
	rm -rf $(TB_BUILD)/coverage/data && mkdir -p $(TB_BUILD)/coverage/data
	TB_COVERAGE_DIR=$(TB_BUILD)/coverage/data $< --suite short --seed $(TB_SEED) --units "$(TB_UNITS)" \
	  --known $(TB_KNOWN) || true
	verilator_coverage --write $(TB_BUILD)/coverage/merged.dat $(TB_BUILD)/coverage/data/*.dat
	verilator_coverage --annotate $(TB_BUILD)/coverage/annotated --annotate-min 1 $(TB_BUILD)/coverage/merged.dat \
	  > $(TB_BUILD)/coverage/annotate.log
	python3 tb/coverage_summary.py --target $(TB_COVERAGE_TARGET) $(TB_BUILD)/coverage/merged.dat rtl

