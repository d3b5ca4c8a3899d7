# Trial of refused metal on the reduced router

The reduced router's start has no cell over its own budget, so its CI run makes no proof and no trial. To take the
trial end to end, the CI run file was copied into the build folder with `budget_mv` lowered from 35.0 to 9.1 mV, a
block budget of 8.0 mV, and every path made absolute, as the run record "Proof states on the reduced router" did. The
start was built again by `make router-ci-start router-ci-vcd` on three cores. `bin/pdnaugment run` of commit 5998e0a
then ran on four cores of a machine loaded 12 to 22 by other work, and took 559 s.

## Result

One re-timing round accepted 231 candidates with no endpoint worse. Its proofs found three timing trade-offs, and the
trial took 81 candidates from their proof states, 9 refused by the slack guard and 72 over a coupling budget. One
trial round of 52 s timed them with no endpoint worse, so the trial state is the output:

    trial: 81 candidates of 3 timing trade-offs, 9 refused by the slack guard and 72 over a coupling budget, are tried on the accepted state
    trial round 1: 81 candidates, 0 worse endpoints; timing holds, so the trial state is kept

| figure, tool's model | accepted state | output (trial state) |
| --- | --- | --- |
| candidates | 231 | 312 |
| cells over 8.0 mV, func-upper | 1,165 | 737 |
| cells of timing trade-offs | 450 | 1 |
| worst instance drop, func-upper | 10.61 mV | 10.34 mV |

Signoff judged the output in fresh processes. `routing`, `grid` and `frozen` pass, and `timing` in both modes at all
three corners, counted against the start's by the strict rule, meets all 48 items. Setup at the slow corner goes from
22.86 to 22.20 ps, which the rule allows since the worst slack stays positive. The replay gives the same 19,361 shapes
and wires and the rerouted net as recorded.

The unfixable part and the trade-off part of the worst group share one proof state, whose two candidates that rip nets
ripped 7 nets. Written twice, the two states took 518 s. Written once and copied, they took 256 s. All 7 nets lie within
the bound of 10, so nothing was left out.

## Reapply onto its own start

`bin/pdnaugment reapply` of the output's list onto the same start, with `tests/e2e/reapply_check.py`, found two faults.
First, the coupling check dropped all 81 trial candidates (340 records), because they are over the budgets by design.
The list now names them in its decisions as `tried`, and reapply does not hold them to the budgets (commit 5c63c97).
Second, with every record kept and the earlier stop standing, the reapply's own trial added 5 more candidates that the
first trial's final proofs had offered, so the output was not the first output. A trial no longer follows a kept state
whose stop stands (commit 5998e0a). Reapplied again, every one of the 5,107 records is kept, the trial is skipped, and
`tests/e2e/same_shapes.py` finds the first output's 19,361 shapes and wires.

## Not run

The full router has not been run with the trial or the bound on the proof states' ripped nets. No trial round here
reverted anything, so the reverts and the second trial round have run only in `tests/unit/test_trial.py`. The proof
states were not judged by `ir`, and the reapply's output was not judged by signoff.
