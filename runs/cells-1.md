# Cells of each unit, first count

The whole card of commit 2634f32 was synthesized with its hierarchy kept (`make cells`: yosys 0.69,
`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) and counted per unit by
`scripts/unit_cells.py`. A hierarchical synthesis cannot optimize across unit boundaries, so its whole
card comes out about 2,500 LUT4 above the flat one (60,034 against 57,533 with `-nowidelut`).

## How a distributed RAM fills the fabric

nextpnr's ECP5 packer turns one `TRELLIS_DPR16X4` into four `TRELLIS_COMB` cells in DPRAM mode, in slices A
and B of one logic tile, and a `TRELLIS_RAMW` cell in slice C whose two comb positions are blocked for
logic. One `DPR16X4` (16 words of 4 bits) therefore takes six LUT sites. "LUT sites" below is LUT4 +
2 x `CCU2C` + 6 x `DPR16X4`. The packing of the flat netlist of 42e3994 agrees: its 57,583 logic LUTs,
5,464 carry LUTs, 7,764 RAM LUTs and 3,882 RAMW LUTs make 74,693, and the packer added about 2,300 more
comb cells (76,993 placed `TRELLIS_COMB`, 92% of 83,640).

## Synthesis setting

The out-of-context runs used `-nowidelut` and the full flow did not. The reports of the two settings:

| Synthesis | LUT4 | `PFUMX` | `L6MUX21` | Bank Fmax, seeds 1 and 2 (MHz, 120 asked) |
|---|---|---|---|---|
| Whole card, flat, wide functions | 57,860 | 5,955 | 306 | |
| Whole card, flat, `-nowidelut` | 57,533 | 0 | 0 | |
| Whole card, hierarchy kept, wide functions | 66,935 | 11,050 | 2,451 | |
| Whole card, hierarchy kept, `-nowidelut` | 60,034 | 0 | 0 | |
| One state bank, wide functions | 2,416 | 347 | | 123.18, 125.02 |
| One state bank, `-nowidelut` | 2,222 | 0 | | 118.60, 124.38 |

Wide functions save no LUT on the whole card, cost 8% more LUT4 on a bank, and each `PFUMX` ties its
two LUTs into one slice, which the legaliser must keep together at a high fill. The bank loses 1 to 4%
of Fmax without them. The project uses `-nowidelut` for both the out-of-context runs and the full flow
from now on, so that their figures predict each other.

## Table, `-nowidelut`

Plan figures are those of the requirements table, split evenly where one line covers several units.

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | PFUMX | L6MUX21 | FF | DP16KD | LUT sites | Plan LUTs | Plan block RAMs |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Receive link | 1 | 3,354 | 176 | 16 | 0 | 0 | 3,291 | 4 | 3,802 | 3,000 | 6 |
| Transmit link | 1 | 2,955 | 219 | 180 | 0 | 0 | 3,055 | 3 | 4,473 | 3,000 | 6 |
| Link clocking and control | 1 | 37 | 21 | 0 | 0 | 0 | 51 | 0 | 79 | 0 | 0 |
| State bank | 8 | 17,900 | 728 | 1,128 | 0 | 0 | 13,560 | 72 | 26,124 | 13,600 | 64 |
| one of them | 1 | 2,238 | 91 | 141 | 0 | 0 | 1,695 | 9 | 3,266 | 1,700 | 8 |
| Decoder | 1 | 682 | 58 | 24 | 0 | 0 | 899 | 0 | 942 |  |  |
| Crossbar, collectors, encoder | 1 | 3,282 | 46 | 0 | 0 | 0 | 3,943 | 0 | 3,374 |  |  |
| Thread with tracker | 8 | 17,752 | 624 | 160 | 0 | 0 | 9,247 | 8 | 19,960 | 17,600 | 8 |
| one of them | 1 | 2,219 | 78 | 20 | 0 | 0 | 1,156 | 1 | 2,495 | 2,200 | 1 |
| Thread arbiters | 1 | 2,009 | 0 | 0 | 0 | 0 | 364 | 0 | 2,009 |  |  |
| Device cache, bank queues | 8 | 1,160 | 240 | 232 | 0 | 0 | 528 | 0 | 3,032 |  |  |
| one of them | 1 | 145 | 30 | 29 | 0 | 0 | 66 | 0 | 379 |  |  |
| Device cache, owed store | 1 | 838 | 184 | 64 | 0 | 0 | 582 | 1 | 1,590 |  |  |
| Device cache, line checkers | 2 | 684 | 0 | 0 | 0 | 0 | 230 | 0 | 684 |  |  |
| one of them | 1 | 342 | 0 | 0 | 0 | 0 | 115 | 0 | 342 |  |  |
| Device cache, write buffer | 1 | 1,825 | 24 | 64 | 0 | 0 | 1,600 | 4 | 2,257 |  |  |
| Device cache, chunk sender | 1 | 529 | 0 | 0 | 0 | 0 | 191 | 0 | 529 |  |  |
| Device cache, front end and arrays | 1 | 2,707 | 17 | 0 | 0 | 0 | 2,589 | 31 | 2,741 | 4,000 | 34 |
| SDRAM controllers | 1 | 1,826 | 147 | 148 | 0 | 0 | 1,629 | 8 | 3,008 | 3,200 | 8 |
| Traces | 1 | 213 | 30 | 0 | 0 | 0 | 473 | 16 | 273 |  |  |
| Violation log | 1 | 165 | 161 | 0 | 0 | 0 | 490 | 2 | 487 |  |  |
| Register bus, USB, clocks, resets | 1 | 2,116 | 74 | 2 | 0 | 0 | 1,137 | 0 | 2,276 | 1,600 | 2 |
| Whole card |  | 60,034 | 2,749 | 2,018 | 0 | 0 | 43,859 | 149 | 77,640 | 52,000 | 150 |

| Plan line | LUT sites | Plan LUTs | Block RAMs | Plan block RAMs |
|---|---|---|---|---|
| Flit codec and arbiter | 4,316 | 3,500 | 0 | 4 |
| Device cache and pattern checker | 10,833 | 4,000 | 36 | 34 |
| Violation log and trace | 760 | 2,500 | 18 | 18 |

## Largest items

| Item | LUT sites | Of which `DPR16X4` |
|---|---|---|
| One bank's pass logic (with the 128-set cache tags) | 2,453 | 47 |
| One bank's log FIFO, 16 entries of about 156 bits | 262 | 39 |
| One bank's snoop, host, request, answer and victim FIFOs | 460 | 55 |
| One thread's tracker | 2,500 | 20 |
| The thread arbiters | 2,009 | 0 |
| The receive deskew | 2,846 | 0 |
| The transmit FIFOs, two copies of each storage | 1,881 | 180 |
| One cache bank queue | 379 | 29 |
| One SDRAM port's beat FIFO, two copies | 583 | 64 |

The banks (26,124 against 13,600), the threads (21,969 against 17,600) and the cache (10,833 against 4,000)
are the units far over the plan. Distributed RAM alone takes 12,108 LUT sites, 15.6% of the whole.
