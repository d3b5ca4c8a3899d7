# Test blocks laid out again after the RTL mends

The RTL mends of the test blocks change every netlist: resets that assert and release on the clock of the logic
they clear (scratchpad, commits 1f5f8e7 and 73be944; router, commit f0e387c) and a round-robin pointer per class
at each switch stage of the revised router (commit 5a86179). Each block was therefore taken through its stock flow
again, with the flow settings, hooks and floorplans of its frozen start. The constraints changed only where the RTL
did: the router's `func.sdc` bounds the inputs of the two new reset synchronisers (`link_reset`, `host_reset`) as
it bounds the FIFO pointer synchronisers, and the scratchpad's reset comment was corrected. All runs shared one
machine of 15 cores with each other and with judged runs.

| block | flow at commit | run time, threads | detailed routing | 6_final.odb sha256 |
| --- | --- | --- | --- | --- |
| reduced router | f0e387c | 16 min, 3 | clean | bada4b20c966b1aa |
| reduced revised router | f0e387c | 24 min, 3 | clean, `kept.py compare`: same floorplan | 8c6e98145dd89356 |
| full router | f0e387c | 2 h 17 min, 10 (tree 24 min, global route 81, detailed route 21) | clean | 399e0789bae6e4f4 |
| scratchpad | 73be944 | 2 h 42 min, 8 then 12 (tree 15 min, global route 65, detailed route 74) | clean after 17 iterations | 9cc5423726b65436 |
| revised router | f0e387c, from the new router's 3_place.odb | tree 42 min, global route 84, detailed route 17 (third run), 10 | clean, `kept.py compare`: same floorplan | 96ed744db7f7bab4 |

The scratchpad's detailed routing now ends clean. The frozen start's five M2 markers, which its 30-iteration cap
left, do not come back on this netlist.

## Memory currents

`tests/cases/router/flow/memory.py` on each new start's SPEF and netlist, before its upper case was judged:

| block | master | frozen start | new start |
| --- | --- | --- | --- |
| full router (850 ps) | fakeram7_256x34 | 1.286 mA | 1.272 mA |
| full router (850 ps) | fakeram7_256x32 | 0.971 mA | 1.008 mA |
| scratchpad (1000 ps) | fakeram7_256x32 | 1.458 mA | 1.674 mA |

The scratchpad's banks drive 1,419 fF of read-data wiring against 1,111 fF on the frozen start. The revised router
keeps the first router's bounds, as it did before. The reduced routers' files keep 0.971 mA, above the 0.835 mA that
their own new starts give.

## Judged starts

`ir` in four variants, each in a fresh signoff process, and `timing`, `routing`, `grid`, `drc` and `lvs` in one
more (make targets of the `full.mk` and `scratchpad.mk` rules, build/signoff/full and build/signoff/scratchpad).
The cell figure is VDD drop plus VSS rise per standard cell, read from the voltage files by `pdnaugment.bars`.
Budgets: 33.2 mV on the routers (the level-above share stays 1.8 mV: func-upper draws 24.18 mW of logic and
10.32 mW of memories on the full router, 1.74 mV, and 23.76 mW of logic on the revised router, 1.72 mV), 33.6 mV on the scratchpad (section "Level-above share").

| block | variant | worst VDD drop | worst VSS rise | worst cell | cells over the budget |
| --- | --- | --- | --- | --- | --- |
| full router | func-zero | 35.0 mV | 37.9 mV | 48.60 mV | 22,461 |
| full router | func-upper | 48.0 mV | 52.7 mV | 68.11 mV | 37,744 |
| full router | aux-zero | 34.8 mV | 32.7 mV | 43.87 mV | 16,461 |
| full router | aux-upper | 47.8 mV | 47.6 mV | 61.18 mV | 36,362 |
| revised router | func-zero | 34.7 mV | 37.5 mV | 49.16 mV | 22,317 |
| revised router | func-upper | 47.9 mV | 52.3 mV | 68.61 mV | 38,330 |
| revised router | aux-zero | 34.7 mV | 33.3 mV | 44.38 mV | 18,293 |
| revised router | aux-upper | 48.1 mV | 48.1 mV | 62.84 mV | 37,273 |
| scratchpad | func-zero | 18.2 mV | 16.0 mV | 32.56 mV | 0 |
| scratchpad | func-upper | 28.5 mV | 40.6 mV | 55.83 mV | 3,505 |
| scratchpad | aux-zero | 17.6 mV | 15.4 mV | 32.55 mV | 0 |
| scratchpad | aux-upper | 27.7 mV | 38.5 mV | 52.53 mV | 2,315 |
| reduced router | func-upper | 14.4 mV | 11.5 mV | 25.90 mV | 0 (33.9 mV) |
| reduced revised router | func-upper | 14.7 mV | 11.9 mV | 26.47 mV | 0 (33.9 mV) |

