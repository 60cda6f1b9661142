# Log allowance: equivalence with its reference, cell counts and out-of-context timing

ALLOWANCE_BUILD := $(BUILD)/allowance
ALLOWANCE_DIR := tests/unit/allowance
ALLOWANCE_RTL := rtl/engine/log_allowance.sv
ALLOWANCE_REFERENCE := $(ALLOWANCE_DIR)/log_allowance_reference.sv
ALLOWANCE_VERILATOR := verilator --binary --timing -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style
ALLOWANCE_CYCLES ?= 10000000

# Parameter sets of the bank's two instances and the checker's, with the second request tied low
# where the user ties it
ALLOWANCE_SETS := message:12:8:128:1792:0 timeout:12:2:512:1792:1 checker:16:4:256:16384:1
ALLOWANCE_SEEDS ?= 1 2 3 4
ALLOWANCE_FREQUENCY ?= 133

.PHONY: allowance-test allowance-proof allowance-plants allowance-cells allowance-ooc

CI_TARGETS += allowance-test allowance-proof allowance-plants

# Build one random testbench for each parameter set
$(ALLOWANCE_BUILD)/sim/%/Vallowance_tb: $(ALLOWANCE_RTL) $(ALLOWANCE_REFERENCE) $(ALLOWANCE_DIR)/allowance_tb.sv
	@set -- $$(echo $(ALLOWANCE_SETS) | tr ' ' '\n' | grep "^$*:" | tr : ' '); \
	  name=$$1; width=$$2; burst=$$3; rate=$$4; clamp=$$5; single=$$6; \
	  echo "allowance-test: building the $$name testbench"; mkdir -p $(@D); \
	  $(ALLOWANCE_VERILATOR) --Mdir $(@D) --top-module allowance_tb -GWIDTH=$$width -GBURST=$$burst \
	    -GRATE=$$rate -GCLAMP=$$clamp -GSINGLE=$$single -GCYCLES=$(ALLOWANCE_CYCLES) -GSEED=$$width$$burst \
	    $(ALLOWANCE_RTL) $(ALLOWANCE_REFERENCE) $(ALLOWANCE_DIR)/allowance_tb.sv > $(@D)/build.log 2>&1 || \
	  { grep -E '%Error' $(@D)/build.log | head -20; echo "allowance-test: FAILED to build"; exit 1; }

# Run each testbench against the reference, with indexes as old as the age limit allows
allowance-test: $(foreach set,$(ALLOWANCE_SETS),$(ALLOWANCE_BUILD)/sim/$(firstword $(subst :, ,$(set)))/Vallowance_tb)
	@passed=0; failed=0; for binary in $^; do \
	  timeout 300 $$binary > $$binary.log 2>&1; grep -v '^- ' $$binary.log; \
	  if tail -n 5 $$binary.log | grep -q '^1 passed, 0 failed$$'; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -eq 3

# Prove the decisions equal for every input sequence after a reset, by k-induction
allowance-proof: $(ALLOWANCE_RTL) $(ALLOWANCE_REFERENCE) $(ALLOWANCE_DIR)/allowance_miter.sv $(ALLOWANCE_DIR)/allowance.sby
	@echo "allowance-proof: five parameter sets, sby with yices"
	@rm -rf $(ALLOWANCE_BUILD)/proof_*; mkdir -p $(ALLOWANCE_BUILD)
	@cd $(ALLOWANCE_DIR) && timeout 600 sby -j 3 -f allowance.sby --prefix $(abspath $(ALLOWANCE_BUILD))/proof \
	  > $(abspath $(ALLOWANCE_BUILD))/proof.log 2>&1; status=0; \
	for task in message timeout checker timeout_pair checker_pair; do \
	  status_file=$(abspath $(ALLOWANCE_BUILD))/proof_$$task/status; \
	  if grep -q '^PASS' $$status_file 2>/dev/null && \
	     grep -q 'successful proof by k-induction' $(abspath $(ALLOWANCE_BUILD))/proof_$$task/logfile.txt; then \
	    echo "allowance-proof: $$task proved by k-induction"; \
	  else echo "allowance-proof: $$task FAILED ($$(cat $$status_file 2>/dev/null || echo no result))"; status=1; fi; \
	done; exit $$status

# Plant each difference in a copy and require a bounded check of the decisions alone to fail
allowance-plants: $(ALLOWANCE_RTL) $(ALLOWANCE_REFERENCE) $(ALLOWANCE_DIR)/allowance_miter.sv \
  $(ALLOWANCE_DIR)/plant.sby $(ALLOWANCE_DIR)/plants.txt
	@while read -r name expression; do \
	  work=$(ALLOWANCE_BUILD)/plant-$$name; rm -rf $$work; mkdir -p $$work; \
	  cp $(ALLOWANCE_DIR)/plant.sby $(ALLOWANCE_DIR)/allowance_miter.sv $(ALLOWANCE_REFERENCE) $$work/; \
	  sed "$$expression" $(ALLOWANCE_RTL) > $$work/log_allowance.sv; \
	  if cmp -s $$work/log_allowance.sv $(ALLOWANCE_RTL); then echo "allowance-plants: $$name did not apply"; exit 1; fi; \
	  (cd $$work && timeout 300 sby -f plant.sby > sby.log 2>&1); \
	  if grep -q 'DONE (FAIL' $$work/sby.log && grep -q 'failed assertion.*allowance_miter.sv' $$work/sby.log; then \
	    echo "allowance-plants: $$name caught at $$(grep -m1 'failed assertion' $$work/sby.log | grep -o 'step [0-9]*')"; \
	  else echo "allowance-plants: $$name MISSED"; exit 1; fi; \
	done < $(ALLOWANCE_DIR)/plants.txt

