# Cells of each unit, fifth count

This is the table of the fourth count made again on the snoop-current tree (commit 8c30a40, `make
cells`: yosys 0.69, `read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`). "LUT sites" is
LUT4 + 2 x `CCU2C` + 6 x `DPR16X4`, as before.

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | LUT sites |
|---|---|---|---|---|---|---|---|
| Receive link | 1 | 2,907 | 180 | 16 | 3,151 | 4 | 3,363 |
| Transmit link | 1 | 2,626 | 225 | 82 | 3,225 | 3 | 3,568 |
| Link clocking and control | 1 | 36 | 21 | 0 | 51 | 0 | 78 |
| State bank | 8 | 16,395 | 1,000 | 544 | 12,696 | 88 | 21,659 |
| Decoder | 1 | 667 | 83 | 0 | 933 | 3 | 833 |
| Crossbar, collectors, encoder | 1 | 2,680 | 104 | 0 | 3,690 | 0 | 2,888 |
| Thread with tracker | 8 | 14,535 | 576 | 80 | 10,304 | 16 | 16,167 |
| Thread arbiters | 1 | 2,640 | 16 | 0 | 929 | 0 | 2,672 |
| Device cache and its helpers | | | | | | 51 | 5,891 |
| SDRAM controllers | 1 | 1,635 | 151 | 74 | 1,655 | 8 | 2,381 |
| Traces | 1 | 213 | 30 | 0 | 473 | 16 | 273 |
| Violation log | 1 | 248 | 184 | 0 | 745 | 3 | 616 |
| Register bus, USB, clocks, resets | 1 | 2,339 | 100 | 2 | 1,255 | 0 | 2,551 |
| Whole card | | 52,178 | 2,795 | 862 | 43,751 | 192 | 62,940 |

## Against release 1.0

The snoop-current request may grow the eight banks and the eight threads with their arbiters by at
most a tenth over the third count, which was made on release 1.0.

| Unit | Release 1.0 (third count) | Limit | Fourth count (release 1.1 candidate) | Now | Growth over release 1.0 |
|---|---|---|---|---|---|
| Eight state banks, LUT sites | 21,056 | 23,162 | 24,051 | 21,659 | 2.9% |
| Eight state banks, block RAMs | 80 | 88 | 80 | 88 | 10.0% |
| Eight threads and their arbiters, LUT sites | 17,647 | 19,412 | 18,906 | 18,839 | 6.8% |
| Eight threads and their arbiters, block RAMs | 16 | 17 | 16 | 16 | 0% |
| Whole card, LUT sites | 60,455 | | 65,307 | 62,940 | |

Both units are within their limits, the banks' block RAMs exactly at theirs. The banks shed what the
log allowance had added: the allowance keeps its decisions as bit tests on a credit (about 80 LUT sites
a bank), the time-out allowance drops the logic of a second entry that it never receives (about 90),
and the bank itself lost about 150 (the state RAM's block pick by an OR of held outputs, the snoop
index and stamp moved into a spare block RAM, which is the eleventh of each bank, narrower queue
fields, and the open-table forward reusing the word's line matches). The request itself cost about 80
LUT sites over the eight banks. The threads lost the side-by-side slot search (780 LUT sites) and
gained the current read (about 710).

The banks' count in `make engine-cells`, where the engine is synthesized alone, was 23,215 before the
two allowance changes, over the limit by 53. That figure was not made again after them.
