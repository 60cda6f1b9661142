# Release: every run outside CI, from committed files
#
# The runs are independent once synthesis has written the netlist, so they go side by side. Each
# nextpnr run takes one core, and the four full-size seeds take up to about two and a half hours,
# which sets the length of the whole release. Every run is tried even when another fails, and the
# release fails if any of them did.
RELEASE_JOBS ?= 12
RELEASE_RUNS := ci model model-runs engine-cache-cases-mutants link-ooc engine-ooc sdram-ooc threads-ooc cache-ooc pattern-ooc trace-ooc \
  $(addprefix pnr-seed-,$(PNR_SEED) $(PNR_SEEDS)) tb-full tb-host-reads-seeds tb-coverage tb-netlist tb-xcheck

.PHONY: release

# Keep the whole output, then gather the figures of every run into one record, which fails on a
# result that it cannot find
release: SHELL := /bin/bash
release:
	mkdir -p $(BUILD)/release
	set -o pipefail; $(MAKE) -k -j$(RELEASE_JOBS) --output-sync=target $(RELEASE_RUNS) 2>&1 | tee $(BUILD)/release/release.log; \
	  echo $$? > $(BUILD)/release/status
	python3 scripts/release_record.py $(BUILD) --log $(BUILD)/release/release.log --commit "$$(git describe --always --dirty)" \
	  --seeds $(PNR_SEED) $(PNR_SEEDS) --host-read-seeds $(TB_HOST_READ_SEEDS) > $(BUILD)/release/record.md; echo $$? > $(BUILD)/release/record.status; cat $(BUILD)/release/record.md
	@test "$$(cat $(BUILD)/release/status)" = 0 || { echo "release: a run failed"; exit 1; }
	@test "$$(cat $(BUILD)/release/record.status)" = 0 || { echo "release: the record misses a result"; exit 1; }
	@echo "release: all runs finished"
