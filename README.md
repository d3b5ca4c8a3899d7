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

The figures below come from the run record "Tool on the reduced router" (the tool at commit 8abb502).

| bar | reduced router |
| --- | --- |
| worst drop per net at least 25% below the start, four variants | met, 25.9% to 28.9% |
| worst drop below the owner's baseline, four variants | met, by 1.9 to 2.6 mV |
| no standard cell over the 33.9 mV block budget | met, but the start had none either |
| setup and hold no worse than the start, every mode and corner | met, worst change 0.9 ps |
| placement and netlist unchanged (`frozen`) | met |
| no open, floating or illegal added shape (`grid`, `routing`, `drc`, `lvs`) | met for judged rules, missed for the stock-rule marker count (known issue 4) |
| replay gives the same shapes | met in CI, shape by shape |

At full size only the start has been judged (run record "Router start at full size"): 34.6 to 53.2 mV per net and 16,000 to 37,000 cells over the block budget, depending on the variant. The owner's baseline, judged the same way, cuts each net's worst drop by 25% to 36%. The tool's full-size run had not finished, so the first release's bars are open.

## Known issues

1. The tool has no judged full-size figures yet, and the model margin has not been measured there. The full router's stock flow spent over an hour in global-route repair at the chosen 850 ps, and the judged start came late in the session.
2. Reroutes are not built. Candidates whose via stack needs a signal's track are left out (2,107 of 7,199 on the reduced router). The review cases on restoring rerouted wiring and on tracing rerouted neighbours wait for them.
3. `reapply`, the netlist-drop command of the second release, is not built and refuses to run.
4. The kit's deck counts a stock-kind marker (V5.M6.AUX.2) at every V5 cut that is not at an M6 line end, pdngen's own cuts included. On the reduced router the output has 886 more such markers than the start (13,281 against 12,395), so the specification's "no more markers than the start" is missed. No judged rule is broken.
5. The reduced router's start has no standard cell over the block budget, so the cells-over-budget bar says nothing on the CI block. The full start has many (design review R10 holds there).
6. The reduced router has about 6,400 cells against the planned 5,000. It already uses the smallest flit, buffers and channel count of the design, and signoff allows 7,500.
7. The memory-current upper bound (run record "Router memory currents") leaves out leakage, short-circuit current and the peak within a cycle, and rests on an estimate of the array's own switched capacitance.
8. The tool times the slow, typical and fast corners as the judge does, but does not mirror pulse width, minimum period or clock skew, since straps stay off clock nets.
9. The selection's candidate stamps take most of a run: about four minutes for 5,000 candidates on the reduced router and over a quarter of an hour for 3,700 on the full one, on a loaded machine. The run file caps the candidates, and the selection often stops on its time cap rather than on the benefit floor.
10. An unfixable proof is decided in the tool's model only. Writing each proof state as its own database and having signoff judge it, as the specification asks before a cell is listed, is not built. No run so far has listed a cell.
11. CI's end-to-end part takes the reduced router through the whole stock flow, which runs past CI's 20-minute aim.
12. The full start misses three sign-off limits as the stock flow left it (run record "Router start at full size"): setup by 12.7 ps at the slow corner on 6 of 8,257 endpoints in both modes, clock-pin slew at 64.3 ps against 60 ps on 7 pins at the typical corner, and input-pin slew at 320.9 ps against 320 ps on 6 pins at the slow corner. The tool's timing bar is "no worse than the start", so these stay as they are; closing them belongs to the block's flow, not to the tool.
