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

Figures below come from commit recorded in each run record under `runs/`.

Met on the reduced router (run record `runs/ci-router-tool.md`): the tool's output is judged by signoff in a fresh process in all four `ir` variants, and timing, grid, frozen and routing on the output.

Open: the full-size router start is still going through the stock flow, so the start, the baseline and the tool have no full-size figures yet, and the correlation margin has not been measured on the full block.

## Known issues

1. The full-size router has not been judged. Its stock flow spent over an hour in the global-route repair at the chosen 850 ps period. The first release's bars are therefore unmet and unmeasured at full size.
2. Reroutes are not built. Candidates whose via stack needs a signal's track are left out, which costs the tool the stacks that would land under M3 and M4 signal wiring. The second-review cases on restoring rerouted wiring and on tracing rerouted neighbours apply once reroutes exist.
3. `reapply` (the netlist-drop command of the second release) is not built and refuses to run.
4. The stock start of the reduced router has no standard cell over the block budget of 33.9 mV. The feed trial on the full block's placed database (runs/router-feed-trial.md) also showed none at 50 um per net, so the start may not show cells beyond the budget as the plan asks (design review R10).
5. The kit's deck counts a stock-kind marker (V5.M6.AUX.2) for every V5 cut that is not at an M6 line end, pdngen's own cuts included. Every added V5 tie raises that count, so the specification's "no more markers than the start" cannot hold for added V5 ties as written. Judged rules are unchanged.
6. The reduced router has about 6,400 cells against the planned 5,000. It already uses the smallest flit, buffers and channel count of the design, and signoff allows 7,500.
7. The memory-current upper bound is a placeholder of 1.0 mA for each memory, pending its derivation from the Liberty pin loads.
8. The tool times the slow, typical and fast corners as the judge does, but not pulse width, minimum period or clock skew, since straps stay off clock nets.
9. CI's end-to-end part takes the reduced router through the whole stock flow, which took 40 minutes on a loaded machine during development; CI therefore runs past its 20-minute aim.
