# Test blocks laid out again after the short-reset mend

A network reset of one cycle of each clock let a host request taken before the reset leave the router after it, with
tag 0 (design review R35). The mend, `link_clear` in the interface (commit 4ec0667), changes the netlists of all four
routers, so each was taken through its stock flow again. The starts laid out from the earlier reset mends had also
missed timing by more than the frozen starts, and the cause of that is below, with the flow settings that remove it
(commits f899cbd and 20f5d42). The scratchpad's RTL did not change. Its flow settings did, and both of its runs with
them were stopped before detailed routing (section "Scratchpad: runs stopped").

## Why the starts missed by more

**Full and revised router.** The worst miss of the full router's earlier new start was output setup at
`host_rsp_data[11]` and `[12]`, -21.7 ps at the slow corner. The path runs from the response FIFO's read pointer
`read_bin[0]` through a BUFx24 that drives 100 mux inputs (84 fF) to the port, and its RTL did not change. The flow's
repair after global routing had left every endpoint at +0.04 ps or more on its estimate; on the same database the
estimate gives the path +1.6 ps and the extraction -21.7 ps, 29 ps of it in that one net's wire. A fit of the
extracted capacitance to the routed length per layer gives 0.76 to 0.99 of the platform's layer values, so the
estimate is not biased as a whole. It averages 20.7 ps pessimistic over the endpoints and is optimistic only on such
long nets. Which start came out on the wrong side of that error is left to placement, so the flow now repairs setup to
20 ps over the estimate (`SETUP_SLACK_MARGIN`, shared by all four routers).

**Scratchpad, setup.** The same comparison on the scratchpad's earlier new start:

| estimate of the routed start | WNS | TNS | worst 300 endpoints by extracted slack, mean |
| --- | --- | --- | --- |
| global route, platform layer values | -95.3 ps | -3.25 ns | +7.9 ps |
| global route, capacitance fitted to the extraction | -176.0 ps | -34.5 ns | -57.4 ps |
| extraction (sign-off's timer, slow corner) | -127.2 ps | -23.4 ns | -54.8 ps |

The crossbar's wires run close together in the tier gaps and over the banks, and their extracted capacitance per
micron is 7 to 27% above the platform's on M2 to M7 (M2 0.223, M3 0.174, M4 0.240, M5 0.184, M6 0.208,
M7 0.187 fF/um). The flow's repair therefore saw a tenth of the real TNS. The frozen start had the same error and
missed by 98.7 ps after the repair closed setup on its estimate. The new start routed more congested (global routing
needed 27 extra iterations, against none for the frozen start's placement, and the banks' read data carried 1,419 fF
against 1,111 fF), its repair stopped at -95.3 ps with 65 endpoints failing, and sign-off found -127.2 ps. The flow now
estimates with the fitted capacitance (`tests/cases/scratchpad/flow/parasitics.tcl`, from `layer_rc.py`), so its
repair works on what extraction will show.

**Scratchpad, hold.** The flow's copy of the constraints leaves hold between `clk_core` and `clk_dma` out, because a
session with both corners loaded times it wrongly (design review R31), so that hold is whatever the tree leaves. On the
earlier new start the DMA registers' median clock arrival came 45 ps after the core registers' at the slow corner, and
sign-off found -69.3 ps into `dma_rsp_data` (the frozen start's tree: -33.0 ps). A step after the tree stage now
repairs these checks with one corner loaded at a time, fast and then slow (`hold_crossings.tcl`).

More delay ahead of the core tree, in place of the step, was written and dropped before any run: on the new tree the core-to-DMA checks
missed by 47 ps at the slow corner and 42 ps at the fast one, while the DMA-to-core checks already missed by 22 ps at
the fast corner, so no shift of one tree against the other meets both.

## Runs

All runs shared the machine (15 cores) with each other, with judged runs and with one CI run.

| block | flow at commit | run time, threads | detailed routing | 6_final.odb sha256 |
| --- | --- | --- | --- | --- |
| reduced router | f899cbd | 14 min, 3 | clean | e3432da621c4bceb |
| reduced revised router | f899cbd | 14 min, 3 | clean, `kept.py compare`: same floorplan | cf203d9bbf37a31b |
| full router | f899cbd | 2 h 6 min, 10 (tree 28 min, global route 73, of it 70 in repair, detailed route 17) | clean | 95a78486ac7edf2b |
| revised router | f899cbd, from the new router's 3_place.odb | 2 h 31 min, 10 (tree 65 min, global route 55, detailed route 19) | clean, `kept.py compare`: same floorplan | f7fc8ce731f5085b |
| scratchpad | 20f5d42 | stopped in the repair after global routing (below) | not reached | none |

The routers' repair after global routing now ends with every endpoint at least 20 ps above its estimate, where the
earlier new start's ended at +0.04 ps. On the full router it began with 849 endpoints under the margin and ended at
+20.1 ps after 4,207 s (3,622 s before); on the revised router 894 endpoints, +20.0 ps, 3,108 s.

`memory.py` on the full router's new start gives 1.264 mA for a `fakeram7_256x34` and 0.975 mA for a
`fakeram7_256x32`, under the committed 1.272 and 1.008 mA of the earlier start, so the upper case keeps the committed
figures as its bound.

## Judged starts

`ir` in four variants, each in a fresh signoff process, `timing`, `routing`, `grid`, `drc` and `lvs` in one more, and
the logic groups (`design`, `bench`, `coverage`, `mutants`, `gatesim`, `size`, `equiv`, `rtl`, `structure`,
`crossings`) in another, at commit 6d5333f's sign-off configuration (build/signoff/full, build/signoff/rev and
build/signoff/ci). The cell figure is VDD drop plus VSS rise per standard cell, read by `pdnaugment.bars`.

