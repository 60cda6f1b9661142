# Directed cases on the engine with the device cache

`make engine-cases` runs the 123 directed cases on the engine alone. The engine has no line data,
so it checked data, `CMP` and forwarded lines only as the cache actions that carry them, the
testbench itself decided each `MEM_WR` line's pattern check, and the line contents that two cases
preload had nowhere to go. 64 cases ran in full and 59 in part, and the RTL was compared with each
case's expectations only, never with the agent model.

## What runs now

`make engine-cache-cases` runs every case on the engine with the device cache, as the top level
wires them, and a memory on the cache's SDRAM streams. The memory takes each device's requests in
order, takes a write once its four beats are in and returns a read after a set number of cycles.
The state RAM is preloaded by hierarchical reference, and the memory holds the pattern of every
preloaded word (writer 8) or the contents that a case names. Data chunks reach the cache's write
buffer, whose pattern check goes back to the banks, and thread reads are checked and logged by the
cache's own line checker.

The agent model is linked into the testbench. It is fed every flit taken at the engine's port,
every pass at stage M of each bank (the pass record that the top-level testbench reads), `TIME`,
every request as it takes its credit, every answer, device request, completion, chunk and log
entry of the engine and the cache, and at the end the state word of every line that the case
preloads or names. Each case's own expectations are checked beside it: answers, device requests
and completions per bank in order, every outbound line word for word against the version and
writer named, log entries per source in order, and the final words. Cases that name victim passes
hold the bank's `cache_free` low until the named point, and the testbench checks that the named
victim pass runs while the bank is released. Every case runs twice, with a 24-cycle
memory and with a 3-cycle memory and a composer that takes about half of the completions and
chunks.

```
engine-cache-cases: 123 cases run in full with a 24-cycle memory, every failure listed, no forwarding report beyond the preloaded words
engine-cache-cases: 123 cases run in full with a 3-cycle memory and stalls, every failure listed, no forwarding report beyond the preloaded words
```

## Results

| Run | Before (`make engine-cases`) | After (`make engine-cache-cases`) |
|---|---|---|
| Cases run in full | 64 | 123 |
| Cases run in part | 59 (line data 53, pattern checker and contents 2, victim placement 4) | 0 |
| Cases that cannot run | 0 | 0 |
| Compared with the agent model | no case | every case |
| Pass | 123 | 121, both memory settings |
| Fail, listed | 0 | 2 |
| Time at `-j3`, clean build | 50 s | 58 s, 28 s of it the two runs |

The same 121 cases pass with a memory of 2, 60 and 200 cycles and with the stalls on their own.
The run is in CI.

The placement check failed at first on all six cases that name victim passes. The testbench's
wait after a command ended once the ports had been quiet for 80 cycles, counted from the last
activity before the command, so it returned at once after `cache_free` was released, and the
victim pass ran during the next command. The cases still passed that way. Every wait now also
lasts 80 cycles from its start, and the named victim passes run where the cases place them. The
testbench of `make engine-cases` had the same wait, which placed its two held cases late as well.
It got the same fix and still passes 123 of 123.

## What failed

Two cases fail, each on the model's check of a final word that the case itself does not state.
Both are points where the RTL and the agent model take different readings of the specification.
They stay in as listed misses (`tests/unit/cases/case_misses.txt`) and as review rows
DR-77 and DR-78.

```
  spec_class8_mem_rd_intent_a: model: state word of line 0x0234 is [dev=I host=I bias=host busy=0 ver=55], model has [dev=I host=S bias=host busy=0 ver=55]
  spec_first_class_2_over_5: model: state word of line 0x0244 is [dev=I host=U bias=host busy=0 ver=84], model has [dev=I host=I bias=host busy=0 ver=84]
```

A `MEM_RD` with intent A logs class 8 on both sides. The bank then leaves the word unchanged, as
for intent I (`state_bank.sv`, the `PASS_MEM_RD` branch), while the model takes intent A as S and
sets `HOST` S. The specification's class 8 row says "as normal", and its host request table has
no row for intent A. A corrupt `MEM_WR` while `DEV` is M logs class 2 on both sides. The bank sets
`HOST` U because the line is corrupt, and the model sets the stated state after, because class 2
came first. Neither is fixed here, because the rule must first be chosen in the specification.

## Seen to fail

`make engine-cache-cases-mutants` (release runs, 2 min 50 s) changes one case to expect version 5
where the line carries version 4, and plants three mutants in copies of the RTL. Each is caught.

| Bad input | Cases failing beyond the listed misses | First report |
|---|---|---|
| `spec_tag_snoop_before_victim` expects `MEM_DATA` version 5 | 1 | line 0025 for `MEM_DATA` has header 00400025 and 16 words off |
| line checker: stale when the version matches | 27 | unlisted log entry class 4 |
| chunk sender: chunk 4 one bit off | 46 | outbound line 0x0013 differs from the model's |
| bank: `MEM_RD` S sets `HOST` I | 11 | word of 0207 is 02017, expected 06017 |

The first three are outside what `make engine-cases` can see.

## Not checked

The memory is a model of the SDRAM streams, not the controllers and devices of `sim/sdram`, and
the composer, the link and the threads are not in the run. The testbench reads the engine's state
RAM and stage M by hierarchical reference and the cache through its ports only. It takes the end
of the engine's reset sweep (8K words a bank) as the end of the cache's clear of its 1,024 set
copies, which is shorter, and no port shows it. A case that preloads `DEV` M leaves the cache
without the line, so the cache warns that an owed line is not loaded and fills it from memory
first (six warnings a run). The `scenarios` test of the top-level suite still does not run.
