# Scratchpad frozen start

The scratchpad's start is frozen as the twentieth start of run record "Scratchpad start at full size": commit
990e8e0, `make scratchpad-start SCRATCHPAD_CORES=12` from the fourteenth run's tree, on 2026-12-24. Only route and
final were redone: global routing with its repair from 15:07 to about 15:35, detailed routing to its 30th iteration
until about 17:45 (the same marker counts as runs 18 and 19, iteration for iteration, ending with the same five on
M2), final by 17:55. Synthesis, placement and the tree ran on 8 threads, routing on 12.

| file | sha256 (first 16) |
| --- | --- |
| 6_final.odb | b3af507df55a3ee0 |
| 6_final.v | db55322927206241 |
| 6_final.spef | 892f178a34305c49 |
| 6_final.gds | 83c585bed404343d |

## Sources and settings

The RTL, constraints and hooks are those of the table in "Scratchpad start at full size" (column 206709e), with
tests/cases/scratchpad/flow/config.mk at a27c58f64055e679 and tests/cases/scratchpad/flow/grt_pre.tcl at
c82ef881cc5e90ee. The flow's stage stamps (build/scratchpad/stamps, the hash of each stage's inputs and of every
stage before it) are:

| stage | synth | floorplan | place | cts | route | final |
| --- | --- | --- | --- | --- | --- | --- |
| stamp (first 16) | ae166601bef4bc73 | 8e7fba9f78b2372e | 5a14f1b08e411d5d | 31735bf26ffc39e2 | 339e01f08481d731 | 8601b0abe694ed9b |

The workloads are build/scratchpad/func.vcd and aux.vcd (`make scratchpad-vcd` on 6_final.v, 270,371 signals each).

## Feed

The router's array: 50 um per-net pitch, 16 um footprints, centred on the core, eight sites per net in two columns
and four rows, with M7 and V6 obstructions over every pin. VDD has 24 pin shapes on M6 and VSS 22 (its two bottom
sites have two bars each). The VDD sites lie at y = 23 to 186 um and the VSS sites at y = 50 to 207 um, so the
bottom 50 um of the core is 50 um or more from the nearest VSS site and the top 23 um the same from VDD.

## Memory currents

tests/cases/scratchpad/memory_currents.csv, written by tests/cases/router/flow/memory.py from the start's SPEF and
netlist at the banks' 1000 ps clock, before the start was judged: `fakeram7_256x32` 0 mA in the zero case and 1.458
mA in the upper case (inputs 235 fF, outputs 1,111 fF, bit lines 15.24 fF, word lines 3.425 fF, internal 736.7 fF at
1 GHz). signoff/scratchpad.upper.toml gives signoff the same bound, 1.0206 mW at 0.70 V, per macro.

## Judged start

`ir` in four variants, each in a fresh signoff process (build/signoff/scratchpad/start-VARIANT), and `timing`,
`routing`, `grid`, `drc` and `lvs` in one more (start-checks). The cell figure is VDD drop plus VSS rise per standard
cell, read from the voltage files by `pdnaugment.bars`.

| variant | worst VDD drop | worst VSS rise | worst cell | cells over 33.7 mV |
| --- | --- | --- | --- | --- |
| func-zero | 23.4 mV | 21.4 mV | 42.05 mV | 51 |
| func-upper | 29.6 mV | 34.4 mV | 56.44 mV | 1,668 |
| aux-zero | 20.7 mV | 19.8 mV | 38.75 mV | 31 |
| aux-upper | 26.9 mV | 32.5 mV | 51.45 mV | 817 |

The worst cells lie along the bottom of the core: of the 1,668 in func-upper, about four fifths lie below y = 60 um, most of
them at x = 60 to 107 um, the rest at the top edge and along the left edge. The worst is
`clkbuf_leaf_140_arbiter.clk`.

The start misses, as the stock flow left it (both modes alike):

