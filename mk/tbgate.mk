# Gate-level and four-state runs of the top-level testbench

.PHONY: tb-netlist tb-netlist-align tb-xcheck

# Smoke test on the synthesized netlist, with our own models of the fabric cells and the
# project's models of the other primitives
TB_CELLS := tb/netlist/ecp5_cells.v
TB_NETLIST_PRIMITIVES := $(filter-out %/DP16KD.v,$(TB_PRIMITIVES))
# Compile the generated model lightly and file by file, because optimizing the netlist's large
# files takes over an hour
TB_NETLIST_MAKEFLAGS := -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 VM_PARALLEL_BUILDS=1" --output-split 20000

$(TB_BUILD)/netlist/mantelet.v: $(TB_RTL)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/synth.log -p "read_slang --allow-use-before-declare \
	  $(shell yosys-config --datdir)/ecp5/cells_bb.v $(TB_RTL); synth_ecp5 -top mantelet_top; write_verilog -noattr $@"

$(TB_BUILD)/netlist/obj/mantelet_tb: $(TB_BUILD)/netlist/mantelet.v $(TB_CELLS) $(TB_NETLIST_PRIMITIVES) $(TB_SOURCES) $(TB_HEADERS)
	mkdir -p $(@D)
	$(TB_VERILATOR) --top-module mantelet_top -CFLAGS "-DTB_NETLIST -O1" $(TB_NETLIST_MAKEFLAGS) --Mdir $(@D) -o mantelet_tb $(TB_CELLS) $(TB_NETLIST_PRIMITIVES) \
	  $< $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(@D)/verilator.log 2>&1 || (tail -40 $(@D)/verilator.log; exit 1)

$(TB_BUILD)/netlist/cells.vvp: tb/netlist/cells_tb.sv $(TB_CELLS)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s cells_tb $^

tb-netlist: $(TB_BUILD)/netlist/cells.vvp $(TB_BUILD)/netlist/obj/mantelet_tb
	vvp -n $(TB_BUILD)/netlist/cells.vvp | tee $(TB_BUILD)/netlist/cells.log
	grep -q "^1 passed, 0 failed" $(TB_BUILD)/netlist/cells.log
	$(TB_BUILD)/netlist/obj/mantelet_tb --suite netlist --seed $(TB_SEED) --units "$(TB_UNITS)" --report $(TB_BUILD)/tb-netlist.md

# Lane alignment alone, the RTL against its netlist cycle by cycle, in a minute or two instead of
# the whole netlist's build
TB_ALIGN := $(TB_BUILD)/netlist-align
TB_ALIGN_RTL := rtl/pkg/mantelet_pkg.sv rtl/link/link_pkg.sv rtl/link/link_align.sv tb/netlist/align_ports.sv

$(TB_ALIGN)/align_netlist.v: $(TB_ALIGN_RTL)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/synth.log -p "read_slang $(TB_ALIGN_RTL); synth_ecp5 -top align_ports; \
	  rename align_ports align_ports_netlist; write_verilog -noattr $@"

$(TB_ALIGN)/obj/Valign_compare_tb: $(TB_ALIGN)/align_netlist.v $(TB_ALIGN_RTL) $(TB_CELLS) tb/netlist/align_compare_tb.sv
	verilator --binary --timing -O1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 \
	  --Mdir $(@D) --top-module align_compare_tb tb/netlist/align_compare_tb.sv $(TB_ALIGN_RTL) $(TB_CELLS) \
	  $(TB_ALIGN)/align_netlist.v > $(TB_ALIGN)/build.log 2>&1 || (tail -20 $(TB_ALIGN)/build.log; exit 1)

tb-netlist-align: $(TB_ALIGN)/obj/Valign_compare_tb
	$< | tee $(TB_ALIGN)/compare.log
	grep -q '^[1-9][0-9]* passed, 0 failed' $(TB_ALIGN)/compare.log

# Four-state runs after reset, on the design as yosys elaborates it, because Icarus does not
# parse the named assignment patterns of the shared package. The first run takes the RTL as
# written. The second gives every flip-flop without an initial value the zero that the device's
# configuration leaves in it, which is what the hardware starts from.
TB_XCHECK := $(TB_BUILD)/xcheck

$(TB_XCHECK)/mantelet_rtl.v: $(TB_RTL)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/prep_rtl.log -p "read_slang --allow-use-before-declare \
	  $(shell yosys-config --datdir)/ecp5/cells_bb.v $(TB_RTL); prep -top mantelet_top; bwmuxmap; \
	  write_verilog -noattr $@"

$(TB_XCHECK)/mantelet_configured.v: $(TB_XCHECK)/mantelet_rtl.v tb/xcheck/configure.py
	python3 tb/xcheck/configure.py $< $@

$(TB_XCHECK)/%.vvp: $(TB_XCHECK)/mantelet_%.v tb/xcheck/xcheck_tb.sv $(TB_PRIMITIVES)
	iverilog -g2012 -o $@ -s xcheck_tb tb/xcheck/xcheck_tb.sv $(TB_PRIMITIVES) $<

tb-xcheck: SHELL := /bin/bash
tb-xcheck: $(TB_XCHECK)/rtl.vvp $(TB_XCHECK)/configured.vvp
	@echo "tb-xcheck: RTL as written"
	vvp -n $(TB_XCHECK)/rtl.vvp | tee $(TB_XCHECK)/rtl.log; test $${PIPESTATUS[0]} -eq 0 || echo failed > $(TB_XCHECK)/rtl.failed
	@echo "tb-xcheck: flip-flops at their configuration values"
	vvp -n $(TB_XCHECK)/configured.vvp | tee $(TB_XCHECK)/configured.log; test $${PIPESTATUS[0]} -eq 0 || echo failed > $(TB_XCHECK)/configured.failed
	@passed=0; failed=0; for run in rtl configured; do \
	  if [ -f $(TB_XCHECK)/$$run.failed ]; then failed=$$((failed+1)); rm $(TB_XCHECK)/$$run.failed; \
	  else passed=$$((passed+1)); fi; done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0
