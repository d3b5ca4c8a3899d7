# Scratchpad start at full size

The start is the full scratchpad (`scratchpad`) taken through the stock ORFS flow for ASAP7 by `make scratchpad-start`,
with the settings of tests/cases/scratchpad/flow/config.mk, the router's feed, parasitics and final hooks, and the
scratchpad's own clock-tree hooks, and judged by `signoff` with signoff/scratchpad.toml. Every stage's database is kept
in build/scratchpad/results/asap7/scratchpad/base/ (1_synth.odb to 6_final.odb, with 6_final.spef, 6_final.v and
6_final.gds). The mode workloads on the final netlist are build/scratchpad/func.vcd and build/scratchpad/aux.vcd
(`make scratchpad-vcd`).

## Sources and settings

The seventh and eighth runs took the RTL, constraints and hooks of commit bef9723, and the ninth takes those of commit
206709e, which changes three of them. The flow copies each input into build/scratchpad/inputs and redoes a stage only
when the hash of its inputs changes (build/scratchpad/stamps).

| file | sha256 (first 16), bef9723 | 206709e |
| --- | --- | --- |
| tests/cases/scratchpad/rtl/scratchpad_clock_mux.sv | 405ac65fe6d1bc30 | 405ac65fe6d1bc30 |
| tests/cases/scratchpad/rtl/scratchpad_reset_sync.sv | c8623beacfff2698 | c8623beacfff2698 |
| tests/cases/scratchpad/rtl/scratchpad_lane.sv | 12b2628e705bd282 | 12b2628e705bd282 |
| tests/cases/scratchpad/rtl/scratchpad_arbiter.sv | c1f4df46d80973b6 | c1f4df46d80973b6 |
| tests/cases/scratchpad/rtl/scratchpad_dma.sv | 7cad1f5b4db7a4e4 | 14f3071d47cf29c5 |
| tests/cases/scratchpad/rtl/scratchpad.sv | 30a8303b7df68f3f | 30a8303b7df68f3f |
| designs/scratchpad.json | 01d817a6fc8a81c6 | dbe833db59169a38 |
| tests/cases/scratchpad/flow/config.mk | 27ac8253e719d49f | 27ac8253e719d49f |
| tests/cases/scratchpad/flow/func.sdc | e867a7d526a6b9e8 | f7303713ad958cb9 |
| tests/cases/scratchpad/flow/aux.sdc | 09b5ef0a1e2af31e | 09b5ef0a1e2af31e |
| tests/cases/scratchpad/flow/macros.tcl | eeca41eaefd13835 | eeca41eaefd13835 |
| tests/cases/scratchpad/flow/cts_pre.tcl | 427183d1281d9b54 | 427183d1281d9b54 |
| tests/cases/scratchpad/flow/cts_post.tcl | 4fe62e371f660d72 | 4fe62e371f660d72 |
| tests/cases/scratchpad/flow/flow.mk | ad5ab4d57fe9c3cc | ad5ab4d57fe9c3cc |
| tests/cases/router/flow/feed.tcl | 24604225964bf1a5 | 24604225964bf1a5 |
| tests/cases/router/flow/parasitics.tcl | a5e51c0c273586c5 | a5e51c0c273586c5 |
| tests/cases/router/flow/cts_pre.tcl | 4d9c3313cecde6ad | 4d9c3313cecde6ad |
| tests/cases/router/flow/cts_post.tcl | fb4635827cad256c | fb4635827cad256c |
| tests/cases/router/flow/final.tcl | b0286e5e2a199050 | b0286e5e2a199050 |
| tests/cases/router/flow/inputs.py | 992db2c3d6329313 | 992db2c3d6329313 |
| tests/cases/router/flow/flow.mk | 1e01000fce998ad5 | 1e01000fce998ad5 |

