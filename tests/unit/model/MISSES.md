# Model test misses

`make modeltest` ends with 321 passed, 0 failed on the model sources of the
working tree over commit 09712bb. The groups are the strict case checker (113
directed `spec_*` cases), the format tests (61), the agent order tests (49) and
the host model tests (98). No test is listed as a miss.

The three host-model failures listed here before (a `SNP_INV` sent while the
host served a device request on the same line, seeds 4, 12 and 17) no longer
occur. The host now withdraws a queued snoop or uncached read when a device
request on its line arrives, and the class 7 run of seed 17 shows one such
breach, which follows on the line of a request left unanswered on purpose.

## What the host tests take as served

The obligation checker reads the wire only. A device request is served from
the flit in which the host accepts it until the host sends its `GO` or
`GO_FLIP`, or until 4,096 inbound flits have passed, or until the device
reuses its tag (which it does only after its own time-out). Two host messages
on a served line are not counted as a second transaction:

* the `MEM_WR` write-back that host obligation 4 requires of a host in A;
* the `MEM_RD` that host obligation 2 requires after a snoop answered without
  data, when the device request crossed that snoop.

In the class 7 run, a snoop or read on the line of a request that the host
left unanswered on purpose, before that request times out, is reported as a
consequence of the injection and not as a failure.
