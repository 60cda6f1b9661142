# Link unit: lint, primitive models, loopback test and out-of-context timing

LINK_BUILD := $(BUILD)/link
LINK_PACKAGES := rtl/pkg/mantelet_pkg.sv rtl/link/link_pkg.sv
LINK_COMMON := $(sort $(wildcard rtl/common/*.sv))
LINK_SOURCES := $(filter-out rtl/link/link_pkg.sv,$(sort $(wildcard rtl/link/*.sv)))
LINK_MODELS := $(sort $(wildcard sim/ecp5/*.v))

# The shared package holds constants of every unit, so its unused parameters are let through.
# The flip-flops of the crossings carry the value that configuration loads, which the
# specification requires before the domain's reset arrives, so their initial values beside the
# clocked assignment are let through as well, and so are reset nets that set some registers at once
# and reach the logic behind them synchronously. Any other line fails the lint.
.PHONY: link-lint
link-lint:
	@echo "link-lint: verilator -Wall on the link, the crossings and the primitive models"
	@mkdir -p $(LINK_BUILD)
	@verilator --lint-only -Wall -Wno-fatal --timescale 1ps/1ps -y sim/ecp5 --top-module mantelet_link \
	  $(LINK_PACKAGES) $(LINK_COMMON) $(LINK_SOURCES) > $(LINK_BUILD)/lint.log 2>&1; \
	  status=$$?; \
	  for model in $(LINK_MODELS); do \
	    verilator --lint-only -Wall -Wno-fatal --timing $$model --top-module $$(basename $$model .v) \
	      >> $(LINK_BUILD)/lint.log 2>&1 || status=1; \
	  done; \
	  grep '^%' $(LINK_BUILD)/lint.log | grep -v '^%Warning-UNUSEDPARAM: rtl/pkg/mantelet_pkg.sv' \
	    | grep -v '^%Warning-PROCASSINIT: rtl/\(common\|link\)/' \
	    | grep -v "^%Warning-SYNCASYNCNET: rtl/.*_reset'$$" \
	    | grep -v '^%Error: Exiting due to' > $(LINK_BUILD)/lint-findings.log; \
	  if [ $$status -ne 0 ] || [ -s $(LINK_BUILD)/lint-findings.log ]; then \
	    cat $(LINK_BUILD)/lint-findings.log; echo "link-lint: FAILED"; exit 1; fi
	@echo "link-lint: clean"

# Loopback of two link instances at bit level
$(LINK_BUILD)/loopback/Vlink_loopback_tb: $(LINK_PACKAGES) $(LINK_COMMON) $(LINK_SOURCES) $(LINK_MODELS) \
    tests/unit/link/link_loopback_tb.sv
	@echo "link-test: building the loopback testbench"
	@mkdir -p $(LINK_BUILD)
	@verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(LINK_BUILD)/loopback -y sim/ecp5 --top-module link_loopback_tb \
	  $(LINK_PACKAGES) $(LINK_COMMON) $(LINK_SOURCES) tests/unit/link/link_loopback_tb.sv \
	  > $(LINK_BUILD)/loopback-build.log 2>&1 || (tail -20 $(LINK_BUILD)/loopback-build.log; exit 1)

# Transmit link alone, for the composer's answer drain
$(LINK_BUILD)/composer/Vlink_composer_tb: $(LINK_PACKAGES) $(LINK_COMMON) $(LINK_SOURCES) \
    tests/unit/link/link_composer_tb.sv
	@echo "link-test: building the composer testbench"
	@mkdir -p $(LINK_BUILD)
	@verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(LINK_BUILD)/composer -y sim/ecp5 --top-module link_composer_tb \
	  $(LINK_PACKAGES) $(LINK_COMMON) $(LINK_SOURCES) tests/unit/link/link_composer_tb.sv \
	  > $(LINK_BUILD)/composer-build.log 2>&1 || (tail -20 $(LINK_BUILD)/composer-build.log; exit 1)

# Crossing primitives alone, the FIFO once with each distributed read
$(LINK_BUILD)/fifo/Vcdc_fifo_tb: $(LINK_COMMON) tests/unit/link/cdc_fifo_tb.sv
	@echo "link-test: building the FIFO testbench, read ahead"
	@mkdir -p $(LINK_BUILD)
	@verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(LINK_BUILD)/fifo --top-module cdc_fifo_tb $(LINK_COMMON) tests/unit/link/cdc_fifo_tb.sv \
	  > $(LINK_BUILD)/fifo-build.log 2>&1 || (tail -20 $(LINK_BUILD)/fifo-build.log; exit 1)

$(LINK_BUILD)/fifo-direct/Vcdc_fifo_tb: $(LINK_COMMON) tests/unit/link/cdc_fifo_tb.sv
	@echo "link-test: building the FIFO testbench, read address chosen by the take"
	@mkdir -p $(LINK_BUILD)
	@verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -GFETCH_AHEAD=0 \
	  --Mdir $(LINK_BUILD)/fifo-direct --top-module cdc_fifo_tb $(LINK_COMMON) tests/unit/link/cdc_fifo_tb.sv \
	  > $(LINK_BUILD)/fifo-direct-build.log 2>&1 || (tail -20 $(LINK_BUILD)/fifo-direct-build.log; exit 1)

$(LINK_BUILD)/fifo-registered/Vcdc_fifo_tb: $(LINK_COMMON) tests/unit/link/cdc_fifo_tb.sv
	@echo "link-test: building the FIFO testbench, block RAM with a registered write port"
	@mkdir -p $(LINK_BUILD)
	@verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -GBLOCK_RAM=1 \
	  -GWRITE_REGISTERED=1 --Mdir $(LINK_BUILD)/fifo-registered --top-module cdc_fifo_tb $(LINK_COMMON) \
	  tests/unit/link/cdc_fifo_tb.sv > $(LINK_BUILD)/fifo-registered-build.log 2>&1 || \
	  (tail -20 $(LINK_BUILD)/fifo-registered-build.log; exit 1)

# Primitive models alone, in Verilator and in Icarus
LINK_MODEL_TEST := tests/unit/link/ecp5_models_tb.sv

$(LINK_BUILD)/models/Vecp5_models_tb: $(LINK_MODELS) $(LINK_MODEL_TEST)
	@echo "link-test: building the primitive model testbench"
	@mkdir -p $(LINK_BUILD)
	@verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(LINK_BUILD)/models --top-module ecp5_models_tb $(LINK_MODEL_TEST) $(LINK_MODELS) \
	  > $(LINK_BUILD)/models-build.log 2>&1 || (tail -20 $(LINK_BUILD)/models-build.log; exit 1)

.PHONY: link-models
link-models: $(LINK_BUILD)/models/Vecp5_models_tb
	@echo "link-models: compiling each primitive model in Icarus"
	@mkdir -p $(LINK_BUILD)/icarus
	@for model in $(LINK_MODELS); do \
	  iverilog -g2012 -o $(LINK_BUILD)/icarus/$$(basename $$model .v) $$model || \
	    { echo "link-models: $$model does not compile in Icarus"; exit 1; }; \
	done
	@echo "link-models: primitive models in Verilator"
	@timeout 300 $(LINK_BUILD)/models/Vecp5_models_tb | tee $(LINK_BUILD)/models-verilator.log | grep -v '^- '
	@tail -n 5 $(LINK_BUILD)/models-verilator.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || \
	  (echo "link-models: Verilator run FAILED"; exit 1)
	@echo "link-models: primitive models in Icarus"
	@iverilog -g2012 -o $(LINK_BUILD)/icarus/ecp5_models_tb $(LINK_MODEL_TEST) $(LINK_MODELS)
	@timeout 300 vvp -n $(LINK_BUILD)/icarus/ecp5_models_tb | tee $(LINK_BUILD)/models-icarus.log | grep -v 'finish called'
	@tail -n 5 $(LINK_BUILD)/models-icarus.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || \
	  (echo "link-models: Icarus run FAILED"; exit 1)

# A run passes only when its last line reports no failure and at least one pass.
.PHONY: link-test
link-test: link-lint link-models $(LINK_BUILD)/loopback/Vlink_loopback_tb $(LINK_BUILD)/fifo/Vcdc_fifo_tb \
    $(LINK_BUILD)/fifo-direct/Vcdc_fifo_tb $(LINK_BUILD)/fifo-registered/Vcdc_fifo_tb \
    $(LINK_BUILD)/composer/Vlink_composer_tb
	@echo "link-test: FIFO resets and flow, read ahead"
	@timeout 300 $(LINK_BUILD)/fifo/Vcdc_fifo_tb | tee $(LINK_BUILD)/fifo.log | grep -v '^- '
	@tail -n 5 $(LINK_BUILD)/fifo.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || (echo "link-test: FIFO test FAILED"; exit 1)
	@echo "link-test: FIFO resets and flow, read address chosen by the take"
	@timeout 300 $(LINK_BUILD)/fifo-direct/Vcdc_fifo_tb | tee $(LINK_BUILD)/fifo-direct.log | grep -v '^- '
	@tail -n 5 $(LINK_BUILD)/fifo-direct.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || (echo "link-test: FIFO test FAILED"; exit 1)
	@echo "link-test: FIFO resets and flow, block RAM with a registered write port"
	@timeout 300 $(LINK_BUILD)/fifo-registered/Vcdc_fifo_tb | tee $(LINK_BUILD)/fifo-registered.log | grep -v '^- '
	@tail -n 5 $(LINK_BUILD)/fifo-registered.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || \
	  (echo "link-test: FIFO test FAILED"; exit 1)
	@echo "link-test: composer answer drain"
	@timeout 300 $(LINK_BUILD)/composer/Vlink_composer_tb | tee $(LINK_BUILD)/composer.log | grep -v '^- '
	@tail -n 5 $(LINK_BUILD)/composer.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || (echo "link-test: composer test FAILED"; exit 1)
	@echo "link-test: loopback"
	@timeout 600 $(LINK_BUILD)/loopback/Vlink_loopback_tb | tee $(LINK_BUILD)/loopback.log | grep -v '^- '
	@tail -n 5 $(LINK_BUILD)/loopback.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || (echo "link-test: loopback FAILED"; exit 1)
	@echo "link-test: passed"

CI_TARGETS += link-test

# Out-of-context place and route of each direction at 200 MHz
LINK_OOC := $(LINK_BUILD)/ooc
LINK_RECEIVE_FILES := $(LINK_PACKAGES) rtl/common/cdc_bit_sync.sv rtl/common/cdc_pulse_sync.sv \
  rtl/common/cdc_gray_count.sv rtl/common/cdc_snapshot.sv rtl/common/cdc_async_fifo.sv \
  rtl/link/link_align.sv rtl/link/link_receive.sv
LINK_TRANSMIT_FILES := $(LINK_PACKAGES) rtl/common/cdc_bit_sync.sv rtl/common/cdc_gray_count.sv \
  rtl/common/cdc_snapshot.sv rtl/common/cdc_async_fifo.sv rtl/link/link_head_queue.sv rtl/link/link_credit_level.sv \
  rtl/link/link_ram_interface.sv rtl/link/link_replay_ram.sv rtl/link/link_transmit.sv
LINK_SEED ?= 1

.PHONY: link-ooc
link-ooc: $(LINK_OOC)/receive-pnr.log $(LINK_OOC)/transmit-pnr.log
	@grep -H 'Max frequency' $(LINK_OOC)/receive-pnr.log $(LINK_OOC)/transmit-pnr.log | tail -n 4

$(LINK_OOC)/receive.json: $(LINK_RECEIVE_FILES)
	@mkdir -p $(LINK_OOC)
	@echo "link-ooc: synthesizing link_receive"
	@TMPDIR=/tmp yosys -q -l $(LINK_OOC)/receive-synth.log \
	  -p "read_slang -D SYNTHESIS $(LINK_RECEIVE_FILES) --top link_receive; synth_ecp5 -nowidelut -top link_receive -json $@; stat"

$(LINK_OOC)/transmit.json: $(LINK_TRANSMIT_FILES)
	@mkdir -p $(LINK_OOC)
	@echo "link-ooc: synthesizing link_transmit"
	@TMPDIR=/tmp yosys -q -l $(LINK_OOC)/transmit-synth.log \
	  -p "read_slang -D SYNTHESIS $(LINK_TRANSMIT_FILES) --top link_transmit; synth_ecp5 -nowidelut -top link_transmit -json $@; stat"

# Clock targets a third above the running clocks
$(LINK_OOC)/receive-clocks.py:
	@mkdir -p $(LINK_OOC)
	@printf 'ctx.addClock("rx_clk", 200)\nctx.addClock("eng_clk", 120)\n' > $@

$(LINK_OOC)/transmit-clocks.py:
	@mkdir -p $(LINK_OOC)
	@printf 'ctx.addClock("tx_clk", 200)\nctx.addClock("rx_clk", 200)\nctx.addClock("eng_clk", 120)\n' > $@

# A direction that misses 200 MHz is reported by nextpnr and recorded, so the log is kept.
$(LINK_OOC)/%-pnr.log: $(LINK_OOC)/%.json $(LINK_OOC)/%-clocks.py
	@echo "link-ooc: placing and routing $*"
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(LINK_SEED) \
	  --json $< --pre-pack $(LINK_OOC)/$*-clocks.py --report $(LINK_OOC)/$*-report.json \
	  --log $@ > /dev/null 2>&1 || true
	@grep -q 'Max frequency' $@ || (echo "link-ooc: no timing result for $*"; exit 1)

# The same placement over several seeds, two at a time with make -j2, because one seed does not
# show whether a change helps against the placement spread
LINK_SEEDS ?= 1 2 3
LINK_SEED_LOGS := $(foreach seed,$(LINK_SEEDS),$(LINK_OOC)/seeds/receive-$(seed)-pnr.log \
  $(LINK_OOC)/seeds/transmit-$(seed)-pnr.log)

define LINK_SEED_PNR
	@mkdir -p $(@D)
	@echo "link-ooc-seeds: placing and routing $(1) with seed $*"
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $* \
	  --json $< --pre-pack $(LINK_OOC)/$(1)-clocks.py --report $(@:-pnr.log=-report.json) \
	  --log $@ > /dev/null 2>&1 || true
endef

$(LINK_OOC)/seeds/receive-%-pnr.log: $(LINK_OOC)/receive.json $(LINK_OOC)/receive-clocks.py
	$(call LINK_SEED_PNR,receive)

$(LINK_OOC)/seeds/transmit-%-pnr.log: $(LINK_OOC)/transmit.json $(LINK_OOC)/transmit-clocks.py
	$(call LINK_SEED_PNR,transmit)

# A seed without a timing result fails the target. A seed that misses 200 MHz is listed.
.PHONY: link-ooc-seeds
link-ooc-seeds: $(LINK_SEED_LOGS)
	@status=0; \
	for log in $(LINK_SEED_LOGS); do \
	  clock=rx_clk; case $$log in *transmit-*) clock=tx_clk;; esac; \
	  line=$$(grep "Max frequency for clock *'$$clock'" $$log | tail -n 1); \
	  if [ -z "$$line" ]; then echo "link-ooc-seeds: no $$clock result in $$log"; status=1; \
	  else echo "$$(basename $$log -pnr.log): $$(echo "$$line" | sed 's/.*: //')"; fi; \
	done; exit $$status

# The top-level testbench with the composer backlog watch bound into the transmit link, on the
# busy link reset over several seeds and on the full suite's latency faults. Each run prints
# its snoop latency and every answer backlog with what the composer sent during and after it.
LINK_DRAIN_BUILD := $(LINK_BUILD)/drain
LINK_DRAIN_SEEDS ?= 1 2 3 4 5 6
LINK_DRAIN_FULL_SEEDS ?= 1

$(LINK_DRAIN_BUILD)/mantelet_tb: $(wildcard rtl/*/*.sv) $(wildcard sim/*/*.v sim/*/*.sv tb/models/*.v) \
    $(wildcard tb/harness/*) $(wildcard model/*/*.cpp model/*/*.h) tests/unit/link/composer_watch.sv
	@echo "link-drain-runs: building the top-level testbench with the composer watch"
	@mkdir -p $(@D)
	@$(TB_VERILATOR) --top-module mantelet_board --Mdir $(@D) -o mantelet_tb tb/harness/public.vlt $(TB_PRIMITIVES) \
	  $(TB_RTL) tests/unit/link/composer_watch.sv $(TB_BOARD) \
	  $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilator.log 2>&1 || (tail -40 $(@D)/verilator.log; exit 1)

.PHONY: link-drain-runs
link-drain-runs: $(LINK_DRAIN_BUILD)/mantelet_tb
	@status=0; \
	for seed in $(LINK_DRAIN_SEEDS); do \
	  echo "link-drain-runs: reset_link_busy, seed $$seed"; \
	  $< --suite short --only reset_link_busy --seed $$seed --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	    > $(LINK_DRAIN_BUILD)/reset_link_busy-$$seed.log 2>&1 || status=1; \
	  grep -E '^ +link: |composer: |PASS|FAIL' $(LINK_DRAIN_BUILD)/reset_link_busy-$$seed.log; \
	done; \
	for seed in $(LINK_DRAIN_FULL_SEEDS); do \
	  echo "link-drain-runs: latency_faults, seed $$seed"; \
	  $< --suite full --only latency_faults --seed $$seed --units "$(TB_UNITS)" --known $(TB_KNOWN) \
	    > $(LINK_DRAIN_BUILD)/latency_faults-$$seed.log 2>&1 || status=1; \
	  grep -E 'clean snoops, worst|composer: [0-9]|PASS|FAIL' $(LINK_DRAIN_BUILD)/latency_faults-$$seed.log; \
	done; \
	exit $$status
