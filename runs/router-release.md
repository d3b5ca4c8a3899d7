# Release 1.0 on the full router

`make full` ran from a clean clone of commit 66fa016 (the tool at version 1.0) with an empty build/ folder, in the
background of a machine that also carried a CI rehearsal, whole-die DRC runs and, later, its own eight judged runs
side by side. It rebuilt the full router's start from committed RTL, judged it by `ir` in four variants and by its
timing checks, built and judged the owner's baseline, ran the tool, replayed its change list onto a fresh copy, judged
the output and the replayed copy alike, compared the two, ran the landing check on all four databases and wrote the
bars. The tool's code at 66fa016 is that of commit 9f802c0 (run record "Cells over the budget on the full router: three
attempts") with only its version number changed.

## The rebuilt start against the frozen one

The rebuilt start is the frozen start. Every stage's database from synthesis to the final one has the same sha256 as
the frozen stage databases under build/router, and so have the final DEF and netlist. The SPEF differs in its date line
only, and the GDS in its date stamps only (KLayout's layout comparison finds them equal). The synthesised Verilog
differs in its `src` attributes, which name the build folder.

| file | frozen start | rebuilt start |
| --- | --- | --- |
| 6_final.odb | f8fe67b0c32941b8 | f8fe67b0c32941b8 |
| 6_final.def | e60b06a63a166b03 | e60b06a63a166b03 |
| 6_final.v | a6116f63348edf28 | a6116f63348edf28 |
| 4_cts.odb | 84d5d29e654f92e9 | 84d5d29e654f92e9 |
| 6_final.spef | 0cd34c495b167f10 | e4b3ca1a6d736413 (date line) |

The workloads and memory views are byte for byte those of the frozen start too. The judged figures are those of the
start record (run record "Router start at full size") to the last digit: 48,715
standard cells; setup at the slow corner -12.657 ps on 6 of 8,257 endpoints (26.28 ps in all) in both modes; clock-pin
slew 64.331 ps on 7 pins; 6 input pins over the 320 ps slew limit; and, by variant, worst drops and cells over the
33.2 mV block budget as below. The stock flow took 166 minutes on 10 cores (tree stage 42, global route 69, detailed
route 40), against 216 when the frozen start was built on a more loaded machine.

## Bars

| bar | where | figures | verdict |
| --- | --- | --- | --- |
| drop 25% below start | func-zero VDD | 34.6 -> 19.3 mV (44.2%) | met |
| drop below baseline | func-zero VDD | 19.3 vs 22.3 mV | met |
| drop 25% below start | func-zero VSS | 38.3 -> 22.0 mV (42.6%) | met |
| drop below baseline | func-zero VSS | 22.0 vs 28.7 mV | met |
| cells over budget | func-zero | 0 cells over 33.2 mV, worst 26.0 mV | met |
| drop 25% below start | func-upper VDD | 47.8 -> 26.6 mV (44.4%) | met |
| drop below baseline | func-upper VDD | 26.6 vs 30.8 mV | met |
| drop 25% below start | func-upper VSS | 53.2 -> 30.2 mV (43.2%) | met |
| drop below baseline | func-upper VSS | 30.2 vs 39.8 mV | met |
| cells over budget | func-upper | 478 cells over 33.2 mV, worst 35.1 mV at clkbuf_leaf_364_clk_router | MISSED |
| drop 25% below start | aux-zero VDD | 34.8 -> 20.1 mV (42.2%) | met |
| drop below baseline | aux-zero VDD | 20.1 vs 22.4 mV | met |
| drop 25% below start | aux-zero VSS | 33.2 -> 18.9 mV (43.1%) | met |
| drop below baseline | aux-zero VSS | 18.9 vs 24.8 mV | met |
| cells over budget | aux-zero | 0 cells over 33.2 mV, worst 23.5 mV | met |
| drop 25% below start | aux-upper VDD | 48.0 -> 27.3 mV (43.1%) | met |
| drop below baseline | aux-upper VDD | 27.3 vs 30.9 mV | met |
| drop 25% below start | aux-upper VSS | 48.0 -> 27.1 mV (43.5%) | met |
| drop below baseline | aux-upper VSS | 27.1 vs 36.0 mV | met |
| cells over budget | aux-upper | 0 cells over 33.2 mV, worst 31.9 mV | met |

Cells over the 33.2 mV block budget (VDD drop plus VSS rise, from the judged voltage files), and the worst cell:

| variant | start | baseline | output |
| --- | --- | --- | --- |
| func-zero | 23,821, 48.4 mV | 37, 35.4 mV | 0, 26.0 mV |
| func-upper | 37,926, 67.8 mV | 21,595, 48.4 mV | 478, 35.1 mV |
| aux-zero | 18,223, 44.4 mV | 0, 31.0 mV | 0, 23.5 mV |
| aux-upper | 36,739, 61.4 mV | 15,946, 43.9 mV | 0, 31.9 mV |

The fixed baseline is judged by `ir` here for the first time. Against its first build it leaves 21,595 cells over the
budget in func-upper instead of 21,575, and its VDD drop there is 30.8 mV instead of 30.7 mV.

The 48 timing items (setup, hold, recovery, removal, pulse width, minimum period and the port checks, in both modes at
three corners) are all met. Setup at the slow corner goes from -12.66 to -12.56 ps on the same 6 endpoints (26.3 to 25.4 ps
in all), and the largest loss of any item is 0.6 ps, on output setup at the typical corner (141.3 to 140.7 ps). The whole table, with the proofs'
figures, is runs/router-bars.md, written by `python3 -m pdnaugment.bars` from this run's judged folders:

    bars: 67 met, 1 missed
    unfixable cells listed from judged proofs: none (at most 4)

The owner's baseline, judged with the same checks, passes `frozen`, `grid`, `routing`, `drc` and `lvs`, and costs
0.45 ps of setup at the slow corner (-13.10 ps on the same 6 endpoints, 26.7 ps in all), 11 input pins over the slew
limit against 6, and clock-pin slew of 64.359 ps against 64.331 ps. The tool's output has 5 input pins over the limit
and clock-pin slew of 64.356 ps. `clocks` and `electrical` fail on all three as on the start.

## Run

| step (started at 01:52) | finished | minutes |
| --- | --- | --- |
| stock flow, from synthesis to the final report | 04:38 | 166 |
| memory views and the two workloads | 04:48 | 10 |
| the tool (one round; 3,464 straps, 37,763 vias, no reroute kept) | 05:21 | 33 |
| replay, shape comparison, both GDS streams | 05:24 | 3 |
| start, baseline, output and replay judged, 20 signoff runs up to eight at a time, from 04:48 beside the tool | 06:10 | 82 |
| all | 06:10 | 258 |

The tool made the same eleven bulk batches as the run of commit 9f802c0, with the same figures after each. Its
selection then reached its time cap of 9 minutes 10 s, which is counted on the wall clock: the bulk batches took 368 s
here against 145 s there, since eight judged runs of the start and the baseline shared the machine. The selection
therefore skipped its widening pass, which had taken the corner's worst cell from 36.8 to 34.9 mV in the model at
9f802c0, and kept 3,464 straps with no strap widened. The model then left 393 cells over the budget in func-upper, and
the judge 478, against 259 and 317 at 9f802c0. Every other variant has none in both runs. The change list is, record
for record, that of the run of commit 87e939d (build/trials/att6), whose widening was refused for another reason and
whose output the judge also left at 478 cells.

    selection stopped (time) after 11 rounds with 3469 candidates
    proof 1: 380 cells, worst 34.90 mV in func-upper at cell 49555; proof state 28.39 mV with 779 candidates
      (60 free, 19 reroute, 115 guard, 585 coupling), 34.86 mV with the 79 allowed ones: timing
    reroutes: 6 nets of 5 candidates, 0 routed, 3 failed, 5 candidates dropped, 5 router sessions (0 retried)

## Replay

The change list replayed onto a fresh copy of the start gives the same 127,553 shapes and wires
(`tests/e2e/same_shapes.py`), and the replayed copy, judged as the output is, comes to the same result in every check
and every instance's voltage (`tests/e2e/same_result.py`): `same` for the four `ir` variants and for the layout and timing checks.

## Layout checks

| check | start | baseline | output | replay |
| --- | --- | --- | --- | --- |
| frozen | | pass | pass | pass |
| grid | pass | pass | pass | pass |
| routing (the router's checker over the whole die) | pass (by hand, see below) | pass | pass | pass |
| drc (40 of 196 windows) | pass | pass | pass | pass |
| lvs | pass | pass | pass | pass |
| landings (no added shape or signal wire on M7 or V6 over a feed pin) | pass | pass | pass | pass |

The whole-die DRC from M2 up ran on the baseline of this run and on the output of this run (run record "Whole-die
DRC of the full router"): no new marker of a rule that signoff judges on either, the output's new markers being its V5 cuts (13,791) and two M4.S.4 line ends beside an added M4 strap.

## What failed or went unchecked

- The start's layout checks did not run inside `make full`. Its recipe wrote the list of checks with literal commas
  inside a make `call`, which cut it to `timing` alone. `routing`, `grid`, `drc` and `lvs` of the start were run by
  hand from the same checkout into build/signoff/full/start-layout, and `routing`, whose checker was killed there when
  the machine ran out of memory, once more into build/signoff/full/start-routing. The recipe is fixed after 66fa016.
- `make full` exited with status 2 at 06:10, because the bars script exits 1 on the missed bar, and make then started
  no further target. The comparison of the replayed copy's judged result with the output's therefore ran by hand, with
  `tests/e2e/same_result.py` as fixed after 66fa016 (the `drc` items of 66fa016's run name their own folders, which
  the first version counted as a difference). `make full` now runs with `-k`.
- The cells-over-budget bar is missed in func-upper, with more cells than in the run of 9f802c0, for the reason above.
- No proof state was written, since the only group that the model could not fix is a timing trade-off, so none was
  judged.
- The whole-die run of the deck's front-end rules on the start had not finished when this record was written.
