# wildspitze-pdn

`pdnaugment` adds power-grid metal to a routed and extracted ASAP7 block. It fills free routing tracks of M3 to M7 with VDD and VSS straps and the vias that tie them to the existing grid, so that the worst static IR drop falls in every mode and memory-current case, while sign-off timing, placement and the netlist hold. It writes the augmented database, a replayable change list and a report that gives every remaining hot spot its reason.

The tool reads the database once into a snapshot, builds the resistor network of each supply net the way the judge's grid solver builds it, and ranks candidate straps by one adjoint solve per scenario. It takes the best batches, solves again after each one, and reroutes the signal nets whose tracks a chosen via stack needs, each in a scratch router session of its own. It then writes the database, re-extracts and re-times it in child OpenROAD sessions, and takes out the straps and reroutes beside any path that got worse.

| document | content |
| --- | --- |
| `doc/specification.rst` | interfaces, method, targets, budgets and their arithmetic |
| `doc/user_guide.rst` | for a block owner: the inputs, the run file, a run on the reduced router, reading its report, judging the output, every error message |
| `doc/design_review.rst` | faults found in the plan, their fixes and what covers them |
| `doc/router.rst` | the router test block: ports, clocks, resets, crossings, protocol model |
| `baseline/README.rst` | the owner's baseline script |
| `runs/` | records of the runs that decided something |

## Use

    bin/pdnaugment run RUNFILE
    bin/pdnaugment analyse RUNFILE [--judge SCENARIO=SIGNOFF_FOLDER ...]
    bin/pdnaugment replay RUNFILE --changes changes.jsonl --out DIR
    bin/pdnaugment reapply RUNFILE --changes changes.jsonl

The run file is described in the specification. `tests/cases/router/ci.run.toml` and `full.run.toml` are examples.

## Tests

    make test        # unit tests (pytest), about 8 minutes
    make test-slow   # the unit tests that run for minutes, such as reroute sessions on a die of 177,664 cells
    make faults      # planted faults, each must be caught
    make ci          # what CI runs: unit tests and planted faults beside the tool end to end on the reduced router

`.ci/run` installs the Python packages and runs `make ci`. The end-to-end part takes the reduced router through the stock flow, makes each mode's VCD on its routed netlist, runs the tool, replays the change list onto a fresh copy and compares the two shape by shape and every rerouted net with its record, and judges the output with `signoff run --only routing,grid,frozen` and each proof state that the tool wrote with `--only ir` in four variants (at the block's own budget it writes none). `tests/e2e/feed_landings.py` then checks the start, the output and the replay against the start: no added shape and no signal wire may lie on M7 or V6 over a feed pin. `make e2e-reapply` reapplies the output's own change list onto the same start and `tests/e2e/reapply_check.py` fails unless every record is kept. `tests/e2e/reroute_checks.py RUNFILE OUTPUT WORK` works an output's reroutes through the failing and restoring cases, outside CI, and `tests/e2e/reroute_time.py DATABASE FOLDER` times a reroute's sessions from window DEFs and from the whole DEF.

`make full` rebuilds every full-size result from committed files: the router's start, its judged figures in four `ir` variants and its timing and layout checks, the owner's baseline judged the same way, the tool's output, the replay onto a fresh copy, both judged alike and compared (`tests/e2e/same_result.py`), the proof states and the bars, and it runs the same landing check on the start, the baseline, the output and the replay. It exits non-zero while a bar is missed. It is not part of CI. `make die-drc` runs the kit's deck over the whole die (known issue 16).

## Status

This is release 1.0 (`bin/pdnaugment --version`). It covers `run`, `analyse` and `replay`: straps and vias on free
tracks of M3 to M7, reroutes of the signal nets that a via stack needs, re-timing with reverts, the hot-spot report and
the unfixable proofs. `reapply`, of the second release, is built but has run only on the gcd test block (known issue 2).

The full router's figures come from the release run, `make full` from a clean clone of commit 66fa016 with an empty
build/ folder (run record "Release 1.0 on the full router"; the table is runs/router-bars.md). It rebuilt the start
from committed RTL, bit for bit the frozen one. Later commits change the bars file's heading, the comparison of the
replay's judged result, `make full`'s recipe and the order of CI's steps, not the tool. The reduced router's figures
come from the run record "Tool on the reduced router" (commit f96a636). All are signoff's. The block budget is 35 mV
less the level-above share worked from each block's own feed (design review R18), 33.2 mV on the full router and
33.9 mV on the reduced one.

