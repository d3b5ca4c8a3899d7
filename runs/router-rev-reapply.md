# Reapply on the revised router

`pdnaugment reapply tests/cases/router/rev.run.toml --changes LIST` on the frozen revised router (sha afed6497fad8ecc5,
run record "Revised router start at full size"), with LIST the change list of the full router's run of commit
2b3b44f (3,463 straps, 36,788 vias, 8 reroutes) in attempts 1 to 3, and of commit 98831d6 (3,844 straps, 38,188 vias,
8 reroutes, with the run's decisions in its header) from attempt 4. Budget 33.2 mV. Each output was judged by `signoff` in fresh
processes (`make` targets of tests/e2e/rev.mk, configuration signoff/router_rev.toml).

## Attempt 1, commit 5a099d0: no round kept timing

The checks kept 19,304 of the 40,259 records in 3 passes (drops by reason in known issue 2 of the README). Then every
timing round failed one figure only, the worst output hold slack at the slow corner in both modes, 89.42 ps on the
start:

| round | candidates | output hold worst, SS | reference register of the port budgets (clk_router) |
| --- | --- | --- | --- |
| start | | 89.42 ps | `core.input_port[0]...prefetch.store[3][25]` |
| 1 | 4,307 | 88.39 ps | `core.input_port[4]...channel[1].prefetch.store[2][0]` |
| 2 | 4,291 | 88.07 ps | `core.input_port[4]...channel[0].prefetch.store[5][17]` |
| 3 | 4,393 | 88.05 ps | `core.input_port[4].buffer.ram.read_index[22]` |
| 4 | 4,262 | 88.15 ps | `core.input_port[2]...channel[1].prefetch.store[0][15]` |

A positive worst slack may fall by 1 ps, and it fell by 1.03 to 1.37 ps. No chosen candidate lay beside the worse
paths, so the run wrote the input with no edits after 57 minutes (and a peak of 47.8 GB resident, cause not found;
no later run came near it). The port budgets count from the clock arrival at the register nearest the mean
(`at_mean_arrival`), and the written constraints of each round name another register, so the metal that moved the
mean was on clock nets anywhere on the die, not on the traced paths. Fix (commit a80bd83): a failing check at a port,
or on a path from one, halves every clock net's coupling budget and trims the chosen metal to it, most coupled first
(specification, step 6).

## Attempt 2, commit a80bd83: 67 of 68 bars met

Run time 81 minutes (peak 7.1 GB): start and checks 10, two selection calls 13, two router calls 9, two timing
rounds 6, proofs 40 (the trade-off state's 65 router sessions). Round 1 had 18 worse endpoints, the port check among
them; 91 candidates were trimmed for the clock budgets and 305 reverted beside traced paths. Round 2 kept timing
with 0 worse endpoints. The output has 4,230 straps, 28,170 vias and 12 rerouted nets, all routed clean; 14,538
records of the list were kept and 2,484 candidates added.

| variant | start VDD / VSS | baseline VDD / VSS | output VDD / VSS | cells over 33.2 mV |
| --- | --- | --- | --- | --- |
| func-zero | 34.4 / 37.5 mV | 22.6 / 27.3 mV | 18.1 / 22.0 mV | 0 |
| func-upper | 47.8 / 52.4 mV | 31.3 / 38.3 mV | 25.0 / 30.4 mV | 591, worst 35.6 mV |
| aux-zero | 34.6 / 34.0 mV | 22.7 / 24.7 mV | 18.6 / 19.9 mV | 0 |
| aux-upper | 48.1 / 48.9 mV | 31.4 / 35.8 mV | 25.5 / 28.3 mV | 0, worst 33.2 mV |

Every drop is cut by 41.3 to 47.7% and lies 4.1 to 7.9 mV under the baseline's. Timing meets all 48 items by the
strict rule (setup at SS -1.52 ps on 4 endpoints, TNS -2.39 ps, against the start's -2.27 ps and -5.30 ps). `routing`,
`grid`, `frozen`, `drc` and `lvs` pass, and `electrical` and `clocks` fail as on the start. The replay gives the same
119,211 shapes and wires and the same judged result in all five runs, and the landing check finds nothing over a feed
pin on the output or the replay. Missed: 591 cells over the budget in func-upper, around `clkbuf_leaf_367_clk_router`
beside a macro halo, whose proof finds 968 candidates on the path, 746 of them refused for slack or coupling (verdict
timing). The bars table is written by `python3 -m pdnaugment.bars` (`make runs/router-rev-bars.md`).

The selection call after the revert stopped on its cap of 500 reviewed candidates with a fixable group of 25 cells
left. The trial of refused metal (specification, step 7) is the next fix for the timing group, in attempt 3.

## `run` from scratch on the same start, commit eccea15: 68 of 68 bars met

`pdnaugment run tests/cases/router/rev_scratch.run.toml` on the same revised start, with the trial of refused metal
and the bounded proof states, on a machine loaded 17 to 32 by three tool runs, judging and a stock flow. Run time 29
minutes (peak 5.5 GB): start 8.5, one selection call 6, one router call of 690 s for 10 nets in 11 sessions, all
routed clean, one timing round 3. Round 1 kept timing (14 endpoints lost slack, no figure failed), so no revert, no
trial and no proof state was needed. The output has 3,628 straps, 36,618 vias and 10 rerouted nets.

| variant | output VDD / VSS | cut against the start | cells over 33.2 mV |
| --- | --- | --- | --- |
| func-zero | 16.9 / 20.4 mV | 50.9 / 45.6% | 0, worst 23.6 mV |
| func-upper | 23.2 / 28.3 mV | 51.5 / 46.0% | 0, worst 33.1 mV |
| aux-zero | 17.4 / 18.4 mV | 49.7 / 45.9% | 0, worst 21.7 mV |
| aux-upper | 23.7 / 26.3 mV | 50.7 / 46.2% | 0, worst 30.7 mV |

Timing meets all 48 items by the strict rule (setup at SS -1.36 ps on 3 endpoints, TNS -1.84 ps; output hold at SS
88.77 ps against 89.42 ps). `routing`, `grid`, `frozen`, `drc` and `lvs` pass, `electrical` and `clocks` fail as on
the start, and the landing check finds nothing over a feed pin. Table: runs/router-rev-scratch-bars.md. Attempt 2's table is runs/router-rev-bars.md.

So on this drop `reapply` saves nothing: from scratch the tool is faster (29 against 81 minutes) and meets the bar
that `reapply` misses. The 2,059 candidates that `reapply` keeps from the old list stand as chosen, so the selection
builds around metal placed for the old netlist, and with them round 1 moves the port budgets' reference register and
must revert 396 candidates, after which one selection call, capped at 500 reviewed candidates, does not win back the
func-upper corner.

## Attempt 3, commit eccea15: the trial kept nothing

The same list with the trial of refused metal and the bounded proof states, on the loaded machine. Rounds 1 and 2
went as in attempt 2 (round 2 kept timing with 4,230 candidates). The trial tried 694 refused candidates (85 by the
slack guard, 609 by a coupling budget): round 1 found 22 worse endpoints and reverted 376, round 2 found 18 and
reverted 232, and with its two rounds spent the accepted state stood. The trade-off state was written with 893 of its
955 candidates in 20 minutes. Run time 90 minutes (peak 7.3 GB), and the output is the same state as attempt 2's in
the model, 588 cells over the budget in func-upper. It was not judged.

## Attempt 4, commit 98831d6: 201 cells over the budget in the model

The list of commit 98831d6 (build/router/augment-98831d6). The checks kept 20,286 of its 42,040 records in 3 passes,
so 2,334 candidates stood. The kept state was worse than the list's own figures (func-upper 31.3 against 26.4 mV of
worst VDD drop), so the run made a selection call: 4,375 candidates, stopped on the floor, worst 34.2 mV in the model
with 27 cells over the budget. Round 1 held every endpoint but put one pin, `_62669_/B`, over the slew limit at the
typical corner in both modes by 0.05 ps. The slew rule of the time reverted the 64 candidates beside the three nets
near the limit and protected those nets. Round 2 held timing, with 845 cells over the budget in the model (worst
36.0 mV). The trial tried 650 refused candidates, reverted 324 after its first round and kept the other 326 after its
second. Output in the model: 4,895 straps, 31,032 vias, 5 rerouted nets, 201 cells over the budget in func-upper
(worst 34.7 mV). Run time 48 minutes, peak 7.3 GB. Not judged.

## Attempt 5, commit a0a87d4: the slew rule of design review R32, 66 of 68 bars

The same list. Round 1 failed on the same slew pin, and the new rule halved the budgets of the three nets whose slew
slack fell and reverted 26 candidates, without protecting the nets. The next call still ended at 36.0 mV in the
model, so the 64 candidates of attempt 4 had not caused that rise. The trial reverted 546 of its 656 candidates
(49 for the slew nets, 192 for the clock tree of `clk_router`, whose reference register had moved) and kept 110.
Run time 46 minutes. Judged in fresh processes (tests/e2e/rev.mk, folders build/signoff/rev-a0a87d4):

| variant | output VDD / VSS | cells over 33.2 mV |
| --- | --- | --- |
| func-zero | 18.0 / 22.7 mV | 0, worst 26.3 mV |
| func-upper | 24.7 / 31.3 mV | 627, worst 35.8 mV at `clkbuf_5_0__f_clk_router` |
| aux-zero | 18.5 / 20.6 mV | 0, worst 24.0 mV |
| aux-upper | 25.2 / 29.1 mV | 1, worst 33.4 mV |

Every drop is cut by 39.4 to 48.3% against the start and lies under the baseline's. Timing meets all 48 items by the
strict rule. `routing`, `grid`, `frozen`, `drc` and `lvs` pass, `electrical`, `clocks` and `slack` fail as on the
start, the replay is judged the same in all five runs, and the landing check finds nothing over a feed pin.

## Where the corner goes

Each round's `model` in figures.json is the selection call's solution before the reroutes. In attempts 4 and 5 the
call before round 1 chose `VSS:M7:825:1449-28737:w288:rip`, a wide VSS strap on M7 near the corner that rips
`_16524_`. That net's reroute broke the V5 cut spacing table at (57.408, 17.504) and (61.416, 17.504) um, the strap
was dropped, and the next call took the same track's 160 nm strap, whose reroute failed the same way. `run` from
scratch fed the corner with `VSS:M7:858:1438-44948:w32`, which rips nothing. Design review R33 now bars every
candidate that rips a failed net.

## Attempt 6, commit c84c6a8: R33, the corner still over the budget

The same list. Round 1's reroute of `_16524_` failed as before, and 70 candidates that rip it were barred; round 2's
10 nets all routed clean. The corner did not come back: after round 1 the call ended at 35.95 mV with 771 cells over
the budget in the model, and the trial kept 117 of its 663 candidates. Output in the model: 4,546 straps, 29,973 vias,
12 rerouted nets, 586 cells over the budget in func-upper (worst 35.7 mV), the proof's verdict for the group
`timing`, with 598 of its 741 candidates reverted after re-timing. Run time 57 minutes on a machine loaded by the
full router's run and a stock flow, peak 7.3 GB. Not judged. The output went to build/router_rev/reapply-c84c6a8
through a copy of the run file with that folder, not committed. The bar had a fault found by its tests afterwards (a
slack-guard refusal hid it); the fixed code has not run here.

So three different fixes (the port trim by tree, the slew rule, the bar on failed nets) have not brought this corner
under the budget in `reapply`, while `run` from scratch does. The cause is not found: each call after round 1 ends
on the benefit floor with the corner's group refused for timing, and the strap that `run` from scratch uses there is
not taken.

## Attempt 7, commit 83bfbd5: the earlier run's decisions left on their own start (design review R34)

The machine was replaced after attempt 6, and the revised start was rebuilt bit for bit (6_final.odb sha256
afed6497fad8ecc5, judged again: func-upper 52.4 mV, as recorded). The full router's list is that of commit 83bfbd5,
the same figures as before (run record "The full router with the trial of refused metal"). Its header's decisions
were made on the first router, whose synthesized and clock-tree net names stand for other nets in the revised
netlist, so `reapply` no longer carries them onto another start: no earlier revert or failed reroute is refused, no
budget starts tightened, and the trial's kept metal meets the new nets' coupling budgets like the rest.

The checks kept 19,816 of the 42,040 records in 3 passes (605 dropped for coupling, where the spared trial metal had
kept more before), so 2,194 candidates stood. The first selection call ended on the floor at 34.67 mV in the model
with 172 cells over the budget (attempt 6: 771 after round 1). The reroute of `_16524_` failed on the same V5 cut
spacing marker and its 96 other candidates were barred; round 1 kept timing with 4,384 candidates and 186 cells over
the budget in the model. The trial tried 697 refused candidates, reverted 577 beside 24 worse endpoints and kept the
other 120 after its second round, leaving 100 cells over the budget in func-upper in the model (attempt 6: 586),
91 of them in the corner group at cell 50155 (worst 34.48 mV), whose proof's verdict is still `timing`.

`run` from scratch on the same start at the same commit (tests/cases/router/rev_scratch.run.toml) took 22 minutes
and left no cell over the budget in the model in any variant (worst 33.09 mV in func-upper), with 3,628 straps,
36,618 vias and 10 rerouted nets. The proof states were then written (1 state, 299 s), and the output has 4,504 straps, 30,215 vias and 2 rerouted
nets, with 100 cells over the budget in func-upper in the model (worst 34.48 mV) and none in the other variants;
19,174 records of the list are in it, and the method removed 642. Run time 35 minutes. So the fix cut the corner's
cells over the budget by five sixths, and `reapply` still misses the bar where `run` meets it.

Both outputs were judged in the next session (build/signoff/rev, `make -k -j3 rev-results` at commit afb056b, whose
tool is that of 83bfbd5). The reapply output meets 67 of 68 bars (runs/router-rev-bars.md): 107 cells over the
budget in func-upper, worst 34.5 mV at `clkbuf_5_0__f_clk_router` (attempt 5: 627 and 35.8 mV), none in aux-upper
(attempt 5: one), every timing item met, with setup in the slow corner at -1.308 ps on 3 endpoints against the
start's -2.265 ps on 4. The replay is the same in all five judged runs, and the landing check finds none of the
13,832 added M7 and V6 shapes over a feed pin. `run` from scratch meets 68 of 68, and its table came out byte for
byte as that of commit eccea15 (runs/router-rev-scratch-bars.md).
