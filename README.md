# wildspitze-pdn

`pdnaugment` adds power-grid metal to a routed and extracted ASAP7 block. It fills free routing tracks of M3 to M7 with VDD and VSS straps and the vias that tie them to the existing grid, so that the worst static IR drop falls in every mode and memory-current case, while sign-off timing, placement and the netlist hold. It writes the augmented database, a replayable change list and a report that gives every remaining hot spot its reason.

The tool reads the database once into a snapshot, builds the resistor network of each supply net the way the judge's grid solver builds it, and ranks candidate straps by one adjoint solve per scenario. It takes the best batches, solves again after each one, then writes the database, re-extracts and re-times it in child OpenROAD sessions, and takes out the straps beside any path that got worse.

| document | content |
| --- | --- |
| `doc/specification.rst` | interfaces, method, targets, budgets and their arithmetic |
| `doc/design_review.rst` | faults found in the plan, their fixes and what covers them |
| `doc/router.rst` | the router test block: ports, clocks, resets, crossings, protocol model |
| `baseline/README.rst` | the owner's baseline script |
| `runs/` | records of the runs that decided something |

## Use

    bin/pdnaugment run RUNFILE
    bin/pdnaugment analyse RUNFILE [--judge SCENARIO=SIGNOFF_FOLDER ...]
    bin/pdnaugment replay RUNFILE --changes changes.jsonl --out DIR

The run file is described in the specification. `tests/cases/router/ci.run.toml` and `full.run.toml` are examples.

## Tests

    make test        # unit tests (pytest), about 3 minutes
    make faults      # planted faults, each must be caught
    make ci          # what CI runs: unit tests, planted faults, and the tool end to end on the reduced router

`.ci/run` installs the Python packages and runs `make ci`. The end-to-end part takes the reduced router through the stock flow, makes each mode's VCD on its routed netlist, runs the tool, replays the change list onto a fresh copy and compares the two shape by shape, and judges the output with `signoff run --only routing,grid,frozen`.

`make full` rebuilds every full-size result from committed files: the router's start, its judged figures in four `ir` variants, the owner's baseline, the tool's output and the bars. It is not part of CI.

## Status

Figures of the full router come from the run record "Tool on the full router" (the tool at commit 47a44db), those of
the reduced router from the run record "Tool on the reduced router" (commit f96a636). Both are signoff's.

