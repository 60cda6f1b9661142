# Answers-first check

The full suite of release 1.0 failed `dr1_answers_first` by 0.01 ns. The check compared the worst
snoop beside host, device and thread traffic (383.22 ns) with the worst snoop of another run without
that traffic (369.88 ns) plus one flit. These runs trace that snoop and replace the comparison with a
count of the composer turns that each answer waits. Every run below is
`build/tb/rtl/mantelet_tb --only dr1_answers_first --seed 1` with `--suite full` or `--suite short`,
on the RTL of release 1.0 with the composer's choices and answer queue made readable to the bench
(no RTL change). Seed 1 is the seed of the release run, and the rows for seeds 2 and 3 name them.

## The worst snoop

The run gave the release figures again, 383.22 ns beside the traffic and 369.88 ns alone. The worst
snoop was the snoop of line 0x0450. Its answer reached the composer's head queue in the cycle in
which the composer chose the flit at 381,235.88 ns, so that flit carried only the earlier answer.
That flit carried an answer and a chunk waited, so rule 1 made the next flit, at 381,249.21 ns, a
turn, and it went to a data chunk. The flit after it carried the answer under rule 2 together with
the next one. The answer waited exactly one turn.

```
worst clean snoop: line 0450 clean 383.22 ns (raw 383.22), sent 380922.61 ns, at the composer from
  381229.21 ns to 381262.55 ns (33.34 ns), 1 turns, 0 flits behind two earlier answers, 0 other flits
381235.88 ns: new flit by rule answers carrying 1 answers, 0 messages; chosen before the answer arrived
  with 1 answers waiting, chunk waiting, message not ready, previous new flit did not carry an answer
381249.21 ns: new flit by rule turn carrying 0 answers, 0 messages, one chunk; chosen with 1 answers
  waiting, chunk waiting, message not ready, previous new flit carried an answer
381262.55 ns: new flit by rule answers carrying 2 answers, 0 messages; chosen with 2 answers waiting
```

Less that turn the snoop took 369.89 ns, 0.01 ns more than the worst snoop of the run alone. The two
runs differ in lane phase, which moves a snoop's latency by tens of picoseconds, so the old check
failed on the phase and not on a wait.

## Answers that wait two turns

The count found 107 of the 11,770 answers waiting two turns. Each of them was the second of two
answers that waited while a chunk and a message waited too. The message turn took the older answer
in slot 0 and a message in slot 1. That flit carried an answer, so rule 1 made the next flit a turn
again, and the alternation gave it to the chunk. The RTL follows rule 1 as written, but the
specification states that an answer waits at most one flit longer than it would without turns
(Outbound flit composer), and these answers wait two. The finding is DR-76 in the design
review, and the full suite's `dr1_answers_first` is a listed miss until the composer changes.

```
most turns: line 003a clean 378.97 ns (raw 378.97), sent 240555.63 ns, at the composer from
  240851.32 ns to 240891.32 ns (40.00 ns), 2 turns, 0 flits behind two earlier answers, 0 other flits
240864.65 ns: new flit by rule turn carrying 1 answers, 1 messages; chosen with 2 answers waiting,
  chunk waiting, message ready, previous new flit carried an answer, last turn data
240877.98 ns: new flit by rule turn carrying 0 answers, 0 messages, one chunk; chosen with 1 answers
  waiting, chunk waiting, message not ready, previous new flit carried an answer, last turn messages
240891.32 ns: new flit by rule answers carrying 2 answers, 0 messages; chosen with 2 answers waiting
```

## The new check

The test now counts, for each answer, the new flits that left it behind at the composer and carried
fewer than two answers, and fails when any answer waited more than one. The testbench document
(Composer turns) gives the rules of the count. The worst latency of each run and their difference
are printed and no longer judged. To see the count fail on a planted fault, a copy of the tree had
the composer refuse slot 1 to the second answer while a chunk waited, so that the second answer waits
the rule-2 flit and then a turn.

| Run | Old check (printed) | New check |
|---|---|---|
| full suite, release 1.0 RTL | 383.22 against 369.88 ns, 13.33 ns apart (would fail by 0.01 ns) | fail: 8,202 answers with no turn, 3,461 with one, 107 with two |
| full suite, seed 2 | 383.37 against 370.05 ns, 13.31 ns apart | fail: 125 of 11,951 answers with two turns |
| full suite, seed 3 | 383.21 against 369.88 ns, 13.33 ns apart | fail: 82 of 11,683 answers with two turns |
| short suite, release 1.0 RTL | 367.64 against 368.96 ns | pass: 1,429 with no turn, 20 with one |
| full suite, planted composer | 1,394.78 against 369.88 ns | fail: 5,266 answers over one turn, most 7 (and 7,129 snoops over 400 ns) |
| short suite, planted composer | 367.64 against 368.96 ns | pass, the planted rule never acted |

## Other runs of the same change

`retrain_drain` (short suite) fails on seeds 1 to 6: after the link reset 9 to 17 answers waited
and took 9 to 17 new flits, against the budget's two a flit, because the backlog repeats a rule-2
flit, a message turn with one answer and a data turn. `reset_link_busy` passes on the same seeds.
`latency_faults` (full suite, seed 1) passes, with 528 answers waiting two turns and 12 waiting
three. `log_burst_sustained` (full suite, seed 1) fails at 511.1 ns, with `VIOLATIONS[8]`,
`LOG_COUNT` and `LOG_LOST` (1,200, 256 and 944) equal to the model's.

## Not checked

The short suite's run of `dr1_answers_first` lasts 20 us and saw no answer wait two turns, and it
did not catch the planted composer either, so only the full suite shows the fault. The full suite
ran on seeds 1 to 3 and the planted copy on seed 1 alone.
