# Snoop-current request in the engine

The engine and the device cache now carry the snoop-current request of the specification. The
decoder samples `CONTROL` bit 2 as it accepts each flit, sends the value with both slots of the flit
and records the switch flit in `current_switch`. Each bank queues a `SNP_CUR` of a clear flit under a
code of its own, answers an enabled one of `DEV` M with `RSP_CUR_FWD_M` and an owed read that keeps M
and the set dirty, and runs the current read as pass kind 12 (`PASS_CURRENT`): a hit on `DEV` S, E
or M, a read without allocation in device bias, and `RD_CUR` with an `OPEN_CURRENT` entry in host
bias, whose `GO` I decides from the tag that its pass sees. The cache reads a current read from the
array when the bank's tag holds the line and the set is loaded, and from the SDRAM otherwise, and
changes no set. The engine counts the `RSP_CUR_FWD_M` answers that leave it in `current_forwards`.

The engine's new outputs:

| Port | Width | Meaning |
|---|---|---|
| `current_switch` | 32 | bits 30:0 the accepted flit index at which the last change of `CONTROL` bit 2 took effect, bit 31 the value, zero after reset |
| `current_forwards` | 32 | `SNP_CUR` answered with `RSP_CUR_FWD_M` |

`snp_cur_enable` stays the input of `CONTROL` bit 2. The bank's pass record gains one bit above the
late flag (bit 119, the sampled enable of a snoop), so every field that the testbenches read keeps its
place.

## Directed cases

| Run | Result |
|---|---|
| `make engine-cache-cases`, 24-cycle memory | 135 of 135 passed in full |
| `make engine-cache-cases`, 3-cycle memory and composer stalls | 135 of 135 passed in full |
| `make engine-cases` (engine alone) | 135 of 135 passed, 64 in full and 71 in part, none left out |
| `make engine-test` | 26 of 26 on each of its two benches |
| `make engine-lint`, `make cache-lint` | clean |
| `make tb-short` (`TB_JOBS=2`, seed 1, `CONTROL` bit 2 clear) | 31 passed, 0 failed, 1 not run (`scenarios`, as before) |

Both case benches had stopped building with the current flag of the thread operation, which the
interface commit added. The engine and cache bench now sends current reads, holds a bank by forcing
its pass hold for `stall` and `resume`, switches `CONTROL` bit 2 at a named flit, and gives the model
each switch that the decoder records before the flit that it names (the model sees each flit three
cycles after the engine accepts it). It reads where the cache's front end sends each current read
and compares line, thread, `DEV` and version with the case. `CURRENT_READS` is not an engine port,
so the bench counts the current-read actions that leave the banks.

