# The tool on the starts laid out after the RTL mends

The first tool runs on the new starts of the full router and the scratchpad (run record "Test blocks laid out again
after the RTL mends"). They ran on a new machine whose build folder was empty, so both starts were rebuilt first, from
committed files, with `make router-start router-vcd` and `make scratchpad-start scratchpad-vcd` at commit 5017d7f.
Both came out the same bit for bit as the judged new starts: `6_final.odb` sha256 399e0789bae6e4f4 (router) and
9cc5423726b65436 (scratchpad). The router's flow took 2 h 10 min on 10 threads. The scratchpad's took 3 h 31 min on 8
and then 12 threads, and its VCDs 6 minutes more. The two flows shared the machine with each other and with two CI
runs.

The tool ran at commit 8471d1e, which is commit 4a2f628 plus one change: a net with no load now has no slack in the
input's timing. Each block's run started from `make build/<block>/augment/figures.json` as soon as its start was
built. Its judged start and baseline ran beside it, and then `make -k -j3 full-results` for the router. The revised
router was not run: its stock flow, then `reapply`, then `run` would not have finished before this session's landing.

## Full router: 66 bars met, 2 missed

The run took 5,372 s. It ended on the run file's three rounds and the trial of refused metal, with no safety stop. The
output has 4,435 straps, 33,293 vias and 22 rerouted nets. 127 signal nets and 27 of the 475 clock nets had 1 ps of
margin or less and got no coupling budget.

- Rounds 1 and 2 traced no worse endpoint, but both failed the timing bar. In both, output setup WNS at the slow
  corner fell at the `host_rsp_data` ports, from -21.713 ps to -21.780 ps and to -21.774 ps, and in round 2 setup WNS
  also fell by 0.015 ps. After each round the tool took out candidates (71, then 67) and selected again. Round 3 held
  every figure.
- The trial tried 1,517 refused candidates of the four timing trade-offs: 1,120 refused by the slack guard and 397
  over a coupling budget. Its first re-timing found 214 worse endpoints, and the 1,382 candidates beside their paths
  were reverted. The second re-timing kept the other 135.
- The model leaves the group at cell 50887 in the bottom-left corner over the budget: 6,344 cells, 41.68 mV in
  func-upper. With all 884 candidates that could reach it, it would fall to 31.06 mV, but 750 of those were reverted
  by the trial's re-timing, so its verdict is `timing`.

The table is runs/router-bars.md (build/signoff/full). Every drop bar is met, and so are the 48 timing items:

| variant | VDD start -> output (baseline) | VSS start -> output (baseline) | cells over 33.2 mV: start / baseline / output |
| --- | --- | --- | --- |
| func-zero | 35.0 -> 19.6 mV (24.1) | 37.9 -> 26.0 mV (28.9) | 22,461 / 1,549 / 0 |
| func-upper | 48.0 -> 27.2 mV (32.7) | 52.7 -> 36.4 mV (40.1) | 37,744 / 23,395 / 6,428, worst 41.7 mV |
| aux-zero | 34.8 -> 20.1 mV (23.8) | 32.7 -> 22.4 mV (24.9) | 16,461 / 0 / 0 |
| aux-upper | 47.8 -> 27.7 mV (32.4) | 47.6 -> 32.5 mV (36.0) | 36,362 / 18,553 / 2,755, worst 37.3 mV |

The start's and the baseline's cell counts are those of the run record "Test blocks laid out again after the RTL
mends", whose databases these are. Setup at the slow corner went from -4.313 to -4.297 ps (TNS -8.26 to -7.41 ps, 3
endpoints failing), and output setup from -21.713 to -21.666 ps. `frozen`, `grid`, `routing`, `drc` and `lvs` pass on
the output. `slack` and `electrical` fail on the start's own items, as they do on the start. The landing check finds
no added shape on M7 or V6 over a feed pin (13,855 added shapes on those layers). The replay is judged the same
(section "Replay").