Checks, as the stock flow left each start:

| block | passes | misses |
| --- | --- | --- |
| full router | grid, routing, drc, lvs, clocks, corners, parasitics, sdc, constrained, exceptions; `crossings`, `structure`, `gatesim`, `equiv` and `rtl` too | setup at the slow corner by 4.3 ps on 3 of 8,265 endpoints and output setup by 21.7 ps on 2 `host_rsp_data` ports, in both modes; input slew 322.6 ps against 320 ps on 6 pins at the fast corner |
| revised router | grid, routing, drc, lvs, clocks, corners, parasitics, sdc, constrained, exceptions; `crossings`, `structure`, `gatesim`, `equiv` and `rtl` too | setup at the slow corner by 2.6 ps on 3 of 8,302 endpoints in both modes; input slew 323.1 ps against 320 ps on 2 pins at the fast corner |
| scratchpad | grid, routing, drc, lvs, corners, parasitics, constrained, exceptions; `crossings` (after commit 0336323), `structure`, `equiv`, `gatesim`, `rtl` | setup at the slow corner by 127.2 ps on 781 of 4,315 endpoints (`dma.slot_tag` to the banks' data registers), hold by 69.3 ps on 71 to 156 endpoints into `dma_rsp_data`, port skew of `clk_core` 54 ps against 50 ps, clock slew 105.8 ps against 60 ps on 34 pins, data slew on 1,244 pins and capacitance on 6 to 10 pins, and `sdc`, which finds the 1000 ps period against the 900 ps target |
| reduced router | every check run: design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, timing, routing, grid, drc, lvs | none |
| reduced revised router | all of those but two at first | `bench` and `mutants`, mended by the bench commits below; `design`, `bench`, `coverage` and `mutants` then pass |

`design`, `bench`, `coverage` and `mutants` pass on the full router, the revised router and the scratchpad
(signoff/NAME.toml, RTL and bench alone). The logic groups that read the new netlists ran at commit 490844c in one
signoff process a block (build/signoff/full/logic2, build/signoff/scratchpad/logic3, build/signoff/rev/logic):
`gatesim` simulated each block's synthesis and final netlists in every bench run from three random power-up states
and from all ones, and passed 12 of 12 items on the full router, 22 of 22 on the revised router and 18 of 18 on
the scratchpad. The scratchpad's start now routes clean, so `routing` and `lvs` pass where
the frozen start failed on its five M2 markers. Its setup and hold misses are larger than the frozen start's (98.7
and 33.0 ps). The worst setup path crosses the core from a DMA slot's tag to a bank's data register; why the new
netlist misses by more was not looked into.

## Owner's baselines

The owner's script, unchanged, on each new start's cells over the budget in func-upper (`make` targets of the same
rules), judged like the start:

| block | variant | worst cell | cells over the budget |
| --- | --- | --- | --- |
| full router | func-zero | 36.40 mV | 1,549 |
| full router | func-upper | 50.38 mV | 23,395 |
| full router | aux-zero | 32.02 mV | 0 |
| full router | aux-upper | 45.30 mV | 18,553 |
| revised router | func-zero | 34.97 mV | 16 |
| revised router | func-upper | 48.22 mV | 21,906 |
| revised router | aux-zero | 33.48 mV | 1 |
| revised router | aux-upper | 44.60 mV | 17,907 |
| scratchpad | func-zero | 31.81 mV | 0 |
| scratchpad | func-upper | 46.23 mV | 2,963 |
| scratchpad | aux-zero | 32.19 mV | 0 |
| scratchpad | aux-upper | 43.93 mV | 966 |
| reduced router | func-zero, func-upper, aux-zero, aux-upper | 19.38, 22.32, 16.97, 20.04 mV | 0 (33.9 mV) |
| reduced revised router | func-zero, func-upper, aux-zero, aux-upper | 20.01, 23.02, 17.47, 20.61 mV | 0 (33.9 mV) |