| block | setup, slow corner | timing checks missed |
| --- | --- | --- |
| full router, frozen start | -12.7 ps on 6 endpoints | slack, clock-pin slew, input slew |
| full router, earlier new start | -21.7 ps at two `host_rsp_data` ports, -4.3 ps inside | slack, input slew |
| full router, this start | +8.2 ps (hold +5.6 ps at the fast corner) | none |
| revised router, frozen start | -2.3 ps on 4 endpoints | slack, clock-pin slew, input slew |
| revised router, earlier new start | -2.6 ps on 3 endpoints | slack, input slew |
| revised router, this start | -0.07 ps on 1 of 8,303 endpoints (hold +2.6 ps at the fast corner) | slack, input slew (328.4 ps against 320 ps on 12 pins at the fast corner) |
| reduced router, this start | +42.8 ps (hold +10.3 ps) | none |
| reduced revised router, this start | +26.1 ps (hold +12.6 ps) | none |

| block | variant | worst VDD drop | worst VSS rise | worst cell | cells over the budget |
| --- | --- | --- | --- | --- | --- |
| full router | func-zero | 35.1 mV | 38.2 mV | 48.17 mV | 23,157 |
| full router | func-upper | 47.9 mV | 53.1 mV | 67.26 mV | 38,158 |
| full router | aux-zero | 35.2 mV | 33.2 mV | 43.95 mV | 16,693 |
| full router | aux-upper | 47.9 mV | 48.0 mV | 60.94 mV | 36,852 |
| revised router | func-zero | 35.0 mV | 37.9 mV | 48.35 mV | 22,641 |
| revised router | func-upper | 48.1 mV | 52.7 mV | 66.34 mV | 38,741 |
| revised router | aux-zero | 34.9 mV | 33.6 mV | 43.76 mV | 17,545 |
| revised router | aux-upper | 47.9 mV | 48.5 mV | 61.74 mV | 37,622 |
| reduced router | func-upper | 14.3 mV | 10.1 mV | 19.90 mV | 0 (33.9 mV) |
| reduced revised router | func-upper | 14.7 mV | 10.6 mV | 19.90 mV | 0 (33.9 mV) |

The logic groups pass on the full router and the revised router (10 of 10 checks each, `gatesim` 14 of 14 and 24 of 24 items) and
on both reduced routers, where every check but `frozen`, `power` and `ir` ran in one process and passed. `routing`,
`grid`, `drc` and `lvs` pass on every start. The revised router's start misses setup at the slow corner by 0.07 ps on
one endpoint (`core.active[18]` to `core.out_flit[0]`), less than the 2.3 ps of its frozen start.

