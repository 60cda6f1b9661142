# Release: every run outside CI, from committed files

.PHONY: release

release:
	$(MAKE) -j4 --output-sync=target ci
	$(MAKE) model
	$(MAKE) model-runs
	$(MAKE) link-ooc
	$(MAKE) engine-ooc
	$(MAKE) sdram-ooc
	$(MAKE) threads-ooc
	$(MAKE) cache-ooc
	$(MAKE) pattern-ooc
	$(MAKE) trace-ooc
	$(MAKE) pnr-full
	$(MAKE) pnr-seeds
	$(MAKE) tb-full
	$(MAKE) tb-coverage
	$(MAKE) tb-netlist
	$(MAKE) tb-xcheck
	@echo "release: all runs finished"
