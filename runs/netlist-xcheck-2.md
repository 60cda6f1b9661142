# Netlist smoke test and four-state run on the smaller card

Both ran on the tree of commit 53dd547.

`make tb-netlist` synthesized the whole card (`synth_ecp5`, `write_verilog`), checked the fabric cell
models in Icarus (1 passed, 0 failed) and ran the netlist suite of the top-level testbench in Verilator
against the bit-exact model.

| Test | Result | Figures |
|---|---|---|
| `training_skew` | pass | link up at 199.1 µs, 372 snoops answered, worst 365.7 ns, outbound eye margin 825 ps |
| `registers` | pass | `SNOOP_LATENCY_MAX` 373.3 ns, 187 USB bytes to the card, 112 strobes refused by `TXE#` |

The agent model made no report in either test (372 and 149 inbound flits).

`make tb-xcheck` ran the short four-state runs in Icarus and ended 2 passed, 0 failed. Its three sampled
checks (15,000 samples, 20,000 samples, and 20,000 samples after reset) found no unknown signal.

The netlist suite is the smoke test only. The cell check runs in Icarus, which orders a race between a
block RAM's output and the flip-flops on its clock edge the other way from Verilator, so a cell model
fault of that kind would pass it.