| bar | full router (about 49,000 cells) | reduced router (about 6,400 cells) |
| --- | --- | --- |
| worst drop per net at least 25% below the start, four variants | met, 36.8% to 39.1% | met, 40.8% to 54.8% |
| worst drop below the owner's baseline, four variants | met, by 0.6 to 6.7 mV | met, by 3.0 to 6.4 mV |
| no standard cell over the 33.9 mV block budget | met with the memories at zero; missed in the upper memory case, 2,894 and 968 cells (start: 37,463 and 36,232; baseline: 20,475 and 14,081), known issue 15 | met, but the start had none either |
| setup and hold no worse than the start, every mode and corner | met, all 48 items within 1 ps (setup at the slow corner -12.7 to -12.8 ps, the start's 6 failing endpoints) | met |
| placement and netlist unchanged (`frozen`) | met | met |
| no open, floating or illegal added shape (`grid`, `routing`, `drc`, `lvs`) | met for judged rules, missed for the stock-rule marker count (17,716 to 20,405 in the deck's sample, known issue 3) | met for judged rules, missed for the stock-rule marker count (known issue 3) |
| replay gives the same shapes | met, 125,135 shapes | met in CI, shape by shape |

The tool's full-size run took 36 minutes on 10 shared cores, two rounds, 3,454 straps and 35,355 vias. Its model
is within 2.2% of the judge's currents and 0.6% of its voltages on the full start (run record "Model against the
judge on the full router start"), so the model margin is 1.0 mV. A clean clone passed `.ci/run` with an empty HOME
in 39 minutes on a loaded machine.

## Known issues

1. Reroutes are not built. Candidates whose via stack needs a signal's track are left out: 28,854 of 94,692 on the full router and 2,107 of 7,199 on the reduced one. The review cases on restoring rerouted wiring and on tracing rerouted neighbours wait for them.
2. `reapply`, the netlist-drop command of the second release, is not built and refuses to run.
3. The kit's deck counts a stock-kind marker (V5.M6.AUX.2) at every V5 cut that is not at an M6 line end, pdngen's own cuts included. Added straps therefore raise the count (reduced router: 12,395 on the start, 13,669 on the output of commit f96a636), so the specification's "no more markers than the start" is missed. No judged rule is broken.
4. The reduced router's start has no standard cell over the block budget, so the cells-over-budget bar says nothing on the CI block. The full start has many (design review R10 holds there).
5. The reduced router has about 6,400 cells against the planned 5,000. It already uses the smallest flit, buffers and channel count of the design, and signoff allows 7,500. Its stock flow takes about 27 minutes on 4 cores, 18 of them in detailed routing, against the 8 asked. CI's end-to-end part therefore runs past CI's 20-minute aim (the last CI run took 37 minutes).
6. The memory-current upper bound (run record "Router memory currents") leaves out leakage, short-circuit current and the peak within a cycle, and rests on an estimate of the array's own switched capacitance.
7. An unfixable proof is decided in the tool's model only. Writing each proof state as its own database and having signoff judge it, as the specification asks before a cell is listed, is not built.
8. The full start misses three sign-off limits as the stock flow left it (run record "Router start at full size"): setup by 12.7 ps at the slow corner on 6 of 8,257 endpoints in both modes, clock-pin slew at 64.3 ps against 60 ps on 7 pins at the typical corner, and input-pin slew at 320.9 ps against 320 ps on 6 pins at the slow corner. The tool's timing bar is "no worse than the start", so these stay as they are; closing them belongs to the block's flow.
9. Added metal raises the capacitance of signal and clock wires that the tool's coupling model counts as barely touched. On the full router a clock trunk net with 0.25 um of counted crossings gained 0.23 fF, and a path with 3 ps of slack lost 1.1 ps (run record "Tool on the full router"). The model now counts metal up to three layers away, weighed by distance, but it is still an estimate, and re-timing decides.
10. The input's own timing traces only the endpoints under the guard over zero. The paths of a check whose worst slack is large, such as recovery at +276 ps on the full router, are guarded only once a re-timing round finds them worse.
11. Within the selection, batches are grafted onto the networks rather than built as the judge's solver builds them. On the reduced router the grafted worst drop read up to 10% above the exact build, so the selection works on a slightly pessimistic model; every reported figure comes from the exact build at the end.
12. `make full`, which rebuilds every full-size result from committed files, has not been run end to end. Its steps ran one by one, as the run records say.
13. The tool's re-timing compares setup, hold, recovery, removal and the electrical limits, but not pulse width, minimum period or clock skew. Straps may cross clock wires within the coupling budget, so only the judge's `clocks` check sees a change in skew.
14. The judged full-size output of commit 13139b2 broke the deck's M5.AUX.3 ('M5 may not bend') 6 times in the 40 windows that signoff samples: a V5 tie's long M5 pad ran past a strap's end. The tool now drops such a stack, and the output of commit 47a44db passes `drc`. Technology vias from the LEF are not checked this way, since a tie that matches one carries no via definition of its own. signoff's `drc` samples 40 of the full die's 196 windows (known issue 16).
15. The full router's upper memory case keeps cells over the block budget: 2,894 in func-upper and 968 in aux-upper (judged, commit 47a44db; the start had 37,463 and 36,232, the baseline 20,475 and 14,081). Three selections were tried. With no coupling limit the model reached 0 cells, but 2,560 straps crossing the clock trunks cost paths up to 20 ps. With a 1 um budget per guarded net the model still reached 0 cells, but re-timing kept finding endpoints that lost just over 1 ps, so no round was kept. The kept output uses a budget that also counts metal two and three layers away. Its remaining cells lie in three corners, where the candidates that would feed them cross clock and critical wires. Reroutes, which are not built, would free 28,854 more candidates.
16. signoff's `drc` runs the kit's deck on 40 of the full router's 196 windows of 10 um, drawn by seed, so it does not judge a marker elsewhere on the die. `make die-drc` runs the same deck over the whole die in 20 um tiles on the start, the owner's baseline and the tool's output, lists every marker that the start does not have, and fails on one of a rule that signoff judges (run record "Whole-die DRC of the full router"). It is not part of CI and takes hours on a shared machine. The deck's front-end rules (wells to M1) run on the start only, after the other two layouts are checked to hold the start's cells and front-end layers.
