# Flit traces: lint and synthesis alone

TRACE_BUILD := $(BUILD)/trace
TRACE_SOURCES := rtl/common/cdc_bit_sync.sv rtl/common/cdc_gray_count.sv rtl/common/cdc_reset.sv \
  rtl/trace/trace_direction.sv rtl/trace/flit_trace.sv
# The log keeps 2 of the 18 block RAMs that the log and the traces share
TRACE_BLOCK_RAMS := 16

.PHONY: trace-lint trace-synth

CI_TARGETS += trace-lint

trace-lint:
	@echo "trace-lint: verilator -Wall on flit_trace and the crossings it uses"
	@mkdir -p $(TRACE_BUILD)
	@verilator --lint-only -Wall --timescale 1ps/1ps --top-module flit_trace rtl/trace/lint.vlt $(TRACE_SOURCES) \
	  > $(TRACE_BUILD)/lint.log 2>&1 || { cat $(TRACE_BUILD)/lint.log; echo "trace-lint: FAILED"; exit 1; }
	@echo "trace-lint: clean"

# Cells of the traces alone, with the block RAMs checked against their share
trace-synth:
	@echo "trace-synth: synth_ecp5 of flit_trace"
	@mkdir -p $(TRACE_BUILD)
	@TMPDIR=/tmp yosys -q -l $(TRACE_BUILD)/synth.log -p "read_slang $(TRACE_SOURCES); synth_ecp5 -top flit_trace; \
	  tee -o $(TRACE_BUILD)/cells.txt stat" > /dev/null
	@grep -E '^ +[0-9]+ +(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$' $(TRACE_BUILD)/cells.txt | sort -u
	@rams=$$(grep -E '^ +[0-9]+ +DP16KD$$' $(TRACE_BUILD)/cells.txt | head -1 | awk '{print $$1}'); \
	  if [ -z "$$rams" ] || [ $$rams -gt $(TRACE_BLOCK_RAMS) ]; then \
	    echo "trace-synth: FAILED, $${rams:-no} block RAMs against $(TRACE_BLOCK_RAMS)"; exit 1; fi; \
	  echo "trace-synth: $$rams block RAMs against $(TRACE_BLOCK_RAMS)"

# Out-of-context place and route, every clock a third above its running frequency
TRACE_OOC := $(TRACE_BUILD)/ooc
TRACE_SEED ?= 1

.PHONY: trace-ooc

$(TRACE_OOC)/trace.json: $(TRACE_SOURCES)
	@mkdir -p $(TRACE_OOC)
	@echo "trace-ooc: synthesizing flit_trace"
	@TMPDIR=/tmp yosys -q -l $(TRACE_OOC)/synth.log -p "read_slang $(TRACE_SOURCES); synth_ecp5 -top flit_trace -json $@"

$(TRACE_OOC)/clocks.py:
	@mkdir -p $(TRACE_OOC)
	@printf 'ctx.addClock("rx_clk", 200)\nctx.addClock("tx_clk", 200)\nctx.addClock("eng_clk", 120)\nctx.addClock("usb_clk", 80)\n' > $@

trace-ooc: $(TRACE_OOC)/trace.json $(TRACE_OOC)/clocks.py
	@echo "trace-ooc: placing and routing flit_trace"
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(TRACE_SEED) \
	  --json $< --pre-pack $(TRACE_OOC)/clocks.py --log $(TRACE_OOC)/pnr.log > /dev/null 2>&1 || true
	@grep 'Max frequency' $(TRACE_OOC)/pnr.log | tail -n 4
	@test $$(grep 'Max frequency' $(TRACE_OOC)/pnr.log | tail -n 4 | grep -c PASS) -eq 4 || \
	  (echo "trace-ooc: FAILED, a clock misses its target or has no result"; exit 1)
	@echo "trace-ooc: every clock meets its target"
