# FPGA flow: lint, synthesis, packing, place and route

FLOW := $(BUILD)/flow
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
RTL_PACKAGES := rtl/pkg/mantelet_pkg.sv $(filter-out rtl/pkg/%,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
LPF := constraints/mantelet.lpf
DEVICE := --85k --package CABGA756 --speed 8
# The committed seed is the one whose bitstream is released. Seed 3 met every clock, hold and
# crossing of the fifteenth full-size run with the best margins; seeds 1 and 4 went over the
# register access crossing's bound (run record of the fifteenth full-size run).
PNR_SEED := 3
PNR_SEEDS := 1 2 4

.PHONY: lint synth pack pnr-full pnr-seeds cells


# Lint
lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module mantelet_top -y sim/ecp5 scripts/lint.vlt $(ECP5_CELLS) $(RTL)
	@echo "lint: passed"

# Synthesis
#
# Map to four-input LUTs only, as the out-of-context runs do. Wide-function muxes bring no LUT
# saving on the whole card and tie LUT pairs into one slice, which the legaliser must keep.
#
# Keep every register meant for an I/O cell. read_slang inlines the parameterized pin modules,
# so registers of pins with equal next values (SDRAM address bits while the engine-side ports
# are idle) would otherwise merge into one register driving several pins, which cannot be
# packed into the I/O cells.
synth: $(FLOW)/mantelet.json

$(FLOW)/mantelet.json: $(RTL)
	mkdir -p $(FLOW)
	TMPDIR=/tmp yosys -q -l $(FLOW)/synth.log -p "read_slang -D SYNTHESIS -v $(ECP5_CELLS) $(RTL); \
	  setattr -set keep 1 a:syn_useioff %ci1 t:\$$*dff* %i; \
	  synth_ecp5 -nowidelut -top mantelet_top -json $@; tee -o $(FLOW)/synth_stat.txt stat"
	@echo "synth: wrote $@"

# Cells of every unit, from a synthesis that keeps the hierarchy
cells: $(FLOW)/cells.md

$(FLOW)/cells.md: $(RTL) scripts/unit_cells.py
	mkdir -p $(FLOW)
	TMPDIR=/tmp yosys -q -l $(FLOW)/cells.log -p "read_slang --keep-hierarchy -D SYNTHESIS -v $(ECP5_CELLS) $(RTL); \
	  setattr -set keep 1 a:syn_useioff %ci1 t:\$$*dff* %i; \
	  synth_ecp5 -nowidelut -noflatten -top mantelet_top; tee -q -o $(FLOW)/cells_stat.txt stat"
	python3 scripts/unit_cells.py $(FLOW)/cells_stat.txt > $@
	cat $@

# Packing with the real constraint file
pack: $(FLOW)/mantelet.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(FLOW)/pack.log
	python3 scripts/check_constraints.py $(LPF) --netlist $<
	@echo "pack: passed"

# Full-size place and route on the committed seed
pnr-full:
	$(MAKE) pnr-seed-$(PNR_SEED)

# Three more seeds side by side
pnr-seeds:
	$(MAKE) -k -j3 $(addprefix pnr-seed-,$(PNR_SEEDS))

# One seed: every clock constrained, nothing eased, a summary even when timing fails.
#
# The floorplan sizes its regions from the packed netlist, and the routed checks read the report,
# the routed net delays and the clock plan. A run is stopped after PNR_TIME_LIMIT seconds, because
# some placements of the annealer have stalled for over half an hour, and the summary then fails.
# With the block RAMs on fixed sites a seed took 2,021 to 2,140 s in all (fifteenth run); before,
# the router alone needed up to 11,768 s.
PNR_TIME_LIMIT ?= 14400

pnr-seed-%: $(FLOW)/mantelet.json scripts/floorplan.py
	rm -rf $(FLOW)/seed-$* && mkdir -p $(FLOW)/seed-$*
	-FLOORPLAN_REGIONS=$(FLOW)/seed-$*/regions.json ROUTED_NETS=$(FLOW)/seed-$*/nets.json /usr/bin/time -f "%e s" -o $(FLOW)/seed-$*/time.txt \
	  timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $* --placer static \
	  --pre-place scripts/floorplan.py --post-route scripts/routed_nets.py \
	  --write $(FLOW)/seed-$*/routed.json --textcfg $(FLOW)/seed-$*/mantelet.config \
	  --report $(FLOW)/seed-$*/report.json --detailed-timing-report --log $(FLOW)/seed-$*/nextpnr.log > $(FLOW)/seed-$*/nextpnr.out 2>&1
	-ecppack --compress $(FLOW)/seed-$*/mantelet.config $(FLOW)/seed-$*/mantelet.bit
	python3 scripts/placement_image.py $(FLOW)/seed-$*/routed.json $(FLOW)/seed-$*/placement.png $(FLOW)/seed-$*/regions.json || true
	python3 scripts/pnr_summary.py --seed $* --lpf $(LPF) $(FLOW)/seed-$* > $(FLOW)/seed-$*/summary.md; \
	  status=$$?; cat $(FLOW)/seed-$*/summary.md; exit $$status

# Placement alone on one seed with the floorplan, to time the legaliser and read the estimates
pnr-place-%: $(FLOW)/mantelet.json scripts/floorplan.py
	rm -rf $(FLOW)/place-$* && mkdir -p $(FLOW)/place-$*
	-FLOORPLAN_REGIONS=$(FLOW)/place-$*/regions.json /usr/bin/time -f "%e s" -o $(FLOW)/place-$*/time.txt \
	  nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $* --placer static --pre-place scripts/floorplan.py --no-route \
	  --write $(FLOW)/place-$*/placed.json --report $(FLOW)/place-$*/report.json --detailed-timing-report \
	  --log $(FLOW)/place-$*/nextpnr.log > $(FLOW)/place-$*/nextpnr.out 2>&1
	python3 scripts/placement_image.py $(FLOW)/place-$*/placed.json $(FLOW)/place-$*/placement.png $(FLOW)/place-$*/regions.json || true
	python3 scripts/pnr_summary.py --seed $* --lpf $(LPF) --placed $(FLOW)/place-$* > $(FLOW)/place-$*/summary.md; \
	  status=$$?; cat $(FLOW)/place-$*/summary.md; exit $$status
