# Cells of each unit, second count

This is the table of the first count (`runs/cells-1.md`) made again after the units were brought down,
on the tree of the integration branch that merges the engine, threads, cache, link and SDRAM work
(commit 435ddf7 and its RTL, `make cells`: yosys 0.69, `read_slang --keep-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`). "LUT sites" is LUT4 + 2 x `CCU2C` + 6 x `DPR16X4`, as before.

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | PFUMX | L6MUX21 | FF | DP16KD | LUT sites | Plan LUTs | Plan block RAMs |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Receive link | 1 | 3,199 | 176 | 16 | 0 | 0 | 3,291 | 4 | 3,647 | 3,000 | 6 |
| Transmit link | 1 | 2,591 | 222 | 82 | 0 | 0 | 3,095 | 3 | 3,527 | 3,000 | 6 |
| Link clocking and control | 1 | 37 | 21 | 0 | 0 | 0 | 51 | 0 | 79 | 0 | 0 |
| State bank | 8 | 15,893 | 608 | 616 | 0 | 0 | 11,728 | 80 | 20,805 | 13,600 | 64 |
| one of them | 1 | 1,987 | 76 | 77 | 0 | 0 | 1,466 | 10 | 2,601 | 1,700 | 8 |
| Decoder | 1 | 572 | 55 | 8 | 0 | 0 | 802 | 0 | 730 |  |  |
| Crossbar, collectors, encoder | 1 | 2,214 | 62 | 0 | 0 | 0 | 2,915 | 0 | 2,338 |  |  |
| Thread with tracker | 8 | 13,299 | 544 | 80 | 0 | 0 | 6,935 | 16 | 14,867 | 17,600 | 8 |
| one of them | 1 | 1,662 | 68 | 10 | 0 | 0 | 867 | 2 | 1,858 | 2,200 | 1 |
| Thread arbiters | 1 | 2,377 | 0 | 0 | 0 | 0 | 364 | 0 | 2,377 |  |  |
| Device cache, bank queues | 8 | 536 | 112 | 0 | 0 | 0 | 240 | 16 | 760 |  |  |
| one of them | 1 | 67 | 14 | 0 | 0 | 0 | 30 | 2 | 95 |  |  |
| Device cache, line checkers | 2 | 684 | 0 | 0 | 0 | 0 | 230 | 0 | 684 |  |  |
| one of them | 1 | 342 | 0 | 0 | 0 | 0 | 115 | 0 | 342 |  |  |
| Device cache, write buffer | 1 | 1,007 | 0 | 64 | 0 | 0 | 1,117 | 4 | 1,391 |  |  |
| Device cache, chunk sender | 1 | 529 | 0 | 0 | 0 | 0 | 191 | 0 | 529 |  |  |
| Device cache, front end and arrays | 1 | 2,456 | 13 | 0 | 0 | 0 | 2,706 | 31 | 2,482 | 4,000 | 34 |
| SDRAM controllers | 1 | 1,627 | 153 | 74 | 0 | 0 | 1,643 | 8 | 2,377 | 3,200 | 8 |
| Traces | 1 | 213 | 30 | 0 | 0 | 0 | 473 | 16 | 273 |  |  |
| Violation log | 1 | 165 | 161 | 0 | 0 | 0 | 490 | 2 | 487 |  |  |
| Register bus, USB, clocks, resets | 1 | 2,116 | 74 | 2 | 0 | 0 | 1,137 | 0 | 2,276 | 1,600 | 2 |
| Whole card |  | 49,515 | 2,231 | 942 | 0 | 0 | 37,408 | 180 | 59,629 | 52,000 | 150 |

| Plan line | LUT sites | Plan LUTs | Block RAMs | Plan block RAMs |
|---|---|---|---|---|
| Flit codec and arbiter | 3,068 | 3,500 | 0 | 4 |
| Device cache and pattern checker | 5,846 | 4,000 | 51 | 34 |
| Violation log and trace | 760 | 2,500 | 18 | 18 |

## Before and after

| Unit | LUT sites, first count | LUT sites, now | Block RAMs, first count | Block RAMs, now |
|---|---|---|---|---|
| Receive link | 3,802 | 3,647 | 4 | 4 |
| Transmit link | 4,473 | 3,527 | 3 | 3 |
| Eight state banks | 26,124 | 20,805 | 72 | 80 |
| Decoder, crossbar, collectors, encoder | 4,316 | 3,068 | 0 | 0 |
| Eight threads and their arbiters | 21,969 | 17,244 | 8 | 16 |
| Device cache and its helpers | 10,833 | 5,846 | 36 | 51 |
| SDRAM controllers | 3,008 | 2,377 | 8 | 8 |
| Whole card | 77,640 | 59,629 | 149 | 180 |

The flat synthesis of the same tree (`make synth`) gives 47,941 logic LUTs, 4,384 carry LUTs, 3,728
RAM LUTs and 1,864 RAMW LUTs (57,917 in all, 69%), and after packing 59,639 `TRELLIS_COMB`, 71% of
83,640, against 76,993 (92%) before. Block RAM rose from 149 to 180 of 208 sites, because the bank
tags, the cache's bank queues and the threads' same-line tables moved out of distributed RAM.

## What brought each unit down

| Unit | Changes |
|---|---|
| State banks | flit indexes and pass times carried as 12 bits and rebuilt once before the log; queue entries hold only the fields their readers use; cache tags in one `DP16KD` a bank with forwarding from the later stages; FIFO flags from the pointers |
| Threads | same-line check by a table in block RAM instead of 32 compares; slot entries in the same block RAM; results decoded once for all threads; reservations and time stamps handled as the slot scan passes |
| Cache | each bank's actions, owed reads included, in one 256-entry block RAM queue in pass order, replacing the owed store and its skids; the write buffer at eight lines; no read-write collision logic on RAMs whose readers never read a word in the cycle it is written |
| Links and SDRAM | one copy of each crossing FIFO's distributed storage with a registered head; the zero bits of device message slots not carried; lane marker compare at four offsets |

The state banks remain over the plan (2,601 LUT sites each against 1,700), and so do the links
(7,254 against 6,000) and the cache (5,846 against 4,000). The threads are under it. The card as a
whole is at 59,629 against the plan's 52,000 LUTs.