The five router files are byte for byte the ones of the router's start (run record "Router start at full size").
Tools: OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, signoff 1.6d. The settings are the router's but for the floorplan
and the clock tree: corners slow and fast (SS and FF Liberty, the banks' view in both), synthesis at WC with slang,
`-noabc`, no adder map, LVT RVT SLVT, DFFHQx4 barred; a fixed core of 106.5 by 207.36 um (183.6 um up to the ninth run) with the 32 banks in four
tiers of eight columns, pins facing 9.89 um logic channels, tier gaps of 10.96 um (3.04 um up to the ninth run), 1 um row halos, 1 um of hold room in
front of each pin edge, and rows of 3.24 um along the top and bottom edges for the port buffers, with no pins on the
left and right edges; global placement without timing (run record "Scratchpad clock trial"); hold margin 15 ps, and
from the ninth run no hold check between `clk_core` and `clk_dma` in the flow's copy of the constraints (section
"Clock tree"); tree repair after the constraints are read again with the tree built, the banks' clocks on the register
tree, the `clk_dma` divider on the core tree's root; clock wires estimated on M5; routing up to M7; the final report
reads the SPEF for each corner. Periods: 1000 ps on `clk_main` and `clk_aux`, so on `clk_core` behind the mux, and
2000 ps on the divided `clk_dma`. Runs 1 to 5 ran at 900 ps and runs 6 to 8 at 950 ps, with `clk_dma` at twice that.
Runs 1 to 6 ran on 5 cores of the shared machine, runs 7 and 8 on 8 and run 9 on 10.

## Feed

The feed is the router's array: a 50 um per-net pitch, 16 um footprints and the array centred on the core, with M7
and V6 obstructions over every pin.

## Clock tree

The sixth run (commit 7f0fb33, RTL before the fix of design review R23) built its tree, and the tree stage's hold
repair then ran for over two hours at -231.5 ps on `dma.dma_rsp_data[114]$_DFFE_PP_/D` with 1,966 failing endpoints,
and was stopped. To find the cause, the tree stage was run by hand on its 3_place.odb with the same hooks but without
the router's repair, and the result kept as build/scratchpad/measure/4_cts_norepair_sixth.odb (scripts and reports in
build/scratchpad/measure/). Clock arrivals are the mean of early and late at each register's active edge, as
`at_mean_arrival` takes them, read once with both corners loaded, as the flow's repair sees them, and once in a
session of each corner alone, as `signoff` times.

| sixth run, no repair | core registers | banks | DMA registers | worst hold, core to DMA | worst hold, DMA to core |
| --- | --- | --- | --- | --- | --- |
| both corners loaded, fast | 302.5 ps | 309.0 ps | 427.5 ps | -290.0 ps (272 endpoints) | -86.4 ps (189) |
| both corners loaded, slow | 398.7 ps | 409.6 ps | 486.9 ps | -232.4 ps (131) | -125.9 ps (127) |
| fast alone | 253.0 ps | 259.5 ps | 331.8 ps | -82.8 ps (129) | none |
| slow alone | 441.8 ps | 452.6 ps | 570.8 ps | -117.7 ps (128) | none |

Three faults came out of it.

- The tree builder had put 71 delay buffers (`delaybuf_0_clk_dma` to `delaybuf_70_clk_dma`, 1.3 ns at the slow corner)
  on the net that carried `clk_dma` to the gates that sampled its level, to match those gates to the DMA registers. It
  takes every gate on a clock net for a sink and does not heed `set_sense`. The DMA queue's paths from there read
  -1,052 ps of setup at the slow corner before repair, and the sixth run's setup repair had to rebuild them. The RTL now
  gives the core side `dma_phase`, a register with the divider's next state, and `clk_dma` drives only the DMA
  registers' clocks and the port (design review R29).
- With both corners loaded, OpenSTA takes a generated clock's source latency from the fast corner when early and from
  the slow corner when late, at either corner, and gives no reconvergence credit between `clk_core` and `clk_dma`. The
  segment from the `clk_main` port through the clock mux, the divider and its output gate then counts about 110 ps
  (AO22 part) plus the divider's own slow-fast difference against every crossing, in both directions. That explains
  most of the -290 ps, and all of the misses from the DMA side to the core, which the single-corner sessions don't
  show ('signoff help closing' notes both). The flow's repair runs in such a session, so it repairs these misses
  too. Sign-off does not see them.
- At each corner alone the DMA registers still came 79 ps (fast) and 129 ps (slow) after the core's, from the divider
  flop (`DFFASRHQNx1`), the synthesis buffer behind it and the DMA tree.

The seventh run has the RTL of R23's fix, with `dma_phase` and a divider without reset, which synthesis maps to
`DFFHQNx1` followed by an `INVx1` that drives the port and the DMA registers. `clk_dma` now starts at that inverter
(the flow's inverter cloning would remove it, so cts_pre.tcl holds it with `set_dont_touch` until the tree is built).
On the seventh run's placement (build/scratchpad/measure/3_place_r23.odb, the flow's own 3_place.odb) the tree was
built again without repair (4_cts_norepair_r23.odb) and measured at each corner alone. The tree has no delay buffer on
`clk_dma`. Each change below was tried on that database in a session of its own before it went into cts_post.tcl.

