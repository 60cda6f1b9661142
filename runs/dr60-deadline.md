# Time-out deadline (DR-60)

A `GO` that arrived a few flits before its request's deadline could still be in the receive FIFO
or the decoder when `TIME` reached 4,096 after the request's pass, and the tracker's time-out
could then pass first: class 7 for the request and class 6 for the legal `GO`. A request that
waited for a device-request credit counted that wait as well. The specification now counts from
the request's departure with its credit and judges a response by its flit's arrival at the
receiver (specification, Time-outs). The runs below were made on the branch's tree at the commit
of this record, except where a row names the tree of main (7402c57) or a planted copy.

## Fix

The receive link puts the low 16 bits of `TIME` at which each accepted flit arrived into the flit
FIFO word, which grows from 114 to 130 bits in the same four DP16KD. The encoder reports each
`RD_SHARED`, `RD_OWN` and `FLIP_REQ` as it takes its credit, with `TIME` in that cycle. The
decoder keeps that start for every tag in two DP16KD, one for each slot, reads them with the route
register's tags, and the crossbar's first stage takes the late mark of each response. A bank
grants no late response, so it logs class 6 and the request stays open until its time-out.

The trackers stamp each request from its departure and scan it once it is both waiting and sent.
Their time-outs wait for the decoder's reference instead of `TIME`: the arrival of the oldest flit
in the FIFO or the decoder, or `TIME` less four flits with none there, delayed by the crossbar and
the bank's queue write. A response that arrived in time is therefore in its bank's queue before
its time-out can be offered, and the arbiter picks responses first.

## Results

| Check | Main, or the old rule planted | Branch |
|---|---|---|
| `make engine-cases`, `spec_dr60_go_first_late_flit` | fails on main: the `GO` is served, no class 6 or 7 (3 errors) | pass |
| `make engine-cases`, all cases | 121 of 122 on main with two of the new cases added (the credit case needs the new `credit` line) | 123 of 123, 64 in full, 59 in part |
| `make model-test`, `spec_dr60_credit_held_request` | fails in a model copy that counts from the pass: class 6 at flit 4,150 | pass |
| `make timeout-test` | | 18 passed, 0 failed |
| `make timeout-mutants` | | 3 of 3 caught, among them a count that starts before the request leaves |
| `make tb-short`, `deadline`, seeds 1 to 4 | trackers fed `TIME` instead of the reference: fails on seeds 1, 3 and 4, passes on seed 2 | pass on all four |
| `make tb-short`, whole suite, seed 1 | | 28 passed, 1 known miss (`reset_card_busy`), `scenarios` not run |
| Decoder alone, `synth_ecp5 -nowidelut`: LUT4, CCU2C, DPR16X4, DP16KD, FF | 586, 55, 8, 0, 802 | 620, 78, 8, 2, 866 |
| Flit FIFO alone (32 entries): DP16KD | 4 at 114 bits | 4 at 130 bits |
| `make engine-ooc-whole` at 120 MHz, seeds 1 and 2 | 109.75 and 109.12 MHz on 0c06586 (engine size record) | 113.78 and 110.99 MHz |
| Thread array alone, `synth_ecp5 -nowidelut`: LUT4, CCU2C, DPR16X4, DP16KD, FF | 15,860, 544, 80, 16, 7,077 on main | 16,210, 544, 80, 16, 7,250 |
| `make threads-ooc` at 120 MHz, seeds 1 and 2 | 116.13 and 108.99 MHz on main | 113.22 and 112.97 MHz |

The deadline test through the pins, seed 1:

```
RD_SHARED tag 00 of line 9001 leaves at TIME 8052, tag 20 of line 9002 at 8054
GO S of tag 00 timed for TIME 12147 behind 32 flits of two snoops, of tag 20 for TIME 12150
GO of tag 00 in flit 35 at TIME 12147, of tag 20 in flit 36 at TIME 12150
log entry class 6 thread 8 line 9002 detail 0020 index 36
log entry class 7 thread 1 line 9002 detail 0000 index 12189
```

With the trackers fed `TIME` itself, the same seed gives:

```
FAIL: agent model: illegal order: the time-out of tag 0 passed ahead of the GO of flit 35, which arrived at TIME 12147 before its deadline 12148
```

Neither engine seed has an endpoint of the new logic among those over 8.33 ns
(`make engine-ooc-slow`). The worst path on both runs from the answer collector's
`out_valid` through `after_last`, as before. The main figures in the table come from another
tree, because other work of the same round changes the engine as well.

A first version of the tracker cleared each slot's sent flag on the pick of a new operation. The
pick is the array's critical path, and the extra loads took seed 1 down to 99.67 MHz. The flag is
now cleared a cycle later from the offer register, as the slot tables are written. The worst paths
of the array after that are the arbiter's `after` (seed 1) and a tracker's result path into
`offer_held` (seed 2). Neither engine nor threads run meets the 120 MHz aim, and neither did on
main.

## Not run or not shown

The whole card was not synthesized, placed or routed on this tree. The deadline test times its `GO`s
on a bench whose every flit is good. A replayed `GO` arrives at the TIME of its accepted copy, and
no test sends one across a replay. The `agent-check` event files carry neither arrivals nor
departures, so that tool counts each request from its pass. A response to a request that has not
yet left is compared with its tag's previous start. A host cannot send one, and no test does.
