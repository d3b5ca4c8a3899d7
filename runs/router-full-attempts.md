# Cells over the budget on the full router: three attempts

The judged output of commit 47a44db left 4,352 cells over the corrected 33.2 mV block budget in func-upper and
2,252 in aux-upper (run record "Tool on the full router", recount). They lay in three corners, and its hot-spot report
named `feed` for one and `timing` for two. We worked each attempt's cause from that report, from the model of the
kept state, and from the judge's extraction, and put the fix into the next run. Every run used the committed
`tests/cases/router/full.run.toml` with its output folder moved under build/trials, on the frozen start, and every
figure in the tables is signoff's unless it says "model".

## Cause

The candidates that would feed the corners crossed clock wires, and every clock net had the same 1 um coupling budget.
Of the unchosen candidates around the worst corner (x 15 to 60 um, y 5 to 60 um, VSS), 914 on M5 and 1,144 on M6 lay
beside clock nets, against 126 and 114 chosen. The nets they touched were the tree's level-5 and level-3 nets
(`clknet_5_0__leaf_clk_router` with 82.7 um of coupled length over these candidates, `clknet_5_1__leaf_clk_router`
77.9 um, `clknet_3_0_0_clk_router` 52.8 um), routed on M4 and M5. Another 1,492 M5 and 1,501 M7 candidates there
needed a reroute, which was not built.

What a counted micron costs a clock net was measured on the judged extraction of that output against the start's:
the 476 clock nets gained 11.6 fF for 42.5 counted microns, 0.27 fF a micron. A clock driver slows by well under
2 ps per fF at the slow corner, so a counted micron costs the net's sinks at most 0.6 ps. Those sinks only lose
slack on the paths they launch (setup) and on the paths they capture from cells the net does not reach (hold and
removal). Most clock nets' sinks have far more slack than the 1 um budget protects: the level-5 nets of the worst
corner had 8.5 to 12 ps to spare, the level-5 net of the third corner -2.8 ps.

## Attempt 1: clock budgets from the sinks' slack (commit 272b0e6, build/trials/att2)

Fix: the snapshot lists each clock net's sinks, and a clock net whose sinks have slack to spare gets its margin less
1 ps at 0.6 ps a counted micron, up to 20 um (the specification's method step 4). On the full router 452 of the 476
clock nets got more than 1 um, and the tree nets above the slow corner's failing paths kept 1 um. Reroutes were not
offered in this run. It took 1,275 s, one round: 3,567 straps (952 on M5, 829 on M6, 811 on M3, 729 on M7, 246 on
M4; 2,245 VSS and 1,322 VDD) and 38,054 vias. Re-timing found 4 endpoints that lost slack, none of them a bar figure,
so the round was kept. The replay gave the same 127,947 shapes and wires.

    | cells over budget | func-upper | 478 cells over 33.2 mV, worst 35.1 mV at clkbuf_leaf_364_clk_router | MISSED |
    bars: 67 met, 1 missed

| variant | net | start | baseline | attempt 1 | cut |
| --- | --- | --- | --- | --- | --- |
| func-zero | VDD / VSS | 34.6 / 38.3 mV | 22.3 / 28.7 mV | 19.3 / 21.9 mV | 44% / 43% |
| func-upper | VDD / VSS | 47.8 / 53.2 mV | 30.7 / 39.8 mV | 26.6 / 30.1 mV | 44% / 43% |
| aux-zero | VDD / VSS | 34.8 / 33.2 mV | 22.4 / 24.8 mV | 20.1 / 18.8 mV | 42% / 43% |
| aux-upper | VDD / VSS | 48.0 / 48.0 mV | 30.9 / 36.0 mV | 27.4 / 27.0 mV | 43% / 44% |

Cells over 33.2 mV went from 4,352 to 478 in func-upper and from 2,252 to none in aux-upper; the worst cell from 39.4
to 35.1 mV. Setup at the slow corner is -12.56 ps on the start's 6 endpoints (the start -12.66), the same 7 clock pins
stand over the slew limit (64.356 against 64.331 ps), 5 input pins over theirs (the start 6). `grid`, `frozen`,
`parasitics`, `drc` (3 of 3, 21,159 stock-kind markers not judged) and `lvs` pass. `routing` did not finish: the
machine's memory ran out while eight judged runs and two tool runs shared it, and the kernel killed one of its
router-checker tiles (`openroad exited with -9`), so this run's routing stands unjudged.

The one hot spot left lies in the bottom-left corner (cells around (15, 7) um), 34.9 mV in the model with 29.9 mV of
it on VSS. The nearest VSS site is about 60 um away, and the drop lies evenly along that path in the stock M5 and M6
straps (8.2 and 12.0 mV) and the added M7 (3.4 mV). The model's proof found no allowed candidate on that path that
would gain more.

## Attempt 2: reroutes (commit 4668898, build/trials/att4; stopped)

Fix: reroutes built, so candidates whose stacks need a signal's track are offered (28,854 of 94,692, ripping 16,063
nets), up to 40 ripped nets a round, with the clock budgets of attempt 1. In the model the selection reached 35.17 mV
at the worst cell against 35.24 mV without reroutes, since the 40 nets a round allow only a few candidates. The router
call, one session a net as the specification says, then ran for more than 31 minutes on the round's nets: 36 sessions,
each of which reads the whole die's DEF of 51 MB and takes its pin access before routing its window, and nine nets
failed, eight left unrouted inside their window and one with a short on M2. We stopped the run at 2,964 s, since it
could no longer meet its 55-minute cap, and kept its log. The full router's run file now allows six ripped nets a
round, one batch of sessions side by side.

