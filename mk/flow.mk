# FPGA flow: lint, synthesis, packing, place and route

FLOW := $(BUILD)/flow
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
RTL_PACKAGES := rtl/pkg/mantelet_pkg.sv $(filter-out rtl/pkg/%,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
LPF := constraints/mantelet.lpf
DEVICE := --85k --package CABGA756 --speed 8
PNR_SEED := 1
PNR_SEEDS := 2 3 4

.PHONY: lint synth pack pnr-full pnr-seeds pnr-regions cells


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
# The floorplan of scripts/floorplan.py is left out, because with the whole card in it the
# static placer's strict legalisation did not finish in 40 minutes at 92% of the logic cells.
pnr-seed-%: $(FLOW)/mantelet.json
	rm -rf $(FLOW)/seed-$* && mkdir -p $(FLOW)/seed-$*
	-nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $* --placer static \
	  --write $(FLOW)/seed-$*/routed.json --textcfg $(FLOW)/seed-$*/mantelet.config \
	  --report $(FLOW)/seed-$*/report.json --detailed-timing-report --log $(FLOW)/seed-$*/nextpnr.log > $(FLOW)/seed-$*/nextpnr.out 2>&1
	-ecppack --compress $(FLOW)/seed-$*/mantelet.config $(FLOW)/seed-$*/mantelet.bit
	python3 scripts/placement_image.py $(FLOW)/seed-$*/routed.json $(FLOW)/seed-$*/placement.png || true
	python3 scripts/pnr_summary.py --seed $* --lpf $(LPF) $(FLOW)/seed-$* > $(FLOW)/seed-$*/summary.md; \
	  status=$$?; cat $(FLOW)/seed-$*/summary.md; exit $$status

# The committed seed with the placement regions of the floorplan document
pnr-regions: $(FLOW)/mantelet.json scripts/floorplan.py
	rm -rf $(FLOW)/regions-$(PNR_SEED) && mkdir -p $(FLOW)/regions-$(PNR_SEED)
	-nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $(PNR_SEED) --placer static --pre-place scripts/floorplan.py \
	  --report $(FLOW)/regions-$(PNR_SEED)/report.json --detailed-timing-report \
	  --log $(FLOW)/regions-$(PNR_SEED)/nextpnr.log > $(FLOW)/regions-$(PNR_SEED)/nextpnr.out 2>&1
	python3 scripts/pnr_summary.py --seed $(PNR_SEED) --lpf $(LPF) $(FLOW)/regions-$(PNR_SEED)
