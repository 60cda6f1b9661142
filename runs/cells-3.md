# Cells of each unit, third count

This is the table of the second count (`runs/cells-2.md`) made again on release 1.0 (the RTL of commit
c6f62e6, `make cells`: yosys 0.69, `read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`).
"LUT sites" is LUT4 + 2 x `CCU2C` + 6 x `DPR16X4`, as before, so that a distributed RAM counts with its
write slice.

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | PFUMX | L6MUX21 | FF | DP16KD | LUT sites | Plan LUTs | Plan block RAMs |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Receive link | 1 | 3,175 | 184 | 16 | 0 | 0 | 3,312 | 4 | 3,639 | 3,000 | 6 |
| Transmit link | 1 | 2,585 | 222 | 82 | 0 | 0 | 3,103 | 3 | 3,521 | 3,000 | 6 |
| Link clocking and control | 1 | 36 | 21 | 0 | 0 | 0 | 51 | 0 | 78 | 0 | 0 |
| State bank | 8 | 16,144 | 608 | 616 | 0 | 0 | 11,752 | 80 | 21,056 | 13,600 | 64 |
| one of them | 1 | 2,018 | 76 | 77 | 0 | 0 | 1,469 | 10 | 2,632 | 1,700 | 8 |
| Decoder | 1 | 639 | 78 | 8 | 0 | 0 | 866 | 2 | 843 |  |  |
| Crossbar, collectors, encoder | 1 | 2,222 | 62 | 0 | 0 | 0 | 3,278 | 0 | 2,346 |  |  |
| Thread with tracker | 8 | 13,548 | 544 | 80 | 0 | 0 | 9,703 | 16 | 15,116 | 17,600 | 8 |
| one of them | 1 | 1,694 | 68 | 10 | 0 | 0 | 1,213 | 2 | 1,890 | 2,200 | 1 |
| Thread arbiters | 1 | 2,531 | 0 | 0 | 0 | 0 | 565 | 0 | 2,531 |  |  |
| Device cache, bank queues | 8 | 536 | 112 | 0 | 0 | 0 | 240 | 16 | 760 |  |  |
| one of them | 1 | 67 | 14 | 0 | 0 | 0 | 30 | 2 | 95 |  |  |
| Device cache, line checkers | 2 | 684 | 0 | 0 | 0 | 0 | 230 | 0 | 684 |  |  |
| one of them | 1 | 342 | 0 | 0 | 0 | 0 | 115 | 0 | 342 |  |  |
| Device cache, write buffer | 1 | 996 | 0 | 64 | 0 | 0 | 1,120 | 4 | 1,380 |  |  |
| Device cache, chunk sender | 1 | 529 | 0 | 0 | 0 | 0 | 191 | 0 | 529 |  |  |
| Device cache, front end and arrays | 1 | 2,485 | 13 | 0 | 0 | 0 | 2,854 | 31 | 2,511 | 4,000 | 34 |
| SDRAM controllers | 1 | 1,643 | 154 | 74 | 0 | 0 | 1,655 | 8 | 2,395 | 3,200 | 8 |
| Traces | 1 | 213 | 30 | 0 | 0 | 0 | 473 | 16 | 273 |  |  |
| Violation log | 1 | 165 | 161 | 0 | 0 | 0 | 490 | 2 | 487 |  |  |
| Register bus, USB, clocks, resets | 1 | 2,162 | 66 | 2 | 0 | 0 | 1,191 | 0 | 2,306 | 1,600 | 2 |
| Whole card |  | 50,293 | 2,255 | 942 | 0 | 0 | 41,074 | 182 | 60,455 | 52,000 | 150 |

| Plan line | LUT sites | Plan LUTs | Block RAMs | Plan block RAMs |
|---|---|---|---|---|
| Flit codec and arbiter | 3,189 | 3,500 | 2 | 4 |
| Device cache and pattern checker | 5,864 | 4,000 | 51 | 34 |
| Violation log and trace | 760 | 2,500 | 18 | 18 |

## Against the second count

| Unit | LUT sites, second count | LUT sites, now | Flip-flops, second count | Flip-flops, now |
|---|---|---|---|---|
| Eight state banks | 20,805 | 21,056 | 11,728 | 11,752 |
| Decoder, crossbar, collectors, encoder | 3,068 | 3,189 | 3,717 | 4,144 |
| Eight threads and their arbiters | 17,244 | 17,647 | 7,299 | 10,268 |
| Device cache and its helpers | 5,846 | 5,864 | 4,484 | 4,635 |
| Whole card | 59,629 | 60,455 | 37,408 | 41,074 |

The threads gained 2,969 flip-flops, most of them the copies of the bank results that each tracker
now registers (design review DR-72). The other changes since the second count (registered room flags,
the registered snoop pick, the link reset copies, the cache's registered array write port) moved a few
hundred LUT sites. With the hierarchy kept yosys merges less than in the flat synthesis, which gives
58,776 LUT sites and 38,437 flip-flops for the same tree (seventh full-size run record). The card stays
over the plan's 52,000 LUTs and 150 block RAMs, and after packing it takes 75% of the LUT sites.
