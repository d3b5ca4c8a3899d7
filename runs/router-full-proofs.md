# Proofs on the full router

`pdnaugment run` of commit 2451073 ran on the frozen full router start with a copy of
`tests/cases/router/full.run.toml` whose output folder was moved into a build folder, on 4 cores of a loaded machine.
It took 4,306 s in two rounds, as the run of commit 47a44db did (run record "Tool on the full router"). Round 1 failed
the recovery WNS at the slow corner by 1.2 ps and reverted 228 candidates, and round 2 was kept, with 3,456 straps
and 35,359 vias. The model left 2,702 cells over the 33.9 mV block budget in func-upper and 884 in aux-upper, none in
the zero-memory variants. Nothing here is judged, since no proof state came out unfixable and none was written.

## Result

The 3,178 cells over the budget form three groups, and every one of their cells comes under the budget in its proof
state. With the metal that the slack guard, the coupling budgets or the revert refused, the proof states reach 24.9
to 32.4 mV, while the allowed metal alone leaves the groups where they are. The two single cells at 33.91 mV would
come under the budget with allowed metal, which the run did not keep. The bars script therefore lists no unfixable
cell on this block, and every cell over the budget counts against the bar.

| proof | hot spot | cells | output | proof state | allowed metal only | candidates (refused for slack) | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | H1, bottom left | 2,422 | 39.27 mV | 32.38 mV | 39.26 mV | 1,262 (1,213) | timing |
| 3 | H2, top right | 566 | 36.28 mV | 24.86 mV | 36.28 mV | 1,449 (1,386) | timing |
| 5 | H3, top left | 188 | 35.61 mV | 26.15 mV | 35.61 mV | 1,194 (1,147) | timing |
| 2 | H5 | 1 | 33.91 mV | 27.90 mV | 33.88 mV | 1,262 | fixable |
| 4 | H4 | 1 | 33.91 mV | 22.45 mV | 33.90 mV | 1,449 | fixable |

Most of the refused metal lies over a coupling budget (925 to 1,138 candidates a group). Each trade-off touches 463
to 619 guarded nets, of which 298 to 339 are clock nets, and its stacks would rip 25 to 50 of those nets. From `hotspots.rpt`:

    Proof 1 (H1, timing): 2422 cells, the worst clkbuf_5_0__f_clk_router at 39.3 mV in func-upper. The proof state adds 1262 candidates along their current path from the feed pins (42 free, 7 needing a reroute, 218 refused by the slack guard, 984 over a coupling budget, 11 reverted after re-timing, 273 of them ripping a signal net) and reaches 32.38 mV against the 33.90 mV budget. This is a timing trade-off, not an unfixable cell: with the metal refused for slack the worst cell reaches 32.38 mV, without it 39.26 mV. That metal would touch net2352 (slack 10.0 ps; 66.42 um more coupled length, against a budget of 1.00 um of which the output uses 0.90 um), net9310 (slack -1.1 ps; a stack would rip it, [...]) [...] Part of it was reverted after re-timing: in round 1, recovery wns in func at the slow corner went from 276.3 to 275.1 ps and recovery wns in aux at the slow corner went from 276.3 to 275.1 ps.

The earlier proofs of commit 47a44db had called the 40 worst cells of H1 unfixable at 39.3 mV, because they left out
every candidate that the slack guard or a coupling budget refused, and never reached H2 or H3.

## Run time

The proofs cost 1,126 s at the end of the run, 1,052 s of them in the proof itself, where the six proof states are
built as the judge's solver builds them, against about 250 s for the grafted proofs within each round's selection.
That is why the run took 72 minutes against the 55-minute cap, which the proofs are not held to. Without them it
would have taken about 2,700 s on these 4 cores.

## Not checked

No proof state was judged at full size, since none was written. The timing verdicts rest on the tool's model alone,
and the two fixable cells were not fixed, since each round's selection had used its time when its proofs ran.