| seventh run, each corner alone | core registers, fast / slow | banks | DMA registers | DMA after core | worst hold, core to DMA | worst hold, DMA to core |
| --- | --- | --- | --- | --- | --- | --- |
| as built | 233.1 / 402.5 ps | 236.5 / 410.0 ps | 327.3 / 618.2 ps | 94 / 216 ps | -110.0 / -226.5 ps (130 / 142) | none |
| divider DFFHQNx3, its inverter INVx6, mux gate AO22x2 | 217.5 / 368.9 ps | 220.9 / 376.5 ps | 264.8 / 461.6 ps | 47 / 93 ps | -59.9 / -94.1 ps (122 / 119) | none |
| the same and 2 BUFx4 ahead of the core tree | 246.5 / 420.2 ps | 249.9 / 427.7 ps | 262.0 / 457.0 ps | 16 / 37 ps | -30.1 / -41.8 ps (40 / 34) | none |
| the same and 3 BUFx4 ahead of the core tree | 260.6 / 444.3 ps | 264.0 / 451.9 ps | 262.0 / 457.0 ps | 1 / 13 ps | -16.8 / -19.1 ps (4 / 4) | -6.2 ps (15) / none |

In the as-built tree the divider's clock-to-output took 49 and 103 ps and the `INVx1` 69 and 164 ps (fast and slow),
so those two cells made most of the lag, and upsizing them halved it. The rest is the DMA tree's own latency, and
three buffers between the core clock's root net and the core tree's first buffer, with the divider left on the root,
bring the core registers and the banks to the DMA registers at both corners. cts_post.tcl does exactly that, and a hand run of the
tree stage with the committed hooks (build/scratchpad/measure/4_cts_flowpost.odb) gave the last row's figures again. The
hold left between the domains at each corner alone is under 20 ps. With both corners loaded, as the flow's repair sees
it, the same tree still reads -178.0 ps (fast) and -105.9 ps (slow) from the core to the DMA side and -93.0 and
-126.8 ps back, on 192 to 541 endpoints. That is the source-latency effect above, and the repair will add hold
buffers for it that sign-off does not need. The eighth run's repair did so until detailed placement failed, and from
the ninth run the flow's copy of the constraints (environment variable `SCRATCHPAD_FLOW`, which the flow's
configuration sets) makes hold between `clk_core` and `clk_dma` a false path both ways. Sign-off reads the same file
without it and times those checks at each corner alone.

## Attempts

Each run but the seventh stopped, or was stopped, for a fault that was fixed before the next. The logs of runs 1, 2
and 4 to 8 are kept (build/scratchpad/logs-attempt1 to logs-attempt3 and logs-attempt5 to logs-attempt8, with
start-attempt1.log to start-attempt8.log). Run 3 was stopped during synthesis and its log was overwritten.