# Count LUT sites (LUT4 + 2 x CCU2C) of the allowance and of its reference, alone and as used
allowance-cells: $(ALLOWANCE_RTL) $(ALLOWANCE_REFERENCE) $(ALLOWANCE_DIR)/allowance_harness.sv
	@mkdir -p $(ALLOWANCE_BUILD)/cells
	@echo "| Instance | Second request | Reference LUT4 | CCU2C | LUT sites | Rewritten LUT4 | CCU2C | LUT sites |"
	@echo "|---|---|---|---|---|---|---|---|"
	@for entry in $(ALLOWANCE_SETS); do \
	  set -- $$(echo $$entry | tr : ' '); name=$$1; width=$$2; burst=$$3; rate=$$4; clamp=$$5; single=$$6; \
	  for tied in $$(echo 0 $$single | tr ' ' '\n' | sort -u); do \
	    line="| $$name | $$( [ $$tied = 1 ] && echo tied low || echo free ) |"; \
	    for reference in 1 0; do \
	      stat=$(ALLOWANCE_BUILD)/cells/$$name-$$tied-$$reference.txt; \
	      TMPDIR=/tmp yosys -q -p "read_slang -D SYNTHESIS $(ALLOWANCE_RTL) $(ALLOWANCE_REFERENCE) \
	        $(ALLOWANCE_DIR)/allowance_harness.sv --top allowance_harness -G WIDTH=$$width -G BURST=$$burst \
	        -G RATE=$$rate -G CLAMP=$$clamp -G SINGLE=$$tied -G REFERENCE=$$reference -G HELD=0; \
	        synth_ecp5 -nowidelut -top allowance_harness; tee -q -o $$stat stat" || exit 1; \
	      lut=$$(awk '$$2 == "LUT4" { print $$1 }' $$stat); carry=$$(awk '$$2 == "CCU2C" { print $$1 }' $$stat); \
	      test -n "$$lut" || { echo "allowance-cells: no LUT4 count in $$stat"; exit 1; }; \
	      line="$$line $$lut | $${carry:-0} | $$((lut + 2 * $${carry:-0})) |"; \
	    done; echo "$$line"; \
	  done; \
	done

# Place and route each parameter set alone on the committed and three other seeds
allowance-ooc: $(ALLOWANCE_RTL) $(ALLOWANCE_REFERENCE) $(ALLOWANCE_DIR)/allowance_harness.sv
	@mkdir -p $(ALLOWANCE_BUILD)/ooc
	@for entry in $(ALLOWANCE_SETS); do \
	  set -- $$(echo $$entry | tr : ' '); name=$$1; width=$$2; burst=$$3; rate=$$4; clamp=$$5; single=$$6; \
	  for reference in 0 1; do \
	    TMPDIR=/tmp yosys -q -p "read_slang -D SYNTHESIS $(ALLOWANCE_RTL) $(ALLOWANCE_REFERENCE) \
	      $(ALLOWANCE_DIR)/allowance_harness.sv --top allowance_harness -G WIDTH=$$width -G BURST=$$burst \
	      -G RATE=$$rate -G CLAMP=$$clamp -G SINGLE=$$single -G REFERENCE=$$reference; \
	      synth_ecp5 -nowidelut -top allowance_harness -json $(ALLOWANCE_BUILD)/ooc/$$name-$$reference.json" || exit 1; \
	  done; \
	done
	@for entry in $(ALLOWANCE_SETS); do \
	  name=$${entry%%:*}; \
	  for run in $(foreach seed,$(ALLOWANCE_SEEDS),0-$(seed)) 1-1; do \
	    reference=$${run%-*}; seed=$${run#*-}; \
	    echo "nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --seed $$seed \
	      --freq $(ALLOWANCE_FREQUENCY) --json $(ALLOWANCE_BUILD)/ooc/$$name-$$reference.json \
	      --log $(ALLOWANCE_BUILD)/ooc/$$name-$$reference-$$seed.log > /dev/null 2>&1"; \
	  done; \
	done | xargs -P 3 -I{} sh -c '{} || true'
	@status=0; for entry in $(ALLOWANCE_SETS); do \
	  name=$${entry%%:*}; \
	  for run in 1-1 $(foreach seed,$(ALLOWANCE_SEEDS),0-$(seed)); do \
	    reference=$${run%-*}; seed=$${run#*-}; log=$(ALLOWANCE_BUILD)/ooc/$$name-$$reference-$$seed.log; \
	    line=$$(grep 'Max frequency for clock' $$log 2>/dev/null | tail -n 1); \
	    if [ -z "$$line" ]; then echo "allowance-ooc: $$name seed $$seed gave no timing result"; status=1; continue; fi; \
	    kind=$$( [ $$reference = 1 ] && echo reference || echo rewritten ); \
	    echo "allowance-ooc: $$name, $$kind, seed $$seed: $$(echo "$$line" | grep -o '[0-9.]* MHz' | head -n 1)"; \
	  done; \
	done; exit $$status
