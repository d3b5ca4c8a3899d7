# Proof states on the reduced router

The reduced router's start has no cell over the 33.9 mV block budget, so its own run writes no proof state. To
take the proof path end to end, the CI run file was copied into a build folder with `budget_mv` lowered from 35.0
to 9.1 mV, a block budget of 8.0 mV, and the output folder moved there. Nothing else changed, and the committed run
file keeps 35.0 mV. `pdnaugment run` of commit e9f7ac8 ran on 4 cores, then `make e2e-proofs` with `E2E_OUT` and `E2E_PROOF_RUNS`
pointing at that folder judged the written proof state by `ir` in all four variants, each in a fresh signoff
process. The output itself was judged the same way, and `python3 -m pdnaugment.bars --budget-mv 8.0 --proofs ...
--proof-runs ...` read both.

## Result

At 8.0 mV most of the block is over the budget. Selection stopped when no candidate fitted the coupling budgets of
the clock nets any more, with 271 straps and 4,712 vias, and one re-timing round found no endpoint worse. The
model left 2,728 cells over the budget in func-upper, in two groups. The proof of each group holds 125 to 127
candidates, 107 or 109 of them over a coupling budget and 7 or 9 refused by the slack guard. With all of them, 480 and
357 cells come under the budget, and without them none do, so those cells are a timing trade-off. The other 1,181
and 710 cells stay over the budget in their proof states and are unfixable in the model. From `hotspots.rpt`:

    Proof 1 (H1, unfixable): 1181 cells, the worst clkbuf_0_clk_aux_regs at 13.0 mV in func-upper. The proof state adds 127 candidates along their current path from the feed pins (11 free, 7 refused by the slack guard, 109 over a coupling budget, 32 of them ripping a signal net) and reaches 11.48 mV against the 8.00 mV budget. Without the metal refused for slack it reaches 13.02 mV. [...] That database lacks 32 candidates of the state whose stacks need a reroute, so it is not a complete proof and cannot list a cell as unfixable.
    H3: 480 cells around _10476_ at (38.88, 49.55) um. The worst drop is 9.4 mV in func-upper (VDD 6.5 mV, VSS 2.9 mV).
        Reason: timing, since the candidates that would help were refused or reverted for slack. Evidence: upper mesh 5.7 of 9.4 mV (60%); refused nearby: timing 23; beside a macro halo; proof 2: 8.0 mV with 127 path candidates, 9.4 mV without those refused for slack, timing.
    Proof 2 (H3, timing): 480 cells, the worst _10476_ at 9.4 mV in func-upper. [...] This is a timing trade-off, not an unfixable cell: with the metal refused for slack the worst cell reaches 8.00 mV, without it 9.43 mV. That metal would touch clknet_3_4__leaf_tile.clk_router (clock or protected, slack 22.9 ps; 5.45 um more coupled length, against a budget of 1.00 um of which the output uses 1.00 um), [...]

The block has 7,865 standard cells in the tool's count, so the specification allows no unfixable cell on it and
one proof state was written, the worst group's. It took 65 s of the 322 s run to build the four proof states as the
judge's solver builds them and to write the one database. The proof database and its change list were judged from
an earlier run of the same code but for the report's wording, whose change lists are the same record for record.

| variant | output, judged worst cell | proof 1 state, judged worst of its cells | its cells still over 8.0 mV |
| --- | --- | --- | --- |
| func-zero | 11.5 mV | 11.1 mV | 493 |
| func-upper | 13.0 mV | 12.4 mV | 912 of 1,181 |
| aux-zero | 10.4 mV | 10.0 mV | 58 |
| aux-upper | 11.9 mV | 11.4 mV | 702 |

The model had put the proof state's worst cell at 11.48 mV. The judged 12.44 mV is higher because the database
lacks the 32 candidates whose stacks rip signal nets: a later run with the code of commit 843b6df, whose change
lists are the same record for record, puts the database as written at 12.49 mV
in the model. The bars script does not count this state as a proof:

    | proof1 | 1181 | judged, but not a proof: 32 candidates that need a reroute are not in its database | worst of its cells func-zero 11.1 mV, func-upper 12.4 mV, aux-zero 10.0 mV, aux-upper 11.4 mV |
    | model proof 3 | 710 | unfixable in the model, no database written | model 10.8 -> 10.2 mV |
    unfixable cells listed from judged proofs: none (at most 0)

The cells-over-budget bar is missed in every variant, with 823, 2,700, 125 and 1,975 cells, as it must be at a
budget that the block was not built for.

## Not checked

The state lacks its 32 ripping candidates, so no complete proof state has been judged, and the call into the
reroute step that would add them has not run, since that step is not on this branch. The timing verdicts rest on
the tool's model alone. The proof path was not run on the full router. The drop rows of the same bars table compare
with the start and baseline judged earlier for the run record "Tool on the reduced router", and are not a result of
this run.