Three snoop-current cases first failed only because a preloaded word of `DEV` M or S has no set in
the bench: the owed read filled from the line that the empty set named, and a hit read the SDRAM. A
word with `DEV` S, E or M is now placed in its set (the bank's tag, and the cache's copy of the set
with the line's data, clean) when no other line of that set appears in the case. Placing every such
word made three release 1.0 cases part from the model, whose tags start empty, so the placement keeps
to sets that no other line of the case uses.

`make engine-cache-cases-mutants` plants the new rows of the mutant list in copies of the RTL: an
`SNP_CUR` that forwards while disabled, a switch recorded one flit late, a `GO` I that matches no
`RD_CUR`, and a current read that never reads the cache. Each was caught (by 3, 7, 5 and 2 cases),
beside the wrong expected version and the three earlier mutants (6 min 46 s):

```
engine-cache-cases-mutants: mutant 4 caught by 3 cases (    end else if (word.dev == DEV_M) begin):   review_snpcur_3_switch_between_passes: answer RSP_CUR_FWD_M tag=0 line=0x0901 state=0, expected RSP_CUR tag 0 line 0901
engine-cache-cases-mutants: mutant 5 caught by 7 cases (        current_switch <= {input_current, input_flit.index[30:0] + 31'd1};):   murphi_current_owed_early: SNOOP_CURRENT_SWITCH reads 80000001 where the flits accepted give 80000000
engine-cache-cases-mutants: mutant 6 caught by 5 cases (      fits = 1'b0;):   murphi_current_from_dev: register 002a reads 00000000, expected 00000001
engine-cache-cases-mutants: mutant 7 caught by 2 cases (          if (1'b0) begin):   murphi_current_from_dev: unlisted log entry class=4(STALE_DATA) line=0x0301 ...
```

## Bank size

| Count | Before (80b0c34) | Request only (ddbfc72) | Final |
|---|---|---|---|
| `make cells`, eight banks | 24,051 (fourth cells record) | not run | 23,044 |
| `make cells`, block RAMs of the banks | 80 | 80 | 88 |
| `make engine-cells`, eight banks | 23,993 | 24,072 | 23,215 |
| one bank synthesized alone | not run | 3,016 | 2,864 |

The limit is 23,162 LUT sites and 88 block RAMs. `make cells` (whole card, hierarchy kept) gives
23,044 and 88, and `make engine-cells` (the engine alone) 23,215, because ABC maps the same RTL a
little differently in each netlist. The request itself cost about 80 LUT sites over the eight banks.
The savings, each measured on one bank synthesized alone:

| Change | One bank |
|---|---|
| request added | 3,016 |
| state RAM picks its block by an OR of the held block outputs, the others cleared by the flip-flops' synchronous reset, in place of an 8:1 multiplexer | 2,970 |
| snoop index and stamp in the spare block RAM (read with the pick count at the end of stage A, used in stage R) in place of LUT RAM | 2,946 |
| log pair queue 104 bits in place of 109 (class 8 stored as 0, three-bit opcode and thread, two-bit class of a joined snoop) | 2,920 |
| device requests queue three opcode bits, grant arrival rounds take five bits, the table forward takes the word's own line match | 2,864 |

Two other trials were dropped: the written version carried in the pass record in place of the version
less one (2,880 and 2,877 against 2,864), and the `MEM_WR` check against the thread write's
incrementer.

## Timing out of context

| Run | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|
| `state_bank`, 80b0c34 | 1 | 66.37 | message allowance |
| `state_bank`, final | 1 | 71.25 | message allowance: `highest` through `left_allowance` |
| `mantelet_engine`, final | 1 | none | stopped after 35 min in the static placer's strict legalisation of 28,823 cells, on a machine running four other place-and-route jobs |

The log allowance is the worst path of a bank before and after this change, far below the 124.52 MHz
of the thread paths record, which was made before the allowance went in. Another change is making
that unit smaller with the same decisions, and this one leaves it untouched. `slow_endpoints.py` on a
second run of each bank with `--detailed-timing-report` lists 132 endpoints over 8.33 ns before and 96
after. Outside the allowance the slowest are the stage W registers:

| Endpoint | 80b0c34 (ns) | Final (ns) |
|---|---|---|
| `w_log_valid` | 10.74 | 10.51 |
| `w_log` | 10.27 | 10.01 |
| `w_word` | 9.82 | 8.97 |
| `w_cache` | 9.69 | 8.54 |
| `w_cache_valid` | 8.66 | 9.14 |
| `slot_match` | 9.13 | 8.48 |
| `slot_before` | 8.55 | 8.43 |

`w_cache_valid` is 0.48 ns slower, because a current read forms a cache action in two more ways, and
the rest are faster. The snoop path keeps its cycles: the sampled enable rides with the flit, the
snoop's index and stamp are read in the block RAM while stage A runs, and the state RAM's OR stands
where its multiplexer stood.

## Failed and not run

`make lint` on the whole card fails with `PINMISSING` on `current_switch` and `current_forwards`,
because `mantelet_top` does not connect them yet. The top still elaborates, and `make tb-short` passed
on it.

The whole engine out of context (`make engine-ooc-whole`, seed 1) gave no figure: it was stopped
after 35 minutes while the static placer was still legalising, so the whole-engine figures of 106.46
and 114.31 MHz (threads paths record) were not repeated. `make tb-full`, the full-size run, the whole
engine on seed 2 and the bank on seeds 2 to 4 were not run. The top-level testbench has no test of the request yet, and the thread array still
draws no current read, so the current read runs only in the case benches. The bank regions of the
out-of-context floorplan hold 9 or 10 block RAM sites in the upper banks (18 to 20 with the row above
them that they may use) and 18 to 20 in the lower banks, so the eleventh block RAM of each bank fits
there. The full-size floorplan was not checked for it.
