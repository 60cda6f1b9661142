# Line traffic through the device cache

Two unit-level runs measured the rate at which the device cache moves lines through both
SDRAM controllers. Neither ran on the whole card.

| Run | Traffic | Lines a second | MB/s | SDRAM MB/s |
|---|---|---|---|---|
| `make cache-test` (commit b7a63a9, test `rate`) | a quarter each of thread reads, thread writes, host reads and host writes, over four times the cache, composer at link rate, real `sdram_memory` and two SDRAM models | 13.74 million | 879 | 640 |
| `make cache-smoke` (the cache's own smoke test, same tree) | thread traffic on all eight banks at once, about 75% misses, SDRAM model without stalls | | 490 to 508 | |

The requirement is 600 MB/s of mixed line traffic while snoops run at full rate. The first run
meets it on its mix, and the second does not. The cache starts a new action only when its front
end is idle, which closed timing at 93.62 MHz out of context. An earlier revision that overlapped
the choice with the running action reached 570 to 630 MB/s in the smoke test but closed at
86 MHz. Restoring the overlap needs a front end two actions deep, which is not built.

Not run: a rate measurement on the whole card with snoops at one a flit, and any mix with more
than four lines in flight per SDRAM device.