| check | start |
| --- | --- |
| routing | fail: the five M2 markers of detailed routing's 30th iteration (one short, `_14815_` to `_17685_`, and four end-of-line markers between `_17461_` and `net1591`) at x 70.5 to 71.5 um, y 174.8 to 175.4 um |
| lvs | fail on the same short; no other short and no open |
| grid, drc | pass |
| setup, slow corner | -98.654 ps, 944 of 4,314 endpoints fail, TNS -23.88 ns (from `spread` to the bank input registers) |
| hold | -33.034 ps at the slow corner on 59 endpoints (TNS -1.297 ns), -28.489 ps typical (60), -28.101 ps fast (67), all from the DMA's output registers to `dma_rsp_data` |
| recovery, removal, pulse width, minimum period | pass |
| clocks | fail: port skew of `clk_core` 77.0 ps against 50 ps at the slow corner (38 of 513 port registers), clock-pin slew 106.1 ps against 60 ps at the typical corner on 69 pins |
| electrical | fail: data slew up to 0.478 ns against 0.32 ns on 1,201 pins at the slow corner, capacitance up to 30.2 fF against 23.04 fF on 14 to 19 pins |

The flow's own repair had closed setup and hold in its two-corner session; signoff times each corner alone, with the
5% derate, and with the hold checks between `clk_core` and `clk_dma` that the flow's copy of the constraints leaves
out (design review R31). These misses are the start's; the tool's bar is "no worse than the start".

The landing check (tests/e2e/feed_landings.py) finds 46 feed pins on M6 and no shape on M7 or V6 over one.

## Level-above share and budget

The worst variant is func-upper: 17.15 mW of logic (signoff's per-instance power) and 32 x 1.0206 = 32.66 mW of
memories, 49.81 mW or 71.2 mA at 0.70 V. One of the eight sites of a net carries 8.9 mA, which drops 0.63 mV over the
site's 70.8 mOhm, so the share of both nets is 1.26 mV, taken as 1.3 mV, and the block budget is 33.7 mV
(specification, "Supply"; `level_above_mv = 1.3` in tests/cases/scratchpad/full.run.toml). The other variants give
0.43 (func-zero), 0.35 (aux-zero) and 1.17 mV (aux-upper).

## Model against the judge

`bin/pdnaugment analyse` at commit 990e8e0 on the frozen start (a copy of the run file with absolute paths and its
own output folder), with `--judge` naming the four `ir` folders above:

| scenario | current error | VDD: worst, largest error | VSS: worst, largest error |
| --- | --- | --- | --- |
| func-zero | 7.00% | 23.38 mV, 4.05% | 21.42 mV, 5.50% |
| func-upper | 7.00% | 29.58 mV, 3.20% | 34.39 mV, 3.43% |
| aux-zero | 1.24% | 20.72 mV, 0.52% | 19.81 mV, 0.36% |
| aux-upper | 1.24% | 26.88 mV, 0.40% | 32.52 mV, 0.22% |

The larger error is 7.00%, which gives a model margin of 2.36 mV, taken as 2.4 mV (`margin_mv` in the run file), so
the internal target is 31.3 mV. On the full router the current error was 2.16%; why the scratchpad's func workload is
read 7% apart from the judge's and its aux workload 1.24% was not found.

## Owner's baseline

`baseline/owner_straps.tcl`, unchanged, on the region of the start's cells over 33.7 mV in func-upper (its region
grew to the whole core, 1.0 to 107.5 by 1.1 to 223.4 um), judged alike (build/signoff/scratchpad/baseline-*). It
added 141 M6 and 95 M5 stripes with their vias.

| variant | worst VDD drop | worst VSS rise | worst cell | cells over 33.7 mV |
| --- | --- | --- | --- | --- |
| func-zero | 23.0 mV | 21.0 mV | 40.46 mV | 15 |
| func-upper | 28.7 mV | 31.8 mV | 53.93 mV | 124 |
| aux-zero | 20.5 mV | 19.4 mV | 35.77 mV | 7 |
| aux-upper | 26.2 mV | 30.1 mV | 49.24 mV | 64 |

| check | baseline |
| --- | --- |
| routing | fail: the start's five markers and 27 new ones (32 in all), shorts and spacing markers on M3 and M4 between its straps and signal wires along the top edge (y 222 to 228.2 um) |
| drc | fail: 2 M4.S.2 markers at (63.6, 222.2) um, where the start has none |
| lvs | fail: the start's short and the new shorts |
| frozen, grid | pass |
| setup, slow corner | -98.723 ps, 950 endpoints fail, TNS -23.98 ns: worse than the start |
| hold | -33.189 ps slow (59, TNS -1.318 ns), -28.605 ps typical (61), -28.381 ps fast (68): worse than the start |
| landing check | nothing over a feed pin |

So the baseline misses the routing, drc and timing bars on the scratchpad.