A run of the same code with a widening step over the whole die (build/trials/att5) refused the widening batch
("widening 586 straps gained too little"): a swap far from any hot spot lost more than the benefit floor on some
figure, which sinks the whole batch. It was stopped in the same router call.

## Attempt 3: wider straps along the current path (commits 87e939d and 9f802c0)

Cause: with the clock budgets the selection stops on the benefit floor with the worst corner at 34.9 mV in the model,
and its proof found only 79 allowed candidates left on the corner's current path (34.86 mV with them). Greedy batches
take the strap with the best benefit over cost, often the narrowest width of a track, and its wider siblings on the
same track then conflict with it. Fix: once the batches end, each chosen strap on the current paths of the cells over
the target is swapped for the widest sibling on its track that conflicts with nothing else chosen and keeps every
coupling budget, as one batch built exactly (the specification's method step 4). Run of commit 87e939d
(build/trials/att6), with six ripped nets a round:

    widening 314 straps gained too little; kept as they were
    reroutes: 6 nets of 5 candidates, 0 routed, 3 failed, 5 candidates dropped, 5 router sessions (0 retried) in 197 s

The widening batch was refused, so this run's metal is that of attempt 1 with other tie-breaks. A what-if on attempt
1's kept state had taken the corner from 34.9 to 33.6 mV in the model by swapping within the corner's quarter, but
it let a swap take a shorter wide piece of the same track. Requiring the sibling to run the narrow strap's whole length
(commit 9f802c0) keeps every figure better in that what-if, and takes the corner to 34.1 mV and the model's cells over
the budget in func-upper from 385 to 152, so even then the corner stays over. The run of commit 9f802c0
(build/trials/att7) widened 180 straps ("round 12: widened 180 straps, worst 34.910 mV, excess 589.224 mV"), and its
kept state holds 259 cells over the budget in func-upper in the model, worst 34.6 mV, against 393 and 34.9 mV for the
run of commit 87e939d. Its judged figures are in the next section.

All five candidates that the round tried to reroute were M5 VSS straps (`VSS:M5:1122:1438-17948:w216:rip` among
them). Three of their six nets were left unrouted inside their windows, and the five candidates were dropped.

## Latest tool: commit 9f802c0 (build/trials/att7)

The run took 2,173 s on 10 shared cores, one round: 3,466 straps (938 on M5, 854 on M6, 720 on M7, 711 on M3, 243 on
M4; 2,204 VSS and 1,262 VDD), 36,644 vias and no rerouted net (5 nets of 3 candidates tried, 2 left unrouted, the 3
candidates dropped, 147 s). Re-timing found 8 endpoints that lost slack, none of them a bar figure. The replay gave
the same 126,436 shapes and wires.

| variant | net | start | baseline | output | cut |
| --- | --- | --- | --- | --- | --- |
| func-zero | VDD / VSS | 34.6 / 38.3 mV | 22.3 / 28.7 mV | 19.3 / 21.8 mV | 44% / 43% |
| func-upper | VDD / VSS | 47.8 / 53.2 mV | 30.7 / 39.8 mV | 26.6 / 30.2 mV | 44% / 43% |
| aux-zero | VDD / VSS | 34.8 / 33.2 mV | 22.4 / 24.8 mV | 20.0 / 18.8 mV | 43% / 43% |
| aux-upper | VDD / VSS | 48.0 / 48.0 mV | 30.9 / 36.0 mV | 27.3 / 26.9 mV | 43% / 44% |

| variant | cells over 33.2 mV: start, baseline, output of 47a44db, of 87e939d, of 9f802c0 | worst cell: start, this output |
| --- | --- | --- |
| func-zero | 23,821, 37, 0, 0, 0 | 48.4, 25.8 mV |
| func-upper | 37,926, 21,575, 4,352, 478, 317 | 67.8, 34.7 mV |
| aux-zero | 18,223, 0, 0, 0, 0 | 44.4, 23.5 mV |
| aux-upper | 36,739, 15,932, 2,252, 0, 0 | 61.4, 31.9 mV |

Setup at the slow corner is -12.57 ps on the start's 6 endpoints in both modes (the start -12.66 ps), and 5 input pins
stand over the slew limit at the slow corner (the start 6). `grid` (7 of 7), `routing` (4 of 4), `frozen` (5 of 5),
`parasitics`, `drc` (3 of 3) and `lvs` (7 of 7) pass. `clocks` fails as on the start, on the same 7 clock pins
(64.357 against 64.331 ps), and `constrained`, `sdc` and `exceptions` pass. From `python3 -m pdnaugment.bars`:

    | cells over budget | func-upper | 317 cells over 33.2 mV, worst 34.7 mV at clkbuf_leaf_364_clk_router | MISSED |
    | timing | setup/func/SS | WNS -0.0127 -> -0.0126 ns, TNS -0.0263 -> -0.0255, failing 6 -> 6 | met |
    | model proof 1 | 249 | timing in the model, no database written | model 34.6 -> 28.1 mV |
    unfixable cells listed from judged proofs: none (at most 4)
    bars: 67 met, 1 missed

The proof of the hot spot left:

    proof 1: 249 cells, worst 34.57 mV in func-upper at cell 49555; proof state 28.12 mV with 781 candidates
    (62 free, 16 reroute, 116 guard, 587 coupling), 34.55 mV with the 78 allowed ones: timing

`runs/pictures/router_full_added.png`, drawn by `runs/pictures/draw.py` from the start's DEF and this output's change
list, shows the twelve memories (grey), the stock M5 (blue) and M6 (green) straps and the added straps (red, widened to
be seen), which fill the two logic bands between the memory columns. It was redrawn from the same inputs after the
generator stopped letting KLayout's default layer list paint over its own colours, which had left the memories pink:

    $PYTHON_EXE runs/pictures/draw.py build/router/results/asap7/router/base/6_final.def \
        build/trials/att7/changes.jsonl runs/pictures/router_full_added.png

`runs/pictures/router_full_hotspots.png` sets the start beside this output in func-upper. Both panels show the
memories, the stock grid, the feed pins of the four VDD sites (violet) and the four VSS sites (teal), drawn 1.5 um tall
to be seen, and every standard cell over the 33.2 mV block budget as a black dot. The cells are counted by
`pdnaugment.bars.instance_drops` from the judged voltage files, 37,926 at the start and 317 on the output, and placed
from each DEF's components. The right panel adds the change list's 3,466 straps in red. At the start only the band
between the upper VDD sites and the lower VSS sites stays within the budget, since a cell's figure adds the VDD drop
and the VSS rise. The 317 cells left on the output lie at the lower left beside the first memory column, where the
hot-spot report puts H1. The picture was drawn by the command below at commit 8edefa0. It was later drawn again from
the release run's output, 478 cells (run record "Release 1.0 on the full router"), so the committed file now shows
that one.

    $PYTHON_EXE runs/pictures/draw.py build/trials/att7/augmented.def build/trials/att7/changes.jsonl \
        runs/pictures/router_full_hotspots.png \
        "Full router in func-upper: cells over the block budget at the start and on the tool's output" \
        --before build/router/results/asap7/router/base/6_final.def build/signoff/att7/start-func-upper \
        --after build/signoff/att7/output-func-upper --budget-mv 33.2

## Output of commit 87e939d (build/trials/att6)

The run took 2,043 s on 10 shared cores, one round: 3,464 straps (936 on M5, 854 on M6, 720 on M7, 711 on M3, 243 on
M4; 2,202 VSS and 1,262 VDD), 37,763 vias and no rerouted net. The replay gave the same 127,553 shapes and wires.

| variant | net | start | baseline | output | cut |
| --- | --- | --- | --- | --- | --- |
| func-zero | VDD / VSS | 34.6 / 38.3 mV | 22.3 / 28.7 mV | 19.3 / 22.0 mV | 44% / 43% |
| func-upper | VDD / VSS | 47.8 / 53.2 mV | 30.7 / 39.8 mV | 26.6 / 30.2 mV | 44% / 43% |
| aux-zero | VDD / VSS | 34.8 / 33.2 mV | 22.4 / 24.8 mV | 20.1 / 18.9 mV | 42% / 43% |
| aux-upper | VDD / VSS | 48.0 / 48.0 mV | 30.9 / 36.0 mV | 27.3 / 27.1 mV | 43% / 44% |

| variant | cells over 33.2 mV: start, baseline, output of 47a44db, this output | worst cell: start, this output |
| --- | --- | --- |
| func-zero | 23,821, 37, 0, 0 | 48.4, 26.1 mV |
| func-upper | 37,926, 21,575, 4,352, 478 | 67.8, 35.1 mV |
| aux-zero | 18,223, 0, 0, 0 | 44.4, 23.5 mV |
| aux-upper | 36,739, 15,932, 2,252, 0 | 61.4, 31.9 mV |

Setup at the slow corner is -12.56 ps on the start's 6 endpoints in both modes (the start -12.66 ps), and 5 input pins
stand over the slew limit at the slow corner (the start 6). `grid` (7 of 7), `routing` (4 of 4, the router's checker over the
whole die), `frozen` (5 of 5), `parasitics`, `drc` (3 of 3 judged rules in its 40 windows; 21,143 stock-kind markers
not judged) and `lvs` (7 of 7) pass. The baseline figures are those of its first build, whose `routing` failed
(run record "Owner's baseline on the full router"); its fixed build was not judged by `ir`.

From `python3 -m pdnaugment.bars` over the eight `ir` folders, the two timing runs and the proof index:

    | cells over budget | func-upper | 478 cells over 33.2 mV, worst 35.1 mV at clkbuf_leaf_364_clk_router | MISSED |
    | model proof 1 | 380 | timing in the model, no database written | model 34.9 -> 28.4 mV |
    unfixable cells listed from judged proofs: none (at most 4)
    bars: 67 met, 1 missed

`clocks` fails as on the start, on the same 7 clock pins over 60 ps at the typical corner (64.356 against 64.331 ps),
and `constrained`, `sdc` and `exceptions` pass.

The tool's proof of the one hot spot left (380 cells around (15.3, 6.9) um, 34.9 mV in func-upper) calls it a timing
trade-off:

    proof 1: 380 cells, worst 34.90 mV in func-upper at cell 49555; proof state 28.39 mV with 779 candidates
    (60 free, 19 reroute, 115 guard, 585 coupling), 34.86 mV with the 79 allowed ones: timing

So the corner comes under the budget only with 585 candidates that lie over a coupling budget and 115 that the slack
guard refuses. Their nets are the clock nets above the slow corner's failing setup paths, which keep 1 um, and signal
nets under the guard. No cell is unfixable, so no proof state was written or judged.

### Run time against the specification's table

| step | specification | this run |
| --- | --- | --- |
| input checks and snapshot | 2 min | 0.9 min |
| reference extraction, timing and power | 5 min | 4.7 min |
| network build and first solves | 2 min | 1.6 min |
| candidates: generation, spacing, coupling, pairs (not in the table) | | 6.2 min |
| selection, widening and the round's proofs | 3 min | 9.4 min |
| database written, router call over the ripped nets, dropped candidates written again | 1 + 4 + 1 min | 4.3 min |
| extraction, timing and power of the round | 5 min | 4.9 min |
| final proofs, database, change list and report | 2 min | 1.8 min |
| whole run, one round | 53 min for three rounds | 34.1 min |

## What failed or went unchecked

- Attempt 1's `routing` was not judged (its checker was killed when the machine ran out of memory).
- Attempt 2 and the whole-die widening run were stopped before re-timing.
- No reroute was kept on the full router: all nine and then three failed nets were left unrouted in their windows
  or shorted, so the tracing of worse paths to rerouted wiring has not run at full size.
