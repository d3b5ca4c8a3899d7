# The tool on the scratchpad

`pdnaugment run tests/cases/scratchpad/full.run.toml` on the frozen start (run record "Scratchpad frozen start"),
by `make scratchpad-results`, which then replays the change list onto a fresh copy, compares the two shape by shape,
and judges the output and the replay in fresh signoff processes. Block budget 33.7 mV.

## Attempt 1: commit 990e8e0's tool, no edits written

Started at 18:06 on 2026-12-24, beside the baseline's build and judging, with the run file's default model margin
(the margin of 2.4 mV was set after this run). The run took 46 minutes to its last proof and was stopped there, before
its report was written.

- Selection: 41,081 candidates (11,555 of them need a reroute of 11,760 signal nets), 700,371 conflicting pairs.
  In the first call the model's worst cell went from 59.05 mV after the first batch to 57.97 mV with the widening
  pass, and the summed excess over the budget from 21,064 to 13,167 mV; 1,860 candidates were chosen. The selection's
  grafted networks read the worst cell about 6% above the exact build's 55.64 mV (known issue 11).
- Proofs: the corner group at cell 40947 (bottom of the core, 729 to 828 cells) stays over the budget with every
  candidate that could reach it (54.4 mV, then 52.0 mV), so it is unfixable in the model; four more groups likewise.
