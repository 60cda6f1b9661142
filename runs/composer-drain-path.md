# Composer drain path

The release 2.0 run (full-size place and route, seed 4) missed `tx_clk` at 148.88 MHz
against 150 MHz. Its worst path was the composer's drain decision, 6.72 ns with 4.9 ns of routing:

```
answer_pop (FF) -> answer_heads.full -> answer_heads.will_have_two -> answer_heads.has_two_next
  -> answer_backlog_next -> drain_next -> data_if_waiting (FF), 8 LUT levels
```

The same decision was the worst `tx_clk` path of seed 3 of release 1.1, with 0.02 ns of slack. The
change below kept every flit the same but was not shown to help, so it was not taken into the tree,
and this record keeps the attempt and its figures. Its commit, 8a33d7a, is not on the main line.

## Cause

The pop of the answer heads is registered in the cycle of the choice and applied at the boundary.
In the boundary cycle the heads worked out their next fill from the pop (append, count, then the
fill flags), and the composer built the backlog, the drain and both precomputed data choices from
those flags. The whole chain sat in one cycle behind the pop register. Synthesis maps it as a chain
of two- and three-input LUTs, seven levels into `data_if_waiting` in the full-size netlist.

## Fix

The composer now gives the answer heads the pop's next value (`answer_pop_next`, the value that
`answer_pop` loads). The heads work out their fill after each of the four pop values from their
own next count, full flag and staged word, and register the one that the next pop names
(`ahead_one`, `ahead_two`, `ahead_three`, and the same three terms with the FIFO ready folded in).
The new flags `has_one_ahead`, `has_two_ahead` and `has_three_ahead` are then one LUT of those
registers, the FIFO's valid and the reset, and the backlog, the drain and the data choices read
them in place of the flags built from the pop. The other two head queues tie `pop_ahead` to zero
and leave the new flags open, so synthesis removes the new registers there and their flags are
unchanged.

The flags are equal in every cycle by construction, because the pop register loads the same value
that the heads register their fill with. A simulation check in the transmit link stops if the
registered flags and the flags built from the pop ever differ. The check was seen to fail once,
with the answer heads' `pop_ahead` tied to zero: the composer bench stopped at 1,463 ns with
`registered answer fill 110 differs from the fill after the pop 100`.

The cost is a new path in the cycle of the choice, from the choice through `answer_pop_next` into
the new registers. Nothing else of the composer moved.

## Logic levels

LUT levels into each register, counted on the netlists of `make link-ooc` (out of context) and
`make synth` (full size), LUT4 and carry cells from any register or port. The count was made by a
script that is not in the tree, and no routed delay stands behind it. Before is the tree of
b93c608, after is 8a33d7a.

| Register | Out of context, before | Out of context, after | Full size, before | Full size, after |
|---|---|---|---|---|
| `drain_due` | 5 | 3 | 5 | 4 |
| `data_if_waiting` | 5 | 4 | 7 | 6 |
| `data_if_ready` | 5 | 5 | 7 | 7 |
| `answer_backlog` | 4 | 3 | 4 | 3 |
| `answer_pop` | 3 | 3 | 3 | 4 |
| `answer_heads.ahead_*` (new) | | 4 to 5 | | 6 to 7 |

The decision itself is shorter, but the deepest register of this logic in the full-size netlist is
still seven levels, now split between `data_if_ready` and the new registers.

## Out-of-context timing

`make link-ooc` (seed 1) and the seed rule of `make link-ooc-seeds` for seeds 2 to 4, transmit link
only, yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--85k --package CABGA756 --speed 8
--out-of-context`, 200 MHz on `tx_clk`.

| Seed | `tx_clk` before (b93c608) | `tx_clk` after (8a33d7a) | Worst path after |
|---|---|---|---|
| 1 | 194.70 MHz | 192.86 MHz | `answer_pop` to `answer_heads.ahead_two`, 5.18 ns |
| 2 | 207.99 MHz | 193.20 MHz | `answer_pop` to `answer_heads.entry[2]`, 5.18 ns |
| 3 | 199.60 MHz | 200.92 MHz | `pointer_in_window` to `answer_heads.ahead_two_ready`, 4.98 ns |
| 4 | 206.74 MHz | 199.76 MHz | `replaying` to `answer_heads.ahead_one`, 5.01 ns |

```
before, seed 1: ERROR: Max frequency for clock  'tx_clk': 194.70 MHz (FAIL at 200.00 MHz)
after, seed 1:  ERROR: Max frequency for clock  'tx_clk': 192.86 MHz (FAIL at 200.00 MHz)
```

Before the change the worst out-of-context paths were the window tests (`position_fits`) and the
FIFO and ready logic, not the drain decision. After it, three of the four seeds end in the new
registers. The out-of-context Fmax fell on three seeds and rose on one, so the change is not shown to
help the transmit link. A variant that also kept the fill flags, the drain and the data choices as
nets of their own gave 203.46, 188.22, 191.53 and 203.21 MHz on seeds 1 to 4 and was not kept.

## Checks

| Run | Result |
|---|---|
| `make link-lint` | clean |
| `make lint` | passed |
| `make link-test` | passed: FIFO 16, 16 and 16, composer 11, loopback 65, primitive models 10 and 10, 0 failed |
| `make link-test` on b93c608 | passed with the same counts; the composer, loopback and FIFO logs of both trees are equal line for line apart from Verilator's wall-time lines |
| `make tb-short` | 46 passed, 0 failed, 1 skipped (the scenario cases, none of which can run on the built units), every RTL log equal to the model's log with 0 log misses |
| `make tb-short` on b93c608 | the same result; `tb-short.log` (1,141 lines) and `tb-short.md` of both trees are equal apart from the run times |

## Not run

No full-size place and route was made on the new tree, so the routed delay of the drain decision
and of the new paths at full size is not known. `make link-drain-runs` was not run.