| run | commit | result | cause | fix |
| --- | --- | --- | --- | --- |
| 1 | bc0773d | tree stage stopped at once, signal 11 in `sta::Sta::checkFanoutPreamble` | `clk_dma` was defined on the inverter that drives the port, and the flow's `repair_clock_inverters` clones that inverter at every DMA register before it builds the tree. A hand run of the same commands on the same database stopped the same way, and without that step built the tree. | start `clk_dma` at the buffer that the divider register drives, inverted; a clock on the register's own output also stopped the tree builder in a hand run |
| 2 | 140d96c | tree stage stopped after the tree, in the constraints read again | `at_mean_arrival clk_dma` refuses a clock that reaches every register inverted, which the DMA registers now are | reference the DMA ports to the register nearest the mean arrival of the edge they act on |
| 3 | a072a15 | stopped by hand during synthesis | a hand run of the tree stage on run 2's placement showed that `-clock_fall` together with the reference pin made the timer take the other edge, so DMA inputs got half a DMA period (launched at 900 ps, captured at 1800 ps) | after the tree, the reference pin alone; the same hand run then launched at 0 and captured at 1800 ps |
| 4 | 2a40415 | stopped by hand during the tree stage's repair | an early sign-off run (`signoff run --early`) on its placed database failed `constrained`: the `clk_dma` port was an unconstrained output in both modes | declare the port a clock forwarded from the divider's buffer through the inverter; the early run then passed `sdc`, `constrained` and `exceptions` in both modes, and a hand run built the tree with it |
| 5 | ca644b6 | tree stage stopped after 2 h 21 min, when legalisation after repair failed on 117 cells | setup repair at 900 ps ended at -47.6 ps with 772 endpoints failing (run record "Scratchpad clock trial"), and the port and hold buffers found no room along the die's left and right edges | 950 ps; rows along the top and bottom edges, pins off the left and right edges |
| 6 | 7f0fb33 | stopped by hand in the tree stage's hold repair, after over two hours at -231.5 ps | delay buffers on the gates that sampled `clk_dma`, the divider's x1 cells, and hold misses that only a session with both corners loaded sees (section "Clock tree") | RTL of R23's fix with `dma_phase`; `clk_dma` at the divider's inverter, held from cloning; divider, inverter and mux gate upsized and three buffers ahead of the core tree |
| 7 | bef9723 | ended after 3 h 25 min in the tree stage's setup repair, at iteration 1,520 with -136.7 ps at `dma_req_ready` (down from -371.9 ps), when its openroad process got SIGTERM from outside the flow | no fault of the flow; the log (build/scratchpad/logs-attempt7, start-attempt7.log) shows `Terminated` and nothing before it | the same commit run again |
| 8 | bef9723 | tree stage failed after 3 h 2 min (10:29 to 13:31 on 2026-12-23), when detailed placement after repair failed on 603 cells (DPL-0036) | Setup repair ran to its end, about 5,200 iterations: from -371.9 ps on 1,465 endpoints it reached -136.7 ps on `dma_req_ready` at iteration 208 and stayed there, with 106 endpoints still failing (TNS -1.77 ns). That path ran from the core reset synchroniser, which a core clock edge in mid DMA cycle releases, so it had half a DMA period against an output delay of 0.4 DMA periods (design review R30). Hold repair then found 2,351 failing endpoints, worst -178.0 ps on `dma.dma_rsp_data[29]`, a crossing from `clk_core` and the figure that a session with both corners loaded read on the hand-built tree (section "Clock tree", design review R31). It inserted 7,619 hold buffers and left -111.3 ps on `dma_req_ready`, and detailed placement then could not place 603 cells, hold and port buffers among them. | `dma_req_ready` takes the core reset through `core_up`, a `clk_dma` register that the core reset clears at once and that is set at the next rising edge of `clk_dma`; the flow's copy of the constraints has no hold check between `clk_core` and `clk_dma`; periods 1000 ps |
| 9 | 206709e | stopped by hand after 2 h 37 min (15:14 to 17:51), two hours of it in global routing, whose third round of 30 extra iterations had not removed the overflow | The tree stage took 22 minutes and closed setup (+1.2 ps after repair from -88.9 ps on 819 endpoints) and hold (6,271 hold buffers, +3% area, mostly at the banks' inputs, from -53.4 ps on 1,796 endpoints), and detailed placement passed. Global routing then ran extra iterations and took the non-default rules off clock nets one at a time. A hand run of global routing on its tree-stage database (build/scratchpad/measure/grt_probe2.tcl, non-default rules off, congestion allowed) left 32,299 overflow in 12,461 gcells, four fifths of it horizontal, most between x = 30 and 60 um and y = 80 and 150 um. The floorplan had 77% utilization at the floorplan stage and 85% in global placement, and between the bank columns only M6 runs horizontally, since the banks block M1 to M4, while the tier gaps of 3.04 um gave M2 and M4 little room. A layer adjustment of 0.10 in place of 0.25 still overflowed. | core 24 um taller with tier gaps of 10.96 um; synthesis kept |
| 10 | 21d8755 | global placement without IOs failed after 5 minutes (GPL-0305, diverged), from the floorplan with the ninth run's synthesis (67% utilization at the floorplan stage) | the flow's density target of 0.614 (a lower bound of 0.56 and the add-on of 0.10); the overflow stayed near 0.63 while the density penalty grew to 1e32 | a fixed density of 0.70 |
| 11 | 1bc5f99 | the same failure after 3 minutes | overflow near 0.61 at density 0.70. Hand runs of the same stage on its floorplan (build/scratchpad/measure/gpl_probe.tcl): density 0.60 with an initial density penalty of 1e-4 converged (overflow 0.099 at iteration 535), and 0.95 with the default penalty converged | an initial density penalty of 1e-4 |
| 12 | 52b8ee9 | the same failure | density 0.70 with that penalty still diverged | density 0.60 with that penalty, as in the hand run |
| 13 | 1cc8f20 | stopped by hand at 20:12 on 2026-12-23 in global routing, whose first 30 extra iterations had not removed the overflow, so that the session could end with nothing running | Placement passed. The tree stage took 49 minutes and closed setup (+0.02 ps from -120.5 ps on 1,295 endpoints) and hold (5,931 hold buffers from 1,684 endpoints). A hand run of global routing on its tree-stage database (build/scratchpad/measure/grt_probe13.tcl, as for run 9) left 7,495 overflow in 4,426 gcells (run 9: 32,299 in 12,461), three quarters horizontal, most between x = 30 and 60 um and y = 90 and 150 um, where the crossbar's logic lies between the middle bank columns | not yet chosen: wider middle channels, or the crossbar's logic kept in the tier gaps by placement |
| 14 | 62bcdbb | global routing failed (GRT-0116) after 1 h 21 min in all, 23:15 on 2026-12-23 | Synthesis was kept from the probes. Placement passed, and the tree stage closed setup (+0.74 ps after repair) and hold (+15.0 ps with 6,696 hold buffers, +3.2% area). Global routing's 30 extra iterations left 56 overflowing gcells (50 on M7), it then took the non-default rule off one clock net and ran 30 more, and the flow stopped on the overflow. The gcells lie in lines along the M6 pins of feed sites over the banks (for example y = 158 um from x = 88 to 100 um): each pin gets an M7 obstruction across the 16 um footprint, so vertical wires there can only use M5, since the banks block M3. | global routing may end with congestion (`-allow_congestion`), for detailed routing to clear |
| 15 | 2634c19 | stopped by hand at 01:15 on 2026-12-24, after 1 h 57 min in global routing, from the fourteenth run's tree | The first pass ended with the same 56 overflowing gcells, and repair inserted 841 buffers. Each incremental pass then again took the non-default rules off the tree's root nets one at a time, each after 30 more iterations. A hand count on the tree-stage database found 31 nets with the tree builder's rules, so up to 31 such rounds in each of three passes. | the tree's root nets lose their non-default rules before global routing (grt_pre.tcl) |
| 16 | 9dcaf35 | stopped by hand at 02:12 on 2026-12-24, after 1 h 26 min in global routing from the fourteenth run's tree (a copy of its work folder, build/scratchpad_b), so that the session could end with nothing running | The first pass took 26 minutes and left 21 overflowing gcells with no further rounds. Repair then inserted 926 buffers, and the incremental pass after it had run for 40 minutes without a report when it was stopped. Detailed routing was not reached. | not yet chosen: the incremental passes repeat the 30 extra iterations around gcells that the feed's bars leave short, so fewer iterations would save most of the stage's time, but whether detailed routing then clears what is left has not been tried |
| 17 | 92ca696 | stopped by hand at 07:48 on 2026-12-24 in detailed routing, after its thirteenth iteration (3 h 58 min in detailed routing), since it could not end before the session had to | From the fourteenth run's tree, in build/scratchpad. With every layer derated by a tenth in place of the platform's quarter (`SCRATCHPAD_GRT_ADJUSTMENT`), global routing ended its first pass after 7 extra iterations in 2 minutes with no overflow (33% of the derated capacity in use, 665 mm of wire against 788 mm), and each incremental pass took seconds. Repair after routing took 31 minutes and closed setup (+0.13 ps from -67.0 ps on 367 endpoints) and hold (+15.0 ps). Detailed routing then left 39,155 violations after its first iteration and 3,626 after its thirteenth, each of the later iterations taking 26 to 31 minutes on about two cores. The fifth iteration's report (5_route_drc.rpt-5.rpt, 8,941 markers) puts them in the tier gaps at the middle of the block, most between x = 30 and 80 um at y = 168 to 182 um and between x = 60 and 80 um at y = 110 to 120 um, as shorts and end-of-line markers on M2 to M4 between synthesized nets; the cell and pin density of those gcells is no higher than in the other gaps. A copy of the same run without repair after routing (build/scratchpad_b) reached detailed routing 30 minutes sooner and was stopped there. | M2 to M4 keep the platform's quarter and M5 to M7 a tenth (`M2-M4 0.25 M5-M7 0.10`), so that global routing spreads the gaps' low-layer traffic while the feed's bars on M7 are left their relief |
| 18 | the settings of 3cf575e, given on the command line to the flow in a work folder of its own (build/sp18), with the hook's loop in a copy there (build/sp_probe/grt_pre18.tcl) | stopped by hand at 08:45 on 2026-12-24 in detailed routing, after its sixteenth iteration, with 64 markers left, so that the session could end with nothing running | From the same tree. Global routing ended its first pass with no overflow in 4 minutes (36% of the derated capacity in use), putting more of the demand on M5 to M7; repair after routing took about 30 minutes and left setup at -0.07 ps on one endpoint and hold at +15.0 ps. Detailed routing left 27,002 markers after its first iteration (run 17: 39,155), 3,651 after its fourth (12,632), 185 after its thirteenth (3,626) and 64 after its sixteenth, 1 h 50 min in, its later iterations taking 3 to 5 minutes each. | none needed so far: the next start runs `make scratchpad-start` with these settings from the fourteenth run's tree, in build/scratchpad |
| 19 | 3cf575e, `make scratchpad-start SCRATCHPAD_CORES=12` in build/scratchpad from the fourteenth run's tree | stopped by hand at 14:30 on 2026-12-24 in detailed routing, in its 53rd iteration, which had printed nothing for 1 h 40 min, so that the session could end with nothing running | Only route and final were redone (inputs.py: the inputs of route changed). The global routing stage took 19 minutes with its repair (global routing itself 3.5 minutes, no overflow), and detailed routing started at 09:47. Its marker counts were run 18's, iteration for iteration (27,002, 11,779, 11,901, 3,651 ... 185, 116, 83, 64), then 51, 51, 24, 18, 17, 16, 14, 12, 12, 25, 12, 12 and 8, and 5 from the 30th iteration (11:50) to the 52nd. The five (report 5_route_drc.rpt-30.rpt to -50.rpt) are one short, one end-of-line and three end-of-line keep-out markers on M2 between nets _14815_ and _17685_ and between _17461_ and net1591, at x 70.5 to 71.5 um and y 174.8 to 175.4 um in the top tier gap. A query of 5_1_grt.odb there found about 40 cells abutting in rows, most of them AND3x1, with no free site between them. Iterations 30 to 50 took 1 to 3 minutes each; the 53rd, the first over stubborn tiles, reached 80% at 12:50 and printed nothing more while it held about five cores. | detailed routing stops after its 30th iteration (`DETAILED_ROUTE_END_ITERATION = 30`, commit of this row), which leaves the five markers of the 30th to 52nd iterations; the start is then frozen with them as a miss of the stock flow, since spreading that cluster means placing and building the tree again (about 1 h 15 min more) |
| 20 | 990e8e0, `make scratchpad-start SCRATCHPAD_CORES=12` in build/scratchpad from the fourteenth run's tree | passed: the frozen start (run record "Scratchpad frozen start") | Route and final were redone, global routing with its repair from 15:07 to about 15:35. Detailed routing gave runs 18 and 19's marker counts, iteration for iteration, and stopped after its 30th iteration with the same five M2 markers, at about 17:45; final ended at 17:55. | none: frozen |

## Floorplan probes after the thirteenth run

The build folder of runs 1 to 13, with the logs and measurements that this record names under build/scratchpad, was
lost with the machine after the thirteenth run. Synthesis was run again at commit 94924d1 (build/sp_syn), and floorplan
and placement were taken from it with three core heights, each in a work folder of its own, by the stock flow with
`DIE_AREA` and `CORE_AREA` given on the command line. Global routing then ran on each 3_place.odb by hand
(build/sp_probe/grt_probe.tcl: the stock layer adjustment of 0.25 on M2 to M7, congestion allowed, 30 extra
iterations). These are placement-level figures, without the tree and its hold buffers, so they read lower than the
thirteenth run's probe on its tree-stage database.

| probe | core height | tier gaps | effective utilization | overflow after 30 extra iterations |
| --- | --- | --- | --- | --- |
| A (the thirteenth run's floorplan) | 207.36 um | 10.96 um | 67.2% | 2,571 (1,360 on M6, 435 on M7, 338 on M4) |
| T1 | 228.42 um | 17.98 um | 61.0% | 15 (12 on M7) |
| T2 | 246.51 um | 24.01 um | 56.5% | 43 (30 on M7) |

The horizontal overflow of A is gone in T1, and what is left lies in single gcells along y = 126 um. T2 does not route
better than T1, so the fourteenth run takes T1 (commit 62bcdbb: die 108.5 by 230.58 um, core 1 to 107.5 by 1.08 to
229.50 um). A gap between back-to-back columns was considered and not probed, since it adds vertical room but no
horizontal track across the banks, which block M1 to M4.