The judged trade-off state `trade1` (836 of the 884 candidates; the other 48 need reroutes beyond its 10 ripped nets)
brings the corner down to 31.9 mV in func-upper and 28.6 mV in aux-upper. It costs setup at the slow corner: WNS -4.31
to -4.97 ps, and `core.out_flit[146]` and `core.out_flit[2]` newly fail by 2.9 and 1.3 ps. Recovery's worst slack
falls by 1.8 ps (build/signoff/full/proofs/trade1-timing.md). So on this netlist the corner cannot be fixed within the
timing bar, at least not with the candidates that the tool generates. The timing re-check of the trial's full set
(`timing.compare` on trial1's re-timing against the reference) shows which endpoints that metal slows:
`ni.filled[188]` at the slow corner went from -3.2 to -12.3 ps, and `host_rsp_data[11]` from -21.7 to -23.4 ps. Those
endpoints lie away from the corner: `ni.filled[188]` at (23.9, 106.4) um, and `core.out_flit[146]` and
`core.out_flit[2]` at about (35, 63) and (40, 66) um. The corner's worst cell, `hold11023`, is at (15.7, 3.2) um.
Which nets of those paths the corner's metal meets was not traced. On the frozen start, before the mends, the same
corner met the bar at commit eccea15, after the trial kept 381 of 672 refused candidates.

`runs/pictures/router_full_new_start_hotspots.png` sets the start beside the output in func-upper. The cells left over
the budget fill the bottom-left part of the core, where almost no strap was added. Drawn by

    $PYTHON_EXE runs/pictures/draw.py build/router/augment/augmented.def build/router/augment/changes.jsonl \
        runs/pictures/router_full_new_start_hotspots.png \
        "Full router, new start, func-upper: cells over the block budget at the start and on the tool's output" \
        --before build/router/results/asap7/router/base/6_final.def build/signoff/full/start-func-upper \
        --after build/signoff/full/output-func-upper --budget-mv 33.2

## Scratchpad, attempt 4: no edits written

The run took 2,597 s and wrote the input with no edits. 5,706 signal nets and 80 of 226 clock nets got no coupling
budget. The selection stopped on its cap of 500 reviewed candidates after 305 chosen (attempt 3 chose 1,805), and the
selection's worst figure went only from 58.51 to 58.15 mV (the model's worst cell of the input is 55.1 mV in
func-upper).

- Round 1 (304 candidates): 6 worse endpoints. Hold WNS fell by 0.001 ps at every corner and hold TNS by 1.5 to 2 ps
  at the slow and typical corners, and 7 candidates were reverted.
- Round 2 (488 candidates): no worse endpoint, but setup WNS at the slow corner fell from -127.162 to -127.179 ps at
  `banks[22].data[8]` in both modes. No chosen candidate lay beside a worse path, so no round was kept.

Cause of round 2's fall: the extraction puts 0.004 fF more on `_12877_` (6.356 to 6.361 fF). That net lies on the
worst path and had no coupling budget. The metal is the M3 strap `VSS:M3:357:149026-149594`, whose wire lies 0.09 um
across from the net's M3 wire. The selection counts coupling only out to the layer's spacing plus one track pitch
(0.054 um on M3), so it never saw this strap. The extractor couples farther. (The path's other 22 nets, its launching
clock tree among them, kept their capacitance; the capturing clock's nets were not compared.) The next fix would count
coupling to the nets with no budget out to the extractor's reach. It was not made or run.

The last proof call found 7,888 cells over the budget in 7 groups, and the log counts 3 `unfixable`, 6 `timing` and 5
`fixable` verdicts. The worst group, at cell 9321, stays at 49.2 mV with all 2,220 candidates that could reach it,
1,431 of them refused by the slack guard. The proof states proof1 to proof3 and trade1 were written but not judged,
and the output, being the start, was not judged again. The judged start and baseline figures are those of the run
record "Test blocks laid out again after the RTL mends". The rebuilt start's four `ir` runs and layout checks ran
again (build/signoff/scratchpad); they were not compared number by number with that record.

## Replay

`replay` of the change list onto a fresh copy of the start was judged alike, and `tests/e2e/same_result.py` found the
output's and the replay's judged runs the same in all five (four `ir` variants and the checks). The landing check
passes on the replay too. `make -k -j3 full-results` exited with status 2, because two bars were missed.
