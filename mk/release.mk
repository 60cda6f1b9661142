# Release: every run outside CI, from committed files
#
# The runs are independent once synthesis has written the netlist, so they go side by side. Each
# nextpnr run takes one core, and the four full-size seeds take about 75 minutes, which sets the
# length of the whole release. Every run is tried even when another fails, and the release fails
# if any of them did.
RELEASE_JOBS ?= 12
RELEASE_RUNS := ci model model-runs link-ooc engine-ooc sdram-ooc threads-ooc cache-ooc pattern-ooc trace-ooc \
  $(addprefix pnr-seed-,$(PNR_SEED) $(PNR_SEEDS)) tb-full tb-coverage tb-netlist tb-xcheck

.PHONY: release

release:
	$(MAKE) -k -j$(RELEASE_JOBS) --output-sync=target $(RELEASE_RUNS)
	@echo "release: all runs finished"