On the full router the baseline breaks `routing` (2 M4 corner-spacing and 6 M4 end-of-line keep-out markers between
VSS straps and signal wires) and makes timing worse than the start's (setup at the slow corner -4.8 ps on 4
endpoints against -4.3 ps on 3). On the scratchpad it passes `routing`, `drc`, `lvs` and `frozen`, and its setup at
the slow corner fails on 784 endpoints against the start's 781 (WNS -127.0 ps, TNS -23.58 ns against -23.42 ns). On the revised router it passes
`routing`, `drc`, `lvs` and `frozen`, and its setup at the slow corner is worse than the start's (-2.7 ps against
-2.6 ps on the same 3 endpoints). The landing check finds nothing over a feed pin on any start or baseline of the three full-size blocks.

The reduced routers' new starts have no cell over their 33.9 mV budget, so the script straps its 10 um window
around each start's worst cell (`clkbuf_regs_1_clk_aux`, 25.90 and 26.47 mV in func-upper): on each, two M6 and four
or five M5 straps a net with their via stacks (build/router_ci/baseline and build/router_rev_ci/baseline, at commit
490844c, by `baseline/baseline.mk` with the block budget 33.9 mV). Both baselines pass `timing`,
`routing`, `grid`, `frozen`, `drc` and `lvs`, and `ir` in all four variants; the landing check was not run on them.

## Level-above share

The scratchpad's worst variant is func-upper: 16.41 mW of logic (signoff's per-instance power) and 32 x 1.1718 mW of
memories, 53.91 mW or 77.0 mA at 0.70 V. One of the eight sites of a net carries 9.6 mA, 0.68 mV over the site's
70.8 mOhm, so the share of both nets is 1.36 mV, taken as 1.4 mV, and the block budget is 33.6 mV
(`level_above_mv = 1.4` in tests/cases/scratchpad/full.run.toml).

## Failures on the way

- The netlist run that makes the reduced router's workload failed at its first host edge ("host received a response
  that it never asked for"). With resets that assert at the second clock edge, a netlist that starts from power-up
  states can show a response before the reset reaches its registers, which the old asynchronous reset hid. Both
  benches now judge the response ports only once the first reset has acted (commit f50ddf2).
- signoff's `bench` check of the reduced revised router failed on a `FIGURE` line that was not `FIGURE name number`
  (commit aaf8659), and its `mutants` check caught 12 of 20 control mutants against a bar of 14: no run watched the
  weight counters of the west ports, and the four priority runs existed only in the full configuration. After
  commits 8d7792e and 713a033 it catches 15 of 20.
- The first judged runs of the full router and the scratchpad, ten at once beside two gate-level simulations and the
  revised router's detailed routing, had written no report after 35 minutes when the session's shell was restarted
  at 06:38 and took them down with that routing. They were run again two at a time, and the revised router's flow
  was restarted from its global route.
- The revised router's flow was started at 03:45 from the new router's placement and reached detailed routing
  at 05:59, after 42 min in the tree stage and 84 min in global routing with its repair, beside the other flows.
  Detailed routing went down with the shell at 06:38, and again at 07:02, when the out-of-memory killer took it (16
  GB resident) beside four judged runs. The third run, from its global route at 07:04, ended clean at 07:24.

## Not run

- The tool, `run` or `reapply`, on any new start, so the bars of the second release still rest on the earlier
  starts, and the proof states, the model margin (`analyse --judge`) and the whole-die DRC of the new starts.
  The scratchpad's run file keeps the frozen start's model margin of 2.4 mV.
  The tool has since run on the full router's and the scratchpad's new starts (run record "The tool on the starts
  laid out after the RTL mends").
- The landing check on the reduced routers' baselines.

The four routers were laid out once more after the short-reset mend, with new flow settings for the routers and the scratchpad (run record "Test blocks laid out again after the short-reset mend").
