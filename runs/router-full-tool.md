# Tool on the full router

`pdnaugment run` on the frozen full router start (run record "Router start at full size"), with the committed
`tests/cases/router/full.run.toml` (three rounds, 55 minutes, the whole free-track pool), its output folder moved
under build/trials. Every figure in the tables is signoff's, from fresh processes with one `--out` folder each:
`--only ir` for each variant, `--only timing,routing,grid,frozen`, `--only drc` and `--only lvs` on the output
and its GDS streamed again from the database. The start's and the baseline's folders are those of the start record.

## Run of commit 47a44db (build/trials/full_augment8)

The same run with the fix for the M5 bends below. It took 2,173 s on 10 shared cores, in two rounds as before (the
first failed recovery at the slow corner by 1.2 ps and reverted 228 candidates), and added 3,454 straps (1,000 on
M3, 167 on M4, 803 on M5, 711 on M6, 773 on M7; 1,625 VDD and 1,829 VSS) and 35,355 vias. The replay gave the same
125,135 shapes and wires. From `python3 -m pdnaugment.bars` over the eight `ir` folders and the two timing runs:

    | drop 25% below start | func-upper VDD | 47.8 -> 29.1 mV (39.1%) | met |
    | drop below baseline | func-upper VDD | 29.1 vs 30.7 mV | met |
    | drop 25% below start | func-upper VSS | 53.2 -> 33.1 mV (37.8%) | met |
    | drop below baseline | func-upper VSS | 33.1 vs 39.8 mV | met |
    | cells over budget | func-upper | 2894 cells over 33.9 mV, worst 39.4 mV at clkbuf_5_0__f_clk_router | MISSED |
    | cells over budget | aux-upper | 968 cells over 33.9 mV, worst 36.3 mV at clkbuf_leaf_187_clk_router | MISSED |
    | timing | setup/func/SS | WNS -0.0127 -> -0.0128 ns, TNS -0.0263 -> -0.0271, failing 6 -> 6 | met |
    bars: 66 met, 2 missed

Every drop figure and cut is the same as in the run below to 0.1 mV; the cells over budget are 2,894 (func-upper) and
968 (aux-upper), none in the zero-memory variants. `drc` now passes every judged rule (`PASS drc 3 of 3 items`), with
20,405 stock-kind markers in the deck's 40 windows against 17,716 on the start. `lvs`, `grid`, `routing`, `frozen`
and `parasitics` pass. `slack`, `electrical` and `clocks` fail as on the start and by the same items: setup at the
slow corner on the start's 6 endpoints, the start's 6 pins over the slew limit, and the start's 7 clock pins over
60 ps (64.355 against 64.331 ps).

### Recount at the corrected block budget

The block budget is 33.2 mV once the level-above share is worked from this block's own feed (the specification's
"Supply", design review R18). Counted again from the same judged voltage files with `pdnaugment.bars.instance_drops`:

| variant | start | baseline | tool, commit 47a44db |
| --- | --- | --- | --- |
| func-zero | 23,821 | 37 | 0 |
| func-upper | 37,926 | 21,575 | 4,352 |
| aux-zero | 18,223 | 0 | 0 |
| aux-upper | 36,739 | 15,932 | 2,252 |

The worst cells (39.4 mV in func-upper, 36.3 mV in aux-upper) are unchanged, so the output misses the bar by 6.2 mV
and 3.1 mV at the worst cell.

## Run of commit 13139b2 (build/trials/full_augment7)

The tool ran for 2,163 s on 10 cores while other runs shared the machine: 350 s of input checks and reference
timing, 340 s to generate, space, couple and pair 65,835 candidates, then two rounds of selection and re-timing. It
added 3,469 straps (997 on M3, 171 on M4, 802 on M5, 722 on M6, 777 on M7; 1,646 VDD and 1,823 VSS) and 35,431
vias. Round 1 failed the recovery WNS at the slow corner by 1.2 ps, traced to the reset tree; 228 candidates beside
it went back, its nets got half the coupling budget, and round 2 held every figure. The replay on a fresh copy gave
the same 125,226 shapes and wires.

| variant | net | start | baseline | tool | cut |
| --- | --- | --- | --- | --- | --- |
| func-zero | VDD | 34.6 mV | 22.3 mV | 21.2 mV | 38.7% |
| func-zero | VSS | 38.3 mV | 28.7 mV | 24.2 mV | 36.8% |
| func-upper | VDD | 47.8 mV | 30.7 mV | 29.1 mV | 39.1% |
| func-upper | VSS | 53.2 mV | 39.8 mV | 33.1 mV | 37.8% |
| aux-zero | VDD | 34.8 mV | 22.4 mV | 21.8 mV | 37.4% |
| aux-zero | VSS | 33.2 mV | 24.8 mV | 20.8 mV | 37.3% |
| aux-upper | VDD | 48.0 mV | 30.9 mV | 29.7 mV | 38.1% |
| aux-upper | VSS | 48.0 mV | 36.0 mV | 29.8 mV | 37.9% |