| bar | full router (about 49,000 cells), release run | reduced router (about 6,400 cells) |
| --- | --- | --- |
| worst drop per net at least 25% below the start, four variants | met, 42.2% to 44.4% | met, 40.8% to 54.8% |
| worst drop below the owner's baseline, four variants | met, by 2.3 to 9.6 mV | met, by 3.0 to 6.4 mV |
| no standard cell over the block budget | met in three variants; missed in func-upper, 478 cells, worst 35.1 mV (start 37,926, baseline 21,595; best run 317), a timing trade-off, known issues 15 and 19 | met, but the start had none either (known issue 4) |
| setup and hold no worse than the start, every mode and corner | met, all 48 items within 1 ps (setup at the slow corner -12.56 ps against the start's -12.66 ps, the same 6 endpoints) | met |
| placement and netlist unchanged (`frozen`) | met | met |
| no open, floating or illegal added shape (`grid`, `routing`, `drc`, `lvs`) | met for judged rules, also over the whole die from M2 up; missed for the stock-rule marker count (known issue 3) | met for judged rules, missed for the stock-rule marker count (known issue 3) |
| replay gives the same result | met: 127,553 shapes and wires, and the replayed copy judged the same in every check and every instance's voltage | met in CI, shape by shape |

The tool took 33 minutes on 10 shared cores in one round: 3,464 straps and 37,763 vias, no reroute kept. Its model is
within 2.2% of the judge's currents and 0.6% of its voltages on the full start (run record "Model against the judge
on the full router start"), so the model margin is 1.0 mV. The whole `make full` took 4 hours 18 minutes. A clean
clone of commit d505108 passed `.ci/run` with an empty HOME in 26 minutes (known issue 5). `runs/pictures/router_full_hotspots.png` shows the feed sites and the cells over the budget in func-upper at
the start and on the release output.

## Known issues

1. Reroutes are built but none has been kept on the full router. At full size a router session took 2 to 10 minutes, and 36 sessions of one round ran for more than 31 minutes. Of the nets tried, nine and then three were left unrouted inside their windows or shorted on M2 (run record "Cells over the budget on the full router: three attempts", attempts 2 and 3). The full router's run file then ripped at most six nets a round. In the release run, three of its six ripped nets were left unrouted and their five candidates dropped. On the reduced router three nets were rerouted clean at commit 34d1cba (run record "Reroutes on the reduced router"), while at commit 87e939d its one reroute failed with a short on M2. A reroute reverted for timing, and a worse path traced to rerouted wiring beside it, ran only in the unit tests on gcd with planted slowdowns, and the first of those (`tests/unit/test_reroute_loop.py`, the planted detour) failed at commit f393729 with a Metal Spacing marker on M2 from its reroute of net39, the same kind of marker that sank reroutes on both routers. At commit 90238fd the session's guard obstructions keep the routed nets' pins clear and are written before the checker, which now judges real metal only, and the planted detour passes without its expected-failure mark. That fix has run on gcd only. Each session now reads a DEF cut to its window, and a turn of fewer nets than cores shares them. On the full router's start, the 27 nets that six of the tool's candidates rip in its worst corner were routed clean in 805 s on four cores, each session with the same wiring as from the whole DEF, and most of each session's time is detailed routing over its window (run record "Reroute sessions from window DEFs"). The full router's run file now rips at most 10 nets a round. Neither router has been run through the whole method with these changes.
2. `reapply`, the netlist-drop command of the second release, has run only on the gcd test block, in `tests/unit/test_reapply.py`: onto its own start it kept all 96 records of a list with one reroute and gave the same shapes, and planted faults (an edited list, or a snapshot of the start with a wire or a macro halo added) drew each of the fifteen drop reasons. It has not run on a revised router start, and CI's `make e2e-reapply` on the reduced router has not run yet. The list's header now records what its run decided, and reapply honours it (specification, "Reapplying a change list"): reverted and reroute-refused candidates stay refused, and the earlier run's stop stands while the kept state is no worse than the recorded figures by more than the benefit floor. Onto its own start a gcd list whose run reverted 91 of 111 candidates now gives the first output's shapes, where a new selection call had added 10 candidates (`tests/unit/test_reapply_spec.py`, 33 of 33). A revised start whose kept state is no worse therefore gets no new metal in its first round, even where records were dropped. `e2e-reapply` adds a second tool run to CI, about the first one's 4 minutes on the reduced router.
3. The kit's deck counts a stock-kind marker (V5.M6.AUX.2) at every V5 cut that is not at an M6 line end, pdngen's own cuts included. Added straps therefore raise the count (reduced router: 12,395 on the start, 13,669 on the output of commit f96a636), so the specification's "no more markers than the start" is missed. No judged rule is broken.
4. The reduced router's start has no standard cell over its 33.9 mV block budget, so the cells-over-budget bar says nothing on the CI block. No feed can change that on a block this small. Pitches from 20 to 32.4 um and footprints from 3 to 6 um, all with two by two sites per net, gave worst cells of 19.9 to 23.4 mV in func-upper (run record "Feed trial on the reduced router"). With two by two sites, no cell of the 52 um core lies more than about 21 um from its net's nearest site, and the block would need roughly 2.7 times its cells for its drop to reach the budget. The full start has many cells over the budget (design review R10 holds there).
5. CI runs past its 20-minute aim on a loaded machine. On an idle machine a clean clone of commit 0430550 passed `.ci/run` with an empty HOME in 13.5 minutes on all 15 cores (65.6 processor minutes), under the aim. The unit tests and planted faults now run beside the reduced router's flow. A clean clone of commit d505108 passed `.ci/run` with an empty HOME in 26 minutes on all 15 cores, while a whole-die DRC run held 3 of them, and one of commit 706f6bd in 32 minutes on 5 of the 15 cores of a loaded machine, 24 of them in the reduced router's stock flow and 15.5 in its detailed routing (run record "CI time of the reduced router"). Before, a clean clone of commit 78aca30 passed in 39 minutes, and one of 63709cb in 58 minutes on the same 5 cores. The reduced router has about 6,400 cells against the planned 5,000. It already uses the smallest flit, buffers and channel count of the design, and signoff allows 7,500. Its detailed routing costs 56 processor minutes, 7.0 per thousand nets, no more than the full block's 7.6, so the reduced configuration holds no cause, and moving global routes off M2 saved nothing. The flow's other stages take about 8 minutes, more than the specification's 6 for the whole flow, so the aim is missed by the flow alone.
6. The memory-current upper bound (run record "Router memory currents") leaves out leakage, short-circuit current and the peak within a cycle, and rests on an estimate of the array's own switched capacitance.
7. Unfixable proofs are written as their own databases and judged outside the tool (`make e2e-proofs`, and the proof runs of `make full`), and the bars script lists a cell only from its judged proof state. On the full router's release output the main hot spot left is a timing trade-off in the model: with 585 candidates over a coupling budget and 115 refused by the slack guard its proof state reaches 28.4 mV, with the 79 allowed candidates alone 34.9 mV (run record "Release 1.0 on the full router"; 28.1 and 34.6 mV on the output of commit 9f802c0). No cell is unfixable there, so no proof state was written or judged at full size. On the reduced router, one proof state was judged in four variants at a lowered budget (run record "Proof states on the reduced router").
8. The full start misses three sign-off limits as the stock flow left it (run record "Router start at full size"): setup by 12.7 ps at the slow corner on 6 of 8,257 endpoints in both modes, clock-pin slew at 64.3 ps against 60 ps on 7 pins at the typical corner, and input-pin slew at 320.9 ps against 320 ps on 6 pins at the slow corner. The tool's timing bar is "no worse than the start", so these stay as they are; closing them belongs to the block's flow.
9. Added metal raises the capacitance of signal and clock wires beside it. Coupling is counted up to three layers away, weighed by distance, and a clock net's budget rests on the 0.27 fF per counted micron measured on the full router and an assumed bound of 2 ps per fF for a clock driver at the slow corner. Neither is measured net by net, and re-timing decides.
10. The input's own timing now traces the worst paths of every check, at most 1,000 endpoints of each, so that their nets are guarded from the first round (recovery at +276 ps on the full router was guarded only once a re-timing round found it worse). Before, the input was timed with no guard and traced only the endpoints under 1 ps, 7 paths in each mode at the slow corner and none at the others. On the input of the full router's run of commit 47a44db, timed again, the guard grows from 1,012 to 2,904 nets, and the candidates that alone reach a guarded net's coupling budget grow from 5,301 to 9,935 of 65,800. Hold paths bring 1,581 of the 1,892 added nets, although added capacitance only delays their data, so only the late checks (setup and recovery) guard their nets: 1,314 nets, and 6,075 candidates refused by the same count.
11. Within the selection, batches are grafted onto the networks rather than built as the judge's solver builds them. On the reduced router the grafted worst drop read up to 10% above the exact build, so the selection works on a slightly pessimistic model; every reported figure comes from the exact build at the end.
12. `make full` ran end to end from a clean clone of commit 66fa016 with an empty build/ folder, in 4 hours 18 minutes (run record "Release 1.0 on the full router"). It exited with status 2, as it must while the cells-over-budget bar is missed, and two of its parts needed a hand: the start's layout checks were cut to its timing checks by commas inside a make `call`, so `routing`, `grid`, `drc` and `lvs` of the start ran by hand from the same checkout, and the comparison of the replay's judged result, which make had not started once the bars failed, ran by hand with the comparison script as fixed after that commit. Both are fixed in `make full`, which now runs with `-k`, and neither fix has run in a whole `make full`.
13. The tool's re-timing compares setup, hold, recovery, removal and the electrical limits, but not pulse width, minimum period or clock skew. Straps may cross clock wires within the coupling budget, so only the judge's `clocks` check sees a change in skew.
14. The judged full-size output of commit 13139b2 broke the deck's M5.AUX.3 ('M5 may not bend') 6 times in the 40 windows that signoff samples: a V5 tie's long M5 pad ran past a strap's end. The tool now drops such a stack, and the output of commit 47a44db passes `drc`. Ties that use a technology via from the LEF are now checked too, from the snapshot's via definitions. Among the 65,838 candidates without a reroute that the tool generates from the snapshot of the full router's run of commit 47a44db, these are 15,414 VIA23 ties of 5,782 one-track M3 straps. None runs past its strap (10,851 end flush with it), so the same 38 candidates are discarded and no more stacks are dropped. signoff's `drc` samples 40 of the full die's 196 windows, so markers elsewhere are not seen.
15. The full router's func-upper variant keeps cells over the 33.2 mV block budget: 478 on the release output, worst 35.1 mV, and 317, worst 34.7 mV, on the best run, the output of commit 9f802c0 with the same code (the start had 37,926, the baseline 21,595). They lie in the bottom-left corner, about 60 um from the nearest VSS site, and 30 mV of the worst cell's drop is on VSS, spread evenly along the stock M5 and M6 straps of that path. Three attempts were made, each from the cause that the one before showed (run record "Cells over the budget on the full router: three attempts"). Clock coupling budgets from the sinks' slack took the count from 4,352 to 478 and aux-upper from 2,252 to none. Reroutes added little in the model (35.17 against 35.24 mV) and no reroute routed. Widening the straps on the corner's path was refused in the run of commit 87e939d (478 cells judged); once a swap had to keep the narrow strap's whole length, the run of commit 9f802c0 widened 180 straps and left 317. The release run skipped the widening (known issue 19). The tool's proof calls the corner a timing trade-off: it comes under the budget only with metal beside clock nets above the slow corner's failing setup paths and beside nets under the slack guard.
16. signoff's `drc` runs the kit's deck on 40 of the full router's 196 windows of 10 um, drawn by seed, so it does not judge a marker elsewhere on the die. `make die-drc` runs the same deck over the whole die in 20 um tiles on the start, the owner's baseline and the tool's output, lists every marker that the start does not have, and fails on one of a rule that signoff judges (run record "Whole-die DRC of the full router"). It is not part of CI and takes hours on a shared machine. The deck's front-end rules (wells to M1) run on the start only, after the other two layouts are checked to hold the start's cells and front-end layers. From M2 up, the release output and the baseline have no new marker of a judged rule anywhere on the die, the output's new ones being its V5 cuts and two M4.S.4 line ends beside an added M4 strap. The tool now keeps added metal off the deck's tip-to-tip pairs on M4 and M6 (specification, "Line ends on M4 and M6"), and the kit's deck finds no new marker on a small case with it, but the full router has not been run again with this rule. The whole deck on the start has not finished in any session (4 hours 56 minutes on 3 threads in this one), so no whole-die count of the front-end rules exists.
17. The owner's baseline broke the router's checker at 8 places at full size, where `pdngen` ended a strap or a pad inside a spacing rule. The script now grows signal shapes along its straps, and its fixed build passes `routing`, `grid`, `frozen`, `drc` and `lvs` in the release run, where it was also judged by `ir` (21,595 cells over the budget in func-upper against its first build's 21,575). It costs 0.45 ps of setup at the slow corner against the start, and puts 11 input pins over the slew limit against the start's 6.
18. The selection reaches its benefit floor, or in the release run its time cap, with the full router's corner still over the budget: the kept state's proof finds 79 allowed candidates on the corner's current path in the release run, which leave it at 34.9 mV in the model (78 and 34.6 mV at commit 9f802c0).
19. The release output depends on the machine's load, since the selection of that code stopped on a cap counted on the wall clock. In the release run, which shared the machine with eight judged runs, the selection made the same eleven bulk batches as the run of commit 9f802c0 in 368 s instead of 145 s, reached its cap of 9 minutes 10 s before its widening pass and skipped it. Its change list is then that of commit 87e939d, record for record, and the judge leaves 478 cells over the budget in func-upper against 317 with the widening (run record "Release 1.0 on the full router"). The selection's caps now count work (`[limits] batches` and `reviewed`), its widening pass and its fixes always follow the batches, and `[limits] minutes` is only a safety stop that writes no edits and exits with code 3. A slowed clock gives the same selection as a normal one in the unit tests, but the full router has not been run again with this code. One wall-clock limit still shapes a result: a reroute session that runs past five minutes fails its net, as a net that cannot be routed does, so on a loaded machine a reroute can be dropped that an idle one would keep.
