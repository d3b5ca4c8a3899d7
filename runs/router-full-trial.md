# The full router with the trial of refused metal

`pdnaugment run tests/cases/router/full.run.toml` at commit eccea15 on the frozen full router (6_final.odb sha256
f8fe67b0c32941b8), with the port-check clock trim, the trial of refused metal (specification, step 7), the proof
states' bound on ripped nets, and the reroute sessions' held nets by wiring with the time-out rule (design review R20
and R21). The machine was loaded 17 to 32 by two more tool runs, judged runs and a stock flow. The output and its
replay onto a fresh copy were judged by `signoff` in fresh processes (`make full-results`, tests/e2e/full.mk); the
start's and the baseline's judged runs are those of run record "The full router with work-counted caps and window
reroute sessions". Budget 33.2 mV.

## Run

36 minutes (peak 6.2 GB), against 68 for commit 2b3b44f:

| step | time |
| --- | --- |
| snapshot, input checks, reference timing, candidates | 9.0 min |
| selection (17 batches, 144 reviewed, widening of 187 straps) | 5.7 min |
| router call: 8 nets of 4 candidates, 8 routed clean in 9 sessions | 7.9 min |
| timing round 1: 3,463 candidates, 4 endpoints lost slack, no figure failed, kept | 3.4 min |
| proofs of the kept state: 238 cells in the model, one group a timing trade-off | 1.6 min |
| trial round 1: 672 refused candidates (108 by the slack guard, 564 by a coupling budget), 28 worse endpoints, 291 reverted | 4.6 min |
| trial round 2: 381 candidates, timing holds, the trial state is kept | 3.2 min |

No cell is over the budget in the model once the trial state is kept, so no proof state was written. The output has
3,844 straps, 38,188 vias and 8 rerouted nets.

## Judged

| variant | start VDD / VSS | baseline VDD / VSS | output VDD / VSS | cut | cells over 33.2 mV on the output |
| --- | --- | --- | --- | --- | --- |
| func-zero | 34.6 / 38.3 mV | 22.3 / 28.7 mV | 19.2 / 20.0 mV | 44.5 / 47.8% | 0, worst 23.9 mV |
| func-upper | 47.8 / 53.2 mV | 30.8 / 39.8 mV | 26.4 / 27.4 mV | 44.8 / 48.5% | 0, worst 32.0 mV (37,926 at the start) |
| aux-zero | 34.8 / 33.2 mV | 22.4 / 24.8 mV | 19.9 / 17.2 mV | 42.8 / 48.2% | 0, worst 23.4 mV |
| aux-upper | 48.0 / 48.0 mV | 30.9 / 36.0 mV | 27.2 / 24.6 mV | 43.3 / 48.7% | 0, worst 31.7 mV |

All 68 bars are met (runs/router-bars.md, written by `python3 -m pdnaugment.bars`). Timing meets all 48 items by the
strict rule: setup at SS -12.15 ps against the start's -12.66 ps, TNS -22.43 ps against -26.28 ps, 4 failing
endpoints against 6, and output hold at SS 80.48 ps against 80.33 ps. `routing`, `grid`, `frozen`, `drc` and `lvs`
pass. `electrical` fails as on the start, on the same 6 pins at SS, the worst slew 0.3210 ns against 0.3209 ns, and
`clocks` fails as on the start. The replay gives the same 128,358 shapes and wires and the 8 rerouted nets as
recorded (`tests/e2e/same_shapes.py`), and its judged runs were compared with the output's by
`tests/e2e/same_result.py` (build/signoff/full/replay-same.log). The landing check finds nothing over a feed pin on
the output or the replay.

`runs/pictures/router_full_hotspots.png` sets the start beside this output in func-upper: 37,926 cells over the
budget at the start, none on the output, with the 3,844 straps in red. Drawn by

    $PYTHON_EXE runs/pictures/draw.py build/router/augment/augmented.def build/router/augment/changes.jsonl \
        runs/pictures/router_full_hotspots.png \
        "Full router in func-upper: cells over the block budget at the start and on the tool's output" \
        --before build/router/results/asap7/router/base/6_final.def build/signoff/full/start-func-upper \
        --after build/signoff/full/output-func-upper --budget-mv 33.2

## What it decided

The trade-off state of commit 2b3b44f had shown the refusals for slack and coupling far too cautious. Here re-timing
decided for them: of the 672 refused candidates on the corner's current path, 381 stand, and the corner's 301 cells
over the budget (commit 2b3b44f) are gone. The proof states' bound kept the run under the hour. The fixes of design review R24 to R28 (commit 98831d6) change the port-check trim, the time-out's rerun, a proof
state's time-out and a trial that is not kept. No port check failed and no session timed out in this run.

## Commit 98831d6 on a less loaded machine

The same run at commit 98831d6, with no other full-size run beside it, took 22 minutes and wrote the
same change list byte for byte (`cmp`), with the same rounds, trial and figures. Its replay again gives the 128,358
shapes and wires and the 8 rerouted nets as recorded. The output and the replay were judged again in fresh
processes: 68 of 68 bars met, the same table as runs/router-bars.md, the replay judged the same in all five runs,
and the landing check clean on both.

## Commits a0a87d4 and c84c6a8

The tool with the slew rule of design review R32 (commit a0a87d4) and then with the bar on failed nets of R33
(commit c84c6a8) ran again on the full router, beside other full-size work: 26 and 35 minutes, peak 6.2 GB. Both
wrote the change list of commit 98831d6 byte for byte (`cmp`), since no slew figure failed and no reroute failed in
this run, and `tests/e2e/same_shapes.py` found the output of commit a0a87d4 equal to that of commit 98831d6 in all
128,358 shapes and wires and the 8 rerouted nets. So the judged table of commit 98831d6 stands for both; neither
output was judged again. The precedence fix of R33 that followed commit c84c6a8 has not run here.

## Commit 83bfbd5 on a new machine

The machine that held every earlier build was replaced, so `make router-start router-vcd` rebuilt the full router's
start from committed files (21:10 to 22:56 on 2026-12-23, 106 minutes beside the scratchpad's flow and its probes).
Its 6_final.odb has sha256 f8fe67b0c32941b8, the frozen start. `make -k -j4 full-results` at commit 83bfbd5 then
judged the start and the owner's baseline again, ran the tool (31 minutes beside the revised router's stock flow,
which was held for most of that time), replayed its change list and judged output and replay in fresh processes.

The tool made the same rounds as before: round 1 with 3,463 candidates, 8 nets of 4 candidates rerouted clean in 9
sessions, the trial kept 381 of 672 refused candidates after its second round, and the output has 3,844 straps,
38,188 vias and 8 rerouted nets. `same_shapes.py` found the replay equal in all 128,358 shapes and wires, the
replay was judged the same in all five runs, and the landing check found nothing over a feed pin. The regenerated
runs/router-bars.md is byte for byte the committed table (68 of 68 bars met), so the figures of the README stand
for the tool of this commit too.