- Reroutes: rounds 1 to 3 asked 6 nets each; 6, 3 and 4 routed clean, and 5 failed the checks against the whole die
  (spacing or shorts on M3 with the supply's wiring at x 15 to 17 um and x 43 um near the top edge), each restored.
- Re-timing: round 1 found 2 worse endpoints, rounds 2 and 3 eight each, and each revert took 816, 380 and 307
  candidates out. Round 4 (the state after the last reverts, 1,093 candidates) had no worse endpoint but was not
  accepted, so the output was the input with no edits.

Cause: timed again against the tool's own reference (`timing.compare` on build/scratchpad/augment-attempt1/work/
round4), the state failed only hold WNS and TNS at all three corners in both modes, by 0.047 to 0.071 ps of WNS
(for example -33.034 to -33.081 ps at the slow corner, TNS -1.2972 to -1.2996 ns). The start already fails those
checks (59 to 67 endpoints, from the DMA's output registers to `dma_rsp_data`), and no endpoint lost a picosecond, so
none counted as worse and no path was traced to a culprit. The strict timing rule counts any fall of WNS or TNS as
printed. The clock nets above those capture registers had kept the 1 um floor of coupling budget that the
specification gives a clock net without slack to spare.

Fix (commit 3c6f025): a clock net whose margin is negative, that is, above a check that already fails, gets no
coupling budget at all (specification, "Timing"; `tests/unit/test_clock_budgets.py`, seen to fail on the old code).
On the scratchpad this takes 74 of its 232 clock nets.

## Attempt 2: commit 3c6f025, margin 2.4 mV

Started at 19:05 on 2026-12-24 on an otherwise idle machine (the make that started it was stopped by hand once the
tool ran, so that its judging could start with more jobs; the tool went on alone). 154 of the 232 clock nets got
budgets of 1.4 to 20 um and 74 none.

| round | candidates | re-timing | reverted | reroutes asked, routed clean, failed (router time) |
| --- | --- | --- | --- | --- |
| 1 | 2,052 | 2 worse endpoints; 168 nets near the slew limit lost slew slack, 12 candidates go | 698 | 6 nets of 4 candidates: 4, 1 (net152, M5 spacing), 191 s |
| 2 | 1,680 | 2 worse endpoints; 151 slew nets, 13 candidates | 278 | 6 nets of 5 candidates: 5, 4, 593 s in 13 sessions |
| 3 | 1,695 | 2 worse endpoints; 158 slew nets, 16 candidates | 261 | 5 nets of 2 candidates: 1, 2, 116 s |
| 4 (after the last reverts) | 1,434 | no worse endpoint, not accepted | | none |

The run then wrote no edits and was stopped at 3,274 s (55 minutes) while it wrote its proof states; its judging was
not started, since its output is the start.

Cause: timed again against the reference (build/scratchpad/augment/work/round4), the state fails only
`setup_new_failures` at the slow corner in both modes: `dma.entry_data[360]$_DFF_P_/D`, launched from
`banks[5].ram/rd_out[8]`, went from +0.010 ps to -0.013 ps. No chosen candidate lies beside its data path, whose
nets the revert traced. The bank's clock nets had a margin of 0.01 ps, less than 1 um buys, and so kept the 1 um floor,
which is worth up to 0.6 ps at the specification's rate.

Fix (commit e84996c): a clock net with 1 ps of margin or less gets no coupling budget, the 1 um floor is gone
(`tests/unit/test_clock_budgets.py`, seen to fail on the code of attempt 2).

## Attempt 3: commit 490844c, the start laid out after the RTL mends, no edits written

Started at 08:08 on 2026-12-25 by `make scratchpad-results` beside the full router's tool run, on the start of the
run record "Test blocks laid out again after the RTL mends" (block budget 33.6 mV, safety stop now 120 minutes).
143 of 226 clock nets got budgets, 80 none.

| round | candidates | re-timing | reverted | reroutes asked, routed clean, failed |
| --- | --- | --- | --- | --- |
| 1 | 1,805 | 14 worse endpoints; 3 slew nets, 2 candidates | 819 | 6 nets of 2 candidates: 6, 0 |
| 2 | 1,373 | 14 worse endpoints | 350 | 6 nets of 4 candidates: 4, 3 |
| 3 | 1,366 | 12 worse endpoints; 3 slew nets, 0 candidates | 323 | 6 nets of 3 candidates: 1, 2 |
| 4 (after the last reverts) | 1,043 | no worse endpoint, not accepted | | none |

The output was the input with no edits, written after 2,048 s; its judging was stopped.

Cause, timed again against the run's reference (build/scratchpad/augment-attempt3/work/round4): three kinds of fall,
none of the picosecond that traces a path.

- Setup WNS at the slow corner fell from -127.162 to -127.178 ps at `banks[22].data[8]`, whose path nets were
  guarded with the 1 um coupling budget that every guarded data net kept.
- Hold WNS fell by 0.001 ps at every corner at `dma.dma_rsp_data[52]`, and 364 hold endpoints lost up to 0.12 ps
  at the slow corner. `report_checks` on both states for `dma.dma_rsp_data[62]`: the capture clock arrived 0.01 ps
  later, and the data path was 0.12 ps faster, because the extraction lowered the capacitance of
  `dma.out_data[62]`'s output net from 3.873 to 3.864 fF and of the next net from 0.553 to 0.548 fF. The
  specification held that added metal only slows a data net, so hold paths were not guarded.
- Slew at the typical corner: net `_15035_`, 0.064 ps inside its limit in the reference, got three new violators
  (at most 0.19 ps over). It was guarded with the same 1 um budget.

Fix (commit 4a2f628): a signal net with 1 ps of margin or less in some mode and corner, its setup or hold slack at
its driver or the slew slack of a pin within 30 ps of the limit, is guarded and gets no coupling budget, as a
clock net with that margin already gets none (`tests/unit/test_spent_nets.py`, seen to fail on the code of this
attempt). On this start that is 5,706 signal nets (281 by slew); on the full router's new start 127.

## Attempt 4: commit 8471d1e, new start, no edits written

The fix of attempt 3 ran, and the output was again the input with no edits. Round 2 lost 0.017 ps of setup WNS at
the same endpoint, through 0.004 fF that an M3 strap 0.09 um away added to a path net with no budget. That is beyond
the one track within which the selection counts coupling. The run and its cause are in the run record "The tool on
the starts laid out after the RTL mends".

## What the model says about the cells over the budget

In both attempts the selection's first call chose about 2,000 candidates and left the group around cell 40947 at the
bottom of the core over the budget even with every candidate that could reach it (attempt 2: 51.84 mV with 1,016
candidates, 562 of them refused by the slack guard and 237 over a coupling budget), so the model calls it unfixable;
four more groups likewise (cells 40974, 40977, 40870 and, in aux-upper, 9210). The specification allows at most two
listed unfixable cells on the scratchpad. The input's hot-spot report (`analyse` on the start,
build/scratchpad/analyse/hotspots.rpt) gives the reasons: the worst spot, 937 cells around
`clkbuf_leaf_140_arbiter.clk` at (79.2, 47.9) um, 55.6 mV, lies mostly in the M1 and M2 rails between stacks (the
upper mesh carries 15.4 mV of it) beside a bank's halo; four spots along the bottom and left edges are `feed`, with
68% to 86% of their drop in the upper mesh between the feed pins and the cells. Neither attempt reached a judged
output, so these figures are the model's.

## Run time

Both runs took 55 minutes to their last proof, against the hour: about 17 minutes to the first re-timing (snapshot,
reference extraction and timing 4.5 minutes, selection and proofs about 10), each re-timing 3 to 3.5 minutes, and
reroutes up to 10 minutes a round. The run file's safety stop is at 55 minutes, so the trial of refused metal, which
follows an accepted round, would have run past it.
