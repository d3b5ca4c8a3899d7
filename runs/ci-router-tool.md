# Tool on the reduced router

The reduced router (`router_tile_ci`, 6,443 cells after synthesis, two `fakeram7_256x32`, 20 um feed pitch) went through the stock flow with the sources and settings that commit d8accd2 holds (two threshold flavours), on 4 cores. Its routed database was judged by signoff as the start, the owner's baseline was run on it, and `pdnaugment run` of commit 8abb502 with the CI run file (typical corner added, 8,000 candidates, 12 minutes) made the output. Every figure below is signoff's, from a fresh process, one `--out` folder per variant. The bars table is `python3 -m pdnaugment.bars` over those folders.

## Result

| variant | net | start | baseline | tool | cut |
| --- | --- | --- | --- | --- | --- |
| func-zero | VDD | 13.2 mV | 11.2 mV | 9.5 mV | 28.1% |
| func-zero | VSS | 7.5 mV | 7.4 mV | 5.4 mV | 28.0% |
| func-upper | VDD | 15.3 mV | 13.4 mV | 11.3 mV | 26.1% |
| func-upper | VSS | 10.0 mV | 9.8 mV | 7.2 mV | 28.5% |
| aux-zero | VDD | 11.8 mV | 10.0 mV | 8.5 mV | 28.1% |
| aux-zero | VSS | 7.4 mV | 7.3 mV | 5.2 mV | 28.8% |
| aux-upper | VDD | 13.9 mV | 12.2 mV | 10.3 mV | 25.9% |
| aux-upper | VSS | 9.9 mV | 9.7 mV | 7.1 mV | 28.9% |

The worst standard cell (VDD drop plus VSS rise) went from 21.0 to 16.7 mV in func-upper. No cell was over the 33.9 mV block budget at the start, so that bar says nothing on this block. Every slack item of signoff's timing check (setup, hold, output setup and hold, recovery, removal, pulse width, minimum period, at SS, TT and FF in both modes) stayed within 1 ps of the start, with no failing endpoint in either. The worst change was 0.9 ps of output hold at SS. `grid`, `frozen`, `routing`, `drc` and `lvs` passed on the output, whose GDS was streamed again from its database:

    PASS  grid         7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  routing      4 of 4 items passed
    PASS  frozen       5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    bars: 68 met, 0 missed

The deck's markers in rules that stock blocks also break rose from 12,395 on the start to 13,281 on the output. Nearly all are V5.M6.AUX.2, which the deck counts at every V5 cut that is not at an M6 line end, pdngen's own cuts included. The specification's bar of no more markers than the start is therefore missed by 886 markers, and stays listed in the README.

The tool added 107 straps (56 on M7, 43 on M5, 7 on M6, 1 on M3) and 4,395 vias in 659 s. Its own model read 13.28 and 7.52 mV for the start's func-zero VDD and VSS, against signoff's 13.2 and 7.5 mV, and 9.53 and 5.42 mV for the output, against 9.5 and 5.4 mV. The selection stopped on its time cap after eight batches, and one re-timing round found no endpoint worse.

## Again with the selection of commit f96a636

The same start was run again with the tool of commit f96a636 (relative weighting of each net's worst drop, the bulk
phase and the coupling budget) and the committed memory-current file (0.971 mA), into build/trials/ci_augment4, and
judged the same way. `python3 -m pdnaugment.bars` gave 68 bars met and none missed:

| variant | VDD start, baseline, tool | cut | VSS start, baseline, tool | cut |
| --- | --- | --- | --- | --- |
| func-zero | 13.2, 11.2, 6.0 mV | 54.8% | 7.5, 7.4, 4.4 mV | 40.8% |
| func-upper | 15.3, 13.4, 7.0 mV | 54.4% | 10.0, 9.8, 5.7 mV | 43.2% |
| aux-zero | 11.8, 10.0, 5.4 mV | 54.2% | 7.4, 7.3, 4.2 mV | 42.9% |
| aux-upper | 13.9, 12.2, 6.4 mV | 53.9% | 9.9, 9.7, 5.6 mV | 43.3% |

The worst cell in func-upper went to 11.6 mV. Every slack, clocks and electrical item passed, as did `frozen`,
`routing`, `grid`, `drc` and `lvs`. The tool added 136 straps (59 on M7, 47 on M5, 23 on M6, 5 on M3, 2 on M4) and
4,862 vias in 205 s, with one re-timing round and no endpoint worse. The stock-kind markers rose from 12,395 to
13,669, which is again more than the start (README known issues).

Between the two runs, the tool's VSS cut on this block had fallen to 23.0% in func-zero (the tool's own model, CI
run of the same day): a first bulk batch without the relative weights took the tracks around the VSS hot spot for
VDD straps. The weights fixed it.

## What failed first

The first output of this block failed `routing` with 235 shorts, nearly all on M3 at 0.54 um steps along added M3 and M5 straps. Those candidates carried via stacks through signal wires and were meant to be legal only once their signal nets were rerouted. Reroutes are not built, so the driver now leaves every such candidate out (2,107 of 7,199 here). The second output then passed `routing` but failed `drc` with three V6 spacing markers. A strap's stack down to the rails sat beside its own tie to the M6 strap it crossed, and their V6 cuts stood under the deck's 45 nm. The driver now drops such a stack from its candidate. The third run, recorded above, is clean.

Before that, the selection had not finished one batch in 40 minutes with 41,924 candidates. The profile put 85% of the time in small dense solves that the BLAS ran on many threads under a loaded machine. One BLAS thread made them nine times faster, and the run file now caps the candidates.

## Not checked

Nothing here is at full size: the full router start was still in the stock flow. The reduced start shows no cell over the budget, so the plan's wish that the start show cells beyond the budget (design review R10) does not hold on this block.

## Picture

`runs/pictures/router_ci_added.png`, drawn by `runs/pictures/draw.py` from the output's DEF and change list, shows the two memories (grey), the stock M5 (blue) and M6 (green) straps and the added straps (red, widened to be seen). Most added metal is vertical M7 and M5 between the memories, where the logic draws its current.
