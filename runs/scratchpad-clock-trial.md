# Scratchpad clock trial

The scratchpad's periods were set from a trial run of the full block (RTL of commit ebe9a97) through synthesis,
floorplan and placement at an aggressive 400 ps on both core clocks (`clk_main`, `clk_aux`), so 800 ps on `clk_dma`,
at the slow corner with the flow's 5% derates. The trial used the settings of tests/cases/scratchpad/flow/config.mk
as they then stood, with the same floorplan (core 106.5 by 177.1 um, 32 banks in four tiers of eight columns), except
that timing repair stopped at 5% of the failing endpoints and skipped its last pass. Its databases stay under
build/trial/ and are not part of the start.

## Figures

Slack was read with `report_checks` on each stage's database, with the stage's constraints, ideal clocks and, after
placement, the placer's wire estimate.

| stage | clock | worst slack at 400 ps | needed period | worst path |
| --- | --- | --- | --- | --- |
| floorplan | clk_core | -180 ps | 580 ps | `lanes[3].queue.read_index` through the bank compare to `banks[16].row`, 17 gates |
| floorplan | clk_dma | -81 ps against its 800 ps | | `dma_req_ready`, whose enable fans out to the 140 DMA input registers |
| placement | clk_core | -524 ps | 924 ps | `dma.slot_tag` through the arbiter and a bank's data select to `banks[7].data`, 886 ps arrival |
| placement | clk_core, recovery | -37 ps | 437 ps | `core_reset.stages` to the DMA queue's reset pins |

Synthesis gave 32,493 cells with the 32 banks, 3,373 um2 of standard cells and 11,236 um2 of banks. The needed
period grows from 580 ps to 924 ps between floorplan and placement, because the arbiter's grants and the requesters'
data reach banks across the whole 177 um core, and the placer's buffering of those nets is still weak (a BUFx2
driving 27 fF costs 121 ps on the worst path).

## Decision

The target for the core clocks is 900 ps, about 3% under the placement figure, with post-tree repair left to close
the gap as on the router, and 1800 ps for `clk_dma`. The stock flow missed it: the fifth start's post-tree repair ran
2 hours 20 minutes over 2,249 failing endpoints and stopped at -47.6 ps with 772 endpoints still failing (run record
"Scratchpad start at full size"), the best figure at 900 ps. The block was then laid out at 950 ps from the sixth
start and at 1000 ps from the ninth, after the eighth start's repair stuck at -136.7 ps on `dma_req_ready`. It runs at
1000 ps now, and its frozen start still misses setup at that period (run record "Scratchpad frozen start"). Both modes
use the same period, since the mux gives the core either clock. The crossing bound (the mux synchronisers and the
resets) is the core period.

| clock | period_ns (constraints, bench, design file) | target_ns |
| --- | --- | --- |
| clk_main | 1.00 | 0.90 |
| clk_aux | 1.00 | 0.90 |
| clk_dma (generated, divide by 2) | 2.00 | 1.80 |

## Failures on the way

The first placement stopped in timing-driven global placement with an out-of-range index in the timer's required
times (`sta::RequiredCmp::requiredsSave`, called from `rsz::Rebuffer::fullyRebuffer`, signal 6). It did the same
again with the clock stopped at the gates that sample `clk_dma`'s level, and with `clk_dma`'s source moved to the
divider register's clock pin. With no `clk_dma` clock the same placement ran through, so the flow runs global
placement without timing (`GPL_TIMING_DRIVEN = 0`). A clock-tree stage after such a placement once stopped with
signal 11 in `sta::Sta::checkFanoutPreamble`. The same commands, run again by hand on the same database with the same
constraints, built the tree in both of two runs, and in four more on the timing-driven placement made without
`clk_dma` with that clock added, so that stop was not reproduced.

Not checked by the trial: the clock tree's skew, hold, and the routed parasitics. The start record gives the figures
that the full flow reached at each period.