From the reports (build/signoff/full/start-checks.log, build/signoff/rev/start-checks/report.json and the second
scratchpad run's log 4_hold_fast.log):

    PASS  slack        48 of 48 items passed, 242 s
    slack setup/func/SS -6.8e-05 ns (at least 0), core.active[18]$_DFF_PN0_/QN to core.out_flit[0]$_DFFE_PN0P_/D; 1 of 8303 endpoints miss
    worst slack min -41.90
    [INFO RSZ-0046] Found 244 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 487 hold buffers.
    worst slack min 15.08

## Scratchpad: runs stopped

The first run with the fitted capacitance (flow as at commit f899cbd) kept synthesis and redid placement and the tree
stage in 23 minutes: setup +0.4 ps after the tree's repair, 5,890 hold buffers. Timed with one corner loaded, its
database had hold from the core to the DMA registers at -47.3 ps (slow) and -41.9 ps (fast) and back at -21.7 ps
(fast), so no shift of the core tree against the DMA tree could meet both directions, and the one-corner hold step was
written instead (commit 20f5d42). The run was stopped in the repair after global routing, which had started at
-477.6 ps on 1,442 endpoints of the fitted estimate.

The second run took the same tree through the step (487 hold buffers, above) and global routing, which needed 22 extra
iterations to clear its overflow. Its repair started at -500.5 ps on 1,358 endpoints (TNS -181.6 ns of the estimate)
and after 31 minutes and 1,880 iterations, the last ones at about 16 s each, stood at -339.9 ps
at `dma.entry_data[459]`. It was stopped at 16:18 so that the routers' flows and judged runs could end before the
landing; on the earlier new start the repair had run for 62 minutes and detailed routing for 74 more. A third run of
the same stage, started at 18:12 on a machine with nothing else running, repeated the second iteration for iteration
(1,880 at -339.9 ps) and slowed in the same place, to about 12 s an iteration, so the slowness is the repair's own and
not the machine's load. It was stopped at 18:40. The worst endpoints of the estimate were the
DMA queue's entries written from the banks' read data. On the earlier new start the platform's estimate also put those
first (-317 ps at `dma.entry_data[471]` before repair, -95 ps after it), where sign-off found -70.6 ps, so the estimate
of those paths is pessimistic and the repair spends most of its time on them.

So the scratchpad has no start with these settings, and whether they bring its misses within 98.7 ps (setup) and
33.0 ps (hold) is not known.

## Owner's baselines

The owner's script, unchanged, on each new start's cells over the budget in func-upper, judged like the start:

| block | variant | worst VDD drop | worst VSS rise | worst cell | cells over the budget |
| --- | --- | --- | --- | --- | --- |
| full router | func-zero | 23.0 mV | 27.9 mV | 35.13 mV | 9 |
| full router | func-upper | 31.0 mV | 38.7 mV | 48.19 mV | 21,161 |
| full router | aux-zero | 23.0 mV | 24.2 mV | 30.96 mV | 0 |
| full router | aux-upper | 31.0 mV | 35.1 mV | 44.02 mV | 15,140 |
| revised router | func-zero | 22.9 mV | 27.0 mV | 34.37 mV | 2 |
| revised router | func-upper | 31.1 mV | 37.6 mV | 47.14 mV | 19,779 |
| revised router | aux-zero | 22.8 mV | 24.1 mV | 30.96 mV | 0 |
| revised router | aux-upper | 31.0 mV | 34.7 mV | 43.73 mV | 15,148 |
| reduced router | func-zero, func-upper, aux-zero, aux-upper | 10.9, 12.7, 9.5, 11.3 mV | 7.6, 9.8, 7.4, 9.7 mV | 15.70, 18.42, 13.88, 16.60 mV | 0 (33.9 mV) |
| reduced revised router | func-zero, func-upper, aux-zero, aux-upper | 10.9, 13.0, 9.4, 11.7 mV | 8.3, 10.4, 8.1, 10.2 mV | 15.95, 18.71, 13.89, 17.00 mV | 0 (33.9 mV) |

On the full router the baseline breaks `routing` again, on 5 M4 markers between VSS straps and signal wires (4
corner-spacing and 1 end-of-line keep-out, for example VSS and `net10617` at (20.157, 6.510) um), and its setup at the
slow corner is 0.3 ps worse than the start's (+7.9 against +8.2 ps); `timing`, `grid`, `frozen`, `drc` and `lvs`
pass. On the revised router it breaks `routing` on one M4 end-of-line keep-out marker (VSS and `_16630_` at
(36.340, 39.978) um), its setup at the slow corner is 0.3 ps worse than the start's (-0.37 against -0.07 ps, the same
endpoint) and input slew at the slow corner goes over the limit on 6 pins (320.5 ps); `grid`, `frozen`, `drc` and `lvs`
pass. The reduced routers' new starts have no cell over their 33.9 mV budget, so the script straps its
10 um window around each start's worst cell; both baselines pass `timing`, `routing`, `grid`, `frozen`, `drc` and
`lvs`, and `ir` in all four variants. The landing check (`tests/e2e/feed_landings.py`) finds nothing over a feed pin on
any start or baseline of the four routers.

## Not run

- The scratchpad's start with its present settings (section "Scratchpad: runs stopped").
- The tool, `run` or `reapply`, on any of these starts, and the proof states, the model margin and the whole-die DRC
  of the starts. The tool's figures in the README still rest on the earlier new starts and the frozen starts.
- `memory.py` on the revised router's start, which keeps the first router's bounds as before.
