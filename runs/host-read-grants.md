# Host read grants

`line_rate_host_reads` runs the eight threads over the whole window, a `SNP_CUR` in every inbound flit
and a `MEM_RD` at every free host-request credit. With its check over every 40 µs window in 5 µs steps
and the testbench's own count of the host reads in each device's cache queues (testbench guide,
Checking), the RTL of release 2.1 (ee8ac12) fails on all eight seeds of `make tb-host-reads-seeds`.
The figures below are from the testbench of 772681a:

| Seed | Lowest 40 µs window, MB/s | Most host reads held, device 0 / 1 | Host reads, million/s |
|---|---|---|---|
| 1 | 493.6 | 5 / 9 | 4.0 |
| 2 | 412.0 | 6 / 9 | 4.3 |
| 3 | 573.6 | 6 / 9 | 4.3 |
| 4 | 483.2 | 7 / 8 | 4.1 |
| 5 | 480.0 | 6 / 9 | 4.1 |
| 6 | 488.0 | 6 / 7 | 4.3 |
| 7 | 682.4 | 6 / 9 | 4.5 |
| 8 | 527.2 | 7 / 8 | 4.2 |

Held against two, the count also fails 23 of the 54 short tests (4 to 9 host reads in one device's
queues), and `line_rate`, `current_rate`, `clean_pins`, `injection_pins` and `latency_faults` of the
full suite. The cache counts a host read when it reaches its cache queue, five cycles after its pass,
and the room flag reaches the banks two registers later, so for about seven cycles every bank of a
device still sees room.

## Trials

None of the trials below is kept. The RTL is that of ee8ac12 again, and its layout is the fifteenth
full-size run.

**Grants in turn (a10a481).** A state bank asks for a grant when a `MEM_RD` is at the head of its host
queue and passes the read only with one. `host_read_grant` in the cache holds a device's place from
the grant to the read's last chunk and grants at most two places a device, to the asking banks in
turn.

**Oldest asking bank with room (c4c0ab7).** The same, granting the oldest asking bank whose
`cache_free` is set.

**Separate queues (working tree after c4c0ab7, not committed).** The same, with a read queue and a write
queue in each bank, so that a `MEM_WR` never waits behind a `MEM_RD` that waits for its grant, and the
register access copied into `eng_clk` registers before it is served.

**Separate queues, host banks first (06d4838).** The same, and the cache's front end serves first the
banks whose queues hold a host request.

| Seed | a10a481 | c4c0ab7 | Separate queues | 06d4838 |
|---|---|---|---|---|
| 1 | 689.6 | 678.4 | 676.0 | 688.0 |
| 2 | 655.2 | 675.2 | 650.4 | 680.8 |
| 3 | 672.8 | 685.6 | 688.8 | 692.8 |
| 4 | 616.8 | 631.2 | 637.6 | 647.2 |
| 5 | 673.6 | 675.2 | 683.2 | 662.4 |
| 6 | 646.4 | 660.8 | 680.0 | 644.0 |
| 7 | 645.6 | 653.6 | 663.2 | 656.8 |
| 8 | 684.0 | 674.4 | 686.4 | 693.6 |

The table gives the lowest 40 µs window in MB/s. Every trial held at most two host reads in each
device's queues on every seed, and the short suite passed on a10a481 and c4c0ab7. The host reads fell
from 4.0 to 4.5 million a second to 1.1 to 1.7 million.

## Why none is kept

Counting a read before its pass makes it wait ahead of its pass until one of the two reads of its
device has left the cache, and a read holds its place while it waits behind the thread actions of its
bank queue and while its line leaves in chunks. In the full suite's `injection` run on c4c0ab7 (2,533
grants) a read waited 1.82 µs on average for its grant and at most 23.2 µs. From its arrival in its
queue to the head it took 1.42 µs on average and at most 7.31 µs, and from its pick to its last chunk
0.44 µs on average. A waiting read holds its host-request credit, and on c4c0ab7 every host request
behind it in the bank's host queue waited with it.

The release run of 9d09769 (the RTL of c4c0ab7) then failed these tests of the full suite:

| Test | Failure |
|---|---|
| `injection` | 21 RTL checks: `MEM_WR` entries (classes 4 and 5) reached the log up to 1,138 flit times after their flits, over the engine's bound of 544 |
| `clean_pins` | seeds 2 and 4 each logged a time-out and a stray response on clean traffic |
| `current_clean_seeds` | the model logged 4 entries on clean traffic |
| `latency_faults` | `LOG_COUNT` 6 on clean traffic |
| `injection_pins` | class 3 found only 81 opportunities in 110 |
| `current_injection` | the `GO` I method found only 50 opportunities |
| `current_read_write_back` | 19 of 20 withheld `RD_CUR` time-outs logged; the allowance dropped the other in card and model alike |

The time-outs are device requests whose `GO` waited for the host's write-back, which waited for a
credit or behind a waiting read. With separate queues, `injection`, `latency_faults` and
`current_read_write_back` passed, but `clean_pins` (seed 1) and `current_clean_seeds` (seed 3) still
logged a time-out, `injection_pins` found 83 opportunities for class 3 and `current_injection` 51 for
its `GO` I method, and in the short suite `reset_sdram_busy`, `current_switch_traffic` and `current_injection` failed. In
`reset_sdram_busy` a read waited 53.6 µs for its grant across the SDRAM reset, which closes the ports
for 33 µs. The passes that followed named the wrong flits, as a pass more than 4,096 flits after its
flit does, past the reach of the 12-bit flit indexes.
Serving the host banks first as well (06d4838) passed `clean_pins`, `injection_pins`, `line_rate` and
`current_rate`, but `current_clean_seeds` still logged a time-out on seed 5 and passes out of order,
and `current_injection` found 68 opportunities for its `GO` I method.

No rule bounds the wait of a read for its place, so no policy of grants keeps a bank pass within the
log bound of 512 flit times, a pass within 4,096 flits of its flit, or the host's write-backs within
the time-out. The specification's limit of two host reads a device and those bounds need a decision
before the cause can be mended, and the issue is left open with this record.

The sixteenth full-size run placed and routed the netlist of 9d09769 on seeds 1 to 4 (run record
Full-size place and route, sixteenth run). No seed met every target, and the run is not kept either.

## Not run

The testbench's held count was checked against the RTL's own counter on `injection`,
`dr1_answers_first` and `line_rate_host_reads` seed 1 only, in builds that were not kept. The grant
traces came from builds with temporary `$display` statements that were not committed. No full suite
ran to its end on any trial.
