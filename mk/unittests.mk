# Unit tests of the stimulus threads, the device cache and the flit trace

UNIT_BUILD := $(BUILD)/unittests
UNIT_VERILATOR := verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ps/1ps -CFLAGS "-O2 -I$(CURDIR)"
UNIT_MODEL := model/common/mantelet.cpp model/common/mantelet.hpp

# A run passes only when its last lines report no failure and at least one pass
UNIT_VERDICT = tail -n 5 $(1) | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

THREADS_RTL := rtl/pkg/mantelet_pkg.sv rtl/engine/engine_pkg.sv $(wildcard rtl/threads/*.sv)
THREADS_TB := tests/unit/threads/threads_tb.sv tests/unit/threads/reference_dpi.cpp
THREADS_PLANTS := sequence:follow_the_generator tag:carries_tag reuse:reused same-line:older_open_operation \
  retry:retries_repeat timeout:time-outs,_each_once reservation:reservation stop:after_the_stop idle:never_rises_with \
  start:follow_the_generator reset:no_port_moves count:counts_every_completed double:answer_in_one_cycle \
  handoff:tracker_[0-9]_withdraws cancel:loads_slot current:count_of_current_reads draw:follow_the_generator \
  lag:follows_each_within

CACHE_RTL := rtl/pkg/mantelet_pkg.sv rtl/engine/engine_pkg.sv $(filter %_pkg.sv,$(wildcard rtl/cache/*.sv)) \
  $(filter-out %_pkg.sv,$(wildcard rtl/cache/*.sv)) rtl/engine/engine_fifo.sv rtl/engine/stream_slice.sv
CACHE_SDRAM := rtl/common/cdc_bit_sync.sv rtl/common/cdc_async_fifo.sv rtl/sdram/sdram_pads.sv \
  rtl/sdram/sdram_arbiter.sv rtl/sdram/sdram_controller.sv rtl/sdram/sdram_port.sv rtl/sdram/sdram_core.sv \
  rtl/sdram/sdram_memory.sv sim/sdram/sdram_model.sv
CACHE_TB := tests/unit/cache/cache_tb.sv tests/unit/cache/reference_dpi.cpp
CACHE_PLANTS := data:carry_the_line_last_written check:check_has_its_bank completion:CMP_for log:thread_reads_log \
  interleave:never_interleave flush:the_flush_wrote_back rate:sustains overdraw:every_read_answered

TRACE_RTL := rtl/pkg/mantelet_pkg.sv $(wildcard rtl/trace/*.sv)
TRACE_TB := tests/unit/trace/trace_tb.sv
TRACE_PLANTS := content:windows_hold position:windows_hold bound:stops_at_its_next_entry stable:keep_still \
  readout:windows_hold reset:windows_hold entry:frozen_rises engine:does_not_freeze

.PHONY: threads-test threads-plants cache-test cache-plants trace-test trace-plants

# Build each testbench against the unit as it stands
$(UNIT_BUILD)/threads/Vthreads_tb: $(THREADS_RTL) $(THREADS_TB) $(UNIT_MODEL)
	@echo "threads-test: building the thread array testbench"
	@mkdir -p $(UNIT_BUILD)/threads
	@$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/threads --top-module threads_tb $(THREADS_RTL) $(THREADS_TB) \
	  model/common/mantelet.cpp > $(UNIT_BUILD)/threads-build.log 2>&1 || \
	  { grep -E '%Error' $(UNIT_BUILD)/threads-build.log | head -20; echo "threads-test: FAILED to build"; exit 1; }

$(UNIT_BUILD)/cache/Vcache_tb: $(CACHE_RTL) $(CACHE_SDRAM) $(CACHE_TB) $(UNIT_MODEL) $(wildcard sim/ecp5/*.v)
	@echo "cache-test: building the device cache testbench"
	@mkdir -p $(UNIT_BUILD)/cache
	@$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/cache --top-module cache_tb -y sim/ecp5 -y rtl/engine -y rtl/common \
	  $(CACHE_RTL) $(CACHE_SDRAM) $(CACHE_TB) model/common/mantelet.cpp > $(UNIT_BUILD)/cache-build.log 2>&1 || \
	  { grep -E '%Error' $(UNIT_BUILD)/cache-build.log | head -20; echo "cache-test: FAILED to build"; exit 1; }

$(UNIT_BUILD)/trace/Vtrace_tb: $(TRACE_RTL) $(TRACE_TB)
	@echo "trace-test: building the flit trace testbench"
	@mkdir -p $(UNIT_BUILD)/trace
	@$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/trace --top-module trace_tb -y rtl/common $(TRACE_RTL) $(TRACE_TB) \
	  > $(UNIT_BUILD)/trace-build.log 2>&1 || \
	  { grep -E '%Error' $(UNIT_BUILD)/trace-build.log | head -20; echo "trace-test: FAILED to build"; exit 1; }

# Run each test once, under a minute
threads-test: $(UNIT_BUILD)/threads/Vthreads_tb
	@echo "threads-test: thread array against bank stand-ins and the model's generator"
	@timeout 60 $< > $(UNIT_BUILD)/threads.log 2>&1; grep -v '^- ' $(UNIT_BUILD)/threads.log
	@$(call UNIT_VERDICT,$(UNIT_BUILD)/threads.log) || (echo "threads-test: FAILED"; exit 1)

cache-test: $(UNIT_BUILD)/cache/Vcache_tb
	@echo "cache-test: device cache with the SDRAM controllers and device models"
	@timeout 60 $< > $(UNIT_BUILD)/cache.log 2>&1; grep -v '^- ' $(UNIT_BUILD)/cache.log
	@$(call UNIT_VERDICT,$(UNIT_BUILD)/cache.log) || (echo "cache-test: FAILED"; exit 1)

trace-test: $(UNIT_BUILD)/trace/Vtrace_tb
	@echo "trace-test: flit trace in four clock domains"
	@timeout 60 $< > $(UNIT_BUILD)/trace.log 2>&1; grep -v '^- ' $(UNIT_BUILD)/trace.log
	@$(call UNIT_VERDICT,$(UNIT_BUILD)/trace.log) || (echo "trace-test: FAILED"; exit 1)

# Plant a bad input behind each testbench switch and require the check named beside it to fail
threads-plants: $(UNIT_BUILD)/threads/Vthreads_tb
	@for pair in $(THREADS_PLANTS); do \
	  fault=$${pair%%:*}; text=$$(echo $${pair#*:} | tr _ ' '); \
	  timeout 60 $< +plant=$$fault > $(UNIT_BUILD)/threads-plant-$$fault.log 2>&1; \
	  if grep -q "FAIL: .*$$text" $(UNIT_BUILD)/threads-plant-$$fault.log || grep -q '%Fatal' $(UNIT_BUILD)/threads-plant-$$fault.log; then \
	    echo "threads-plants: $$fault caught: $$(grep -m1 -E "FAIL: .*$$text|%Fatal" $(UNIT_BUILD)/threads-plant-$$fault.log)"; \
	  else echo "threads-plants: $$fault MISSED"; exit 1; fi; \
	done

cache-plants: $(UNIT_BUILD)/cache/Vcache_tb
	@for pair in $(CACHE_PLANTS); do \
	  fault=$${pair%%:*}; text=$$(echo $${pair#*:} | tr _ ' '); \
	  timeout 60 $< +plant=$$fault +reserve=8 +continue > $(UNIT_BUILD)/cache-plant-$$fault.log 2>&1; \
	  if grep -q "FAIL: .*$$text" $(UNIT_BUILD)/cache-plant-$$fault.log || grep -q '%Fatal' $(UNIT_BUILD)/cache-plant-$$fault.log; then \
	    echo "cache-plants: $$fault caught: $$(grep -m1 -E "FAIL: .*$$text|%Fatal" $(UNIT_BUILD)/cache-plant-$$fault.log)"; \
	  else echo "cache-plants: $$fault MISSED"; exit 1; fi; \
	done

trace-plants: $(UNIT_BUILD)/trace/Vtrace_tb
	@for pair in $(TRACE_PLANTS); do \
	  fault=$${pair%%:*}; text=$$(echo $${pair#*:} | tr _ ' '); \
	  timeout 60 $< +plant=$$fault > $(UNIT_BUILD)/trace-plant-$$fault.log 2>&1; \
	  if grep -q "FAIL: .*$$text" $(UNIT_BUILD)/trace-plant-$$fault.log || grep -q '%Fatal' $(UNIT_BUILD)/trace-plant-$$fault.log; then \
	    echo "trace-plants: $$fault caught: $$(grep -m1 -E "FAIL: .*$$text|%Fatal" $(UNIT_BUILD)/trace-plant-$$fault.log)"; \
	  else echo "trace-plants: $$fault MISSED"; exit 1; fi; \
	done

# Every planted fault of the three testbenches, outside CI
.PHONY: unit-plants
unit-plants: threads-plants cache-plants trace-plants
	@echo "unit-plants: every planted fault caught"

CI_TARGETS += threads-test cache-test trace-test