| variant | cells over 33.9 mV: start, baseline, tool | worst cell: start, baseline, tool |
| --- | --- | --- |
| func-zero | 21,976, 6, 0 | 48.4, 35.4, 29.4 mV |
| func-upper | 37,463, 20,475, 2,863 | 67.8, 48.3, 39.4 mV |
| aux-zero | 16,355, 0, 0 | 44.4, 31.0, 26.4 mV |
| aux-upper | 36,232, 14,081, 943 | 61.4, 43.9, 36.3 mV |

Every net's worst drop is cut by 37% to 39% and lies below the baseline in every variant, by 0.6 to 6.7 mV. The
upper memory case still leaves 2,863 and 943 cells over the block budget, against the specification's few listed
unfixable ones, so that bar is missed. The hot-spot report gives all three remaining groups the reason "timing":
around the bottom-left VSS corner, the top-right VDD corner and the top-left corner, 155 to 253 candidates nearby were
refused for slack, that is, by the coupling budget of the clock and critical nets that they would cross.

The tool's model read 29.02 and 32.99 mV for func-upper, against the judge's 29.1 and 33.1 mV.

Timing against the start's judged run: setup at the slow corner went from -12.657 to -12.809 ps in both modes
(0.15 ps, under the 1 ps resolution), its total from -26.28 to -27.05 ps over the same 6 failing endpoints (within
the 6 ps that the bar allows), and the same 6 pins break the slew limit (0.321 against 0.3209 ns at the worst).
`python3 -m pdnaugment.bars` over the eight `ir` folders and the two timing runs met all 48 timing bars and 18 of the
20 drop bars. From its table:

    | timing | setup/func/SS | WNS -0.0127 -> -0.0128 ns, TNS -0.0263 -> -0.0271, failing 6 -> 6 | met |
    | timing | recovery/func/SS | WNS 0.2763 -> 0.2760 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
    | timing | output_setup/func/SS | WNS 0.0050 -> 0.0048 ns, TNS 0.0000 -> 0.0000, failing 0 -> 0 | met |
    | cells over budget | func-upper | 2863 cells over 33.9 mV, worst 39.4 mV at clkbuf_5_0__f_clk_router | MISSED |
    | cells over budget | aux-upper | 943 cells over 33.9 mV, worst 36.3 mV at clkbuf_leaf_187_clk_router | MISSED |
    bars: 66 met, 2 missed

The `clocks` check fails as it did on the start, on the same 7 clock pins, at 64.355 ps against the start's 64.331 ps
(limit 60 ps). It is outside the timing bar, and the tool does not mirror it (README known issues).

`grid`, `routing`, `frozen`, `lvs` and `parasitics` passed. `drc` failed on one judged rule:

    fail rule/M5.AUX.3: 6 of 'M5 may not bend' at (30.07, 55.64) in router_tile, (30.15, 55.64) in router_tile, (33.18, 1.87) in router_tile and 3 more; stock blocks have none
    note: the deck ran on 40 of the die's 196 windows; --seed draws others
    note: 20424 markers lie in 16 rules that stock blocks break too, and are not judged

The markers sit at strap ends: a V5 tie with a 24 by 288 nm cut has an M5 pad 310 nm long, and at a strap's last
crossing it ran up to 105 nm past the end of a wider M5 strap, so the merged shape bent. The tool now drops such a
stack (specification, Method, step 2; tests/unit/test_pads_inside.py). In the deck's sample of 40 windows, the
stock-kind markers went from 17,716 on the start to 20,424.

## Runs before it, and what each one changed

| run | tool | outcome | cause, and the fix that followed |
| --- | --- | --- | --- |
| 1 | 0e28c4f, pool capped at 6,000 | stopped after 15 minutes in selection | rebuilds and exact reviews at every batch; a guard that refused every crossing of a clock wire (run record "Selection trials on the full router") |
| 3 | 12edde8 | round 1: 294 worse endpoints, 36,000 lost more than 1 ps | 2,560 straps crossed the clock trunks about fifty times each; a coupling budget for clock and critical nets |
| 4 | f96a636, budget 1 um | round 2: 16 worse endpoints and 5 new slew violators, no culprit beside them; output left unedited | capacitance rose beyond the counted crossings; the nets near the slew limit joined the guard, failed rounds halve budgets, the reverted state is timed once more |
| 5 | f96a636 with a 0.25 um budget and the slew guard | three rounds with 30, 18 and 16 worse endpoints, each under 1.2 ps; output left unedited | the endpoint rule was stricter than the timing bar; rounds are now kept when the bar's figures hold, and coupling counts metal up to three layers away |
| 7 | 13139b2 | kept in round 2 (above) | drc: the bend at strap ends, fixed in 47a44db |
| 8 | 47a44db | kept in round 2 (above), `drc` passes | |

Runs 2 and 6 were stopped by hand once an earlier run had shown their fault.

## Not checked

The start's and the baseline's `drc` ran on the same 40 windows only, as signoff samples a die this size. The
unfixable proofs of the remaining cells are decided in the tool's model only, and report no path candidates, since
the candidates near them are refused for slack. `make full` did not run end to end; the steps above ran one by one.

## Picture

The picture `runs/pictures/router_full_added.png` now shows the later output of commit 9f802c0 (run record "Cells
over the budget on the full router: three attempts").
