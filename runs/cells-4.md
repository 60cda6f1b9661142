# Cells of each unit, fourth count

This is the table of the third count (`runs/cells-3.md`) made again on the release 1.1 candidate (the
RTL of commit 9d0c352, `make cells`: yosys 0.69, `read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut
-noflatten`). "LUT sites" is LUT4 + 2 x `CCU2C` + 6 x `DPR16X4`, as before.

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | PFUMX | L6MUX21 | FF | DP16KD | LUT sites | Plan LUTs | Plan block RAMs |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Receive link | 1 | 2,901 | 180 | 16 | 0 | 0 | 3,151 | 4 | 3,357 | 3,000 | 6 |
| Transmit link | 1 | 2,626 | 225 | 82 | 0 | 0 | 3,225 | 3 | 3,568 | 3,000 | 6 |
| Link clocking and control | 1 | 36 | 21 | 0 | 0 | 0 | 51 | 0 | 78 | 0 | 0 |
| State bank | 8 | 17,875 | 1,216 | 624 | 0 | 0 | 12,984 | 80 | 24,051 | 13,600 | 64 |
| one of them | 1 | 2,234 | 152 | 78 | 0 | 0 | 1,623 | 10 | 3,006 | 1,700 | 8 |
| Decoder | 1 | 654 | 83 | 0 | 0 | 0 | 897 | 3 | 820 |  |  |
| Crossbar, collectors, encoder | 1 | 2,664 | 88 | 0 | 0 | 0 | 3,649 | 0 | 2,840 |  |  |
| Thread with tracker | 8 | 14,519 | 672 | 80 | 0 | 0 | 9,727 | 16 | 16,343 | 17,600 | 8 |
| one of them | 1 | 1,815 | 84 | 10 | 0 | 0 | 1,216 | 2 | 2,043 | 2,200 | 1 |
| Thread arbiters | 1 | 2,563 | 0 | 0 | 0 | 0 | 877 | 0 | 2,563 |  |  |
| Device cache, bank queues | 8 | 536 | 112 | 0 | 0 | 0 | 240 | 16 | 760 |  |  |
| one of them | 1 | 67 | 14 | 0 | 0 | 0 | 30 | 2 | 95 |  |  |
| Device cache, line checkers | 2 | 692 | 0 | 0 | 0 | 0 | 230 | 0 | 692 |  |  |
| one of them | 1 | 346 | 0 | 0 | 0 | 0 | 115 | 0 | 346 |  |  |
| Device cache, write buffer | 1 | 990 | 0 | 64 | 0 | 0 | 1,120 | 4 | 1,374 |  |  |
| Device cache, chunk sender | 1 | 529 | 0 | 0 | 0 | 0 | 191 | 0 | 529 |  |  |
| Device cache, front end and arrays | 1 | 2,522 | 13 | 0 | 0 | 0 | 2,854 | 31 | 2,548 | 4,000 | 34 |
| SDRAM controllers | 1 | 1,635 | 151 | 74 | 0 | 0 | 1,655 | 8 | 2,381 | 3,200 | 8 |
| Traces | 1 | 213 | 30 | 0 | 0 | 0 | 473 | 16 | 273 |  |  |
| Violation log | 1 | 335 | 212 | 0 | 0 | 0 | 747 | 3 | 759 |  |  |
| Register bus, USB, clocks, resets | 1 | 2,173 | 93 | 2 | 0 | 0 | 1,191 | 0 | 2,371 | 1,600 | 2 |
| Whole card |  | 53,463 | 3,096 | 942 | 0 | 0 | 43,262 | 184 | 65,307 | 52,000 | 150 |

| Plan line | LUT sites | Plan LUTs | Block RAMs | Plan block RAMs |

## Against the third count

| Unit | LUT sites, release 1.0 | LUT sites, now | Flip-flops, release 1.0 | Flip-flops, now | Block RAMs, release 1.0 | Block RAMs, now |
|---|---|---|---|---|---|---|
| Eight state banks | 21,056 | 24,051 | 11,752 | 12,984 | 80 | 80 |
| Decoder, crossbar, collectors, encoder | 3,189 | 3,660 | 4,144 | 4,546 | 2 | 3 |
| Eight threads and their arbiters | 17,647 | 18,906 | 10,268 | 10,604 | 16 | 16 |
| Device cache and its helpers | 5,864 | 5,903 | 4,635 | 4,635 | 51 | 51 |
| Violation log | 487 | 759 | 490 | 747 | 2 | 3 |
| Whole card | 60,455 | 65,307 | 41,074 | 43,262 | 182 | 184 |

The banks grew by 2,995 LUT sites (14%), nearly all of it the log allowance that decides which of a
bank's entries are kept (608 more `CCU2C`, its counters and index comparisons), so that no violation
rate can hold a bank pass (design review DR-69). The threads and arbiters grew by 1,259 (7%): the
arbiters' copies of each offer, the per-tracker start and run flags and the slot search side by side
(DR-81 to DR-83). The receive link shrank by 282 with its one-flit deskew (DR-79), and the log takes a
whole entry a cycle in one more block RAM.

The snoop-current request may grow the banks and the threads with their arbiters by at most a tenth over
the release 1.0 count, 23,162 and 19,412 LUT sites. The banks are already over their limit and the
threads 506 under it, so the allowance counters and the side-by-side slot search must shrink before the
request is added. This was not tried.
