# Router clock trial

The router's periods were set from a trial run of the full block through synthesis, floorplan and placement at an
aggressive 350 ps on all three clocks, at the slow corner with the flow's 5% derates. The reduced block went through
the same steps for comparison. The trial used the flow's own settings, except that timing repair stopped at 5% of the
failing endpoints and skipped its last pass, to keep the trial short. Its databases stay under build/ and are not
part of the start.

## Figures

Slack was read with `report_checks` on each stage's database, with the stage's constraints, ideal clocks and, after
placement, the placer's wire estimate.

| block | stage | clock | worst slack at 350 ps | needed period | worst path |
| --- | --- | --- | --- | --- | --- |
| full | floorplan | clk_router | -389 ps | 739 ps | `core.credit` to an input buffer's prefetch count, 20 gates |
| full | placement | clk_router | -519 ps | 869 ps | `ni` reorder state to `ni.sram[1]` address, 799 ps arrival, 50 ps memory setup |
| full | placement | clk_host | -321 ps | 671 ps | `request_fifo.read_gray_sync` to the FIFO's write enable and words |
| full | placement | host to router crossing | -150 ps against a 350 ps bound | bound of 500 ps | `request_fifo.store` to `ni.inject_flit` |
| reduced | placement | clk_router | -186 ps | 536 ps | `core.out_flit` |
| reduced | placement | host outputs | -93 ps with 140 ps outside | 472 ps | `host_rsp_data` from the response words |

Synthesis at 350 ps gave 46,569 cells on the full block (10,368 um2 with the memories) and 6,556 on the reduced one; at the chosen periods the start has 45,010 and 6,493. The
full block's needed period grows from 739 ps to 869 ps between floorplan and placement, as wires appear on the
memories' address paths.

## Decision

The router clocks (`clk_noc`, `clk_aux`, and `clk_router` behind the mux) get 850 ps, about 2% under the placement
figure. Post-tree repair is left to close that gap, which is the flow's own repair with its full endpoint share. The
host clock gets 900 ps: its own paths need about 670 ps, and it is kept above the router clock because its ports carry
40% budgets against a slower host. Both modes use the same periods, since the mux gives the router either clock.
The crossing bound is the faster clock's period, 850 ps, well above the 500 ps that the worst crossing needs.

The reduced block uses the same constraint file and periods. It needs only about 540 ps, so its CI run carries slack.

| clock | period_ns | target_ns |
| --- | --- | --- |
| clk_noc | 0.85 | 0.85 |
| clk_aux | 0.85 | 0.85 |
| clk_host | 0.90 | 0.90 |

Not checked by the trial: the clock tree's skew and the routed parasitics. On the full start the tree stage's repair
closed setup at the placer's parasitics (-146 ps to +0.2 ps) and global route's repair did the same (-40 ps to
+0.2 ps), but the extracted block misses by 12.7 ps at the slow corner on six endpoints, in both modes. The flow's
limit on this block is therefore about 863 ps, and 850 ps stands 1.5% under it (router-start.md). The reduced block
meets 850 ps with 22.9 ps to spare.
