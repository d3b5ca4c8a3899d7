# Router start at full size

The start is the full router tile (`router_tile`) taken through the stock ORFS flow for ASAP7 by `make router-start`,
with the settings of tests/cases/router/flow/config.mk, and judged by `signoff` with signoff/router.toml. Every
stage's database is kept in build/router/results/asap7/router/base/ (1_synth.odb to 6_final.odb, with 6_final.spef,
6_final.v and 6_final.gds). The mode workloads on the final netlist are build/router/func.vcd and
build/router/aux.vcd (`make router-vcd`).

## Sources and settings

The RTL was taken at commit c193014. The flow copies each input into build/router/inputs and redoes a stage only when
the hash of its inputs changes (build/router/stamps).

| file | sha256 (first 16) |
| --- | --- |
| tests/cases/router/rtl/router_arbiter.sv | b9f4aaf186be2831 |
| tests/cases/router/rtl/router_reset_sync.sv | de676437e589d195 |
| tests/cases/router/rtl/router_clock_mux.sv | c80966bdb0beda8d |
| tests/cases/router/rtl/router_flop_fifo.sv | 193840f40aef7bd2 |
| tests/cases/router/rtl/router_async_fifo.sv | e4a47b5dbe91d644 |
| tests/cases/router/rtl/router_ecc.sv | e11ec5311fef1513 |
| tests/cases/router/rtl/router_input_buffer.sv | 075f9b209241f71f |
| tests/cases/router/rtl/router_core.sv | 7e6258357999efcb |
| tests/cases/router/rtl/router_ni.sv | b3982705cbe59cf5 |
| tests/cases/router/rtl/router_tile.sv | c7173f6b1405ba2b |
| designs/router.json | 1d48760a93d0949c |
| tests/cases/router/flow/config.mk | fb6975cb08880164 |
| tests/cases/router/flow/func.sdc | 0440a7a2b349d7d5 |
| tests/cases/router/flow/feed.tcl | 24604225964bf1a5 |
| tests/cases/router/flow/macros.tcl | b048b47dfa0fbfc0 |
| tests/cases/router/flow/cts_pre.tcl | 4d9c3313cecde6ad |
| tests/cases/router/flow/cts_post.tcl | fb4635827cad256c |
| tests/cases/router/flow/parasitics.tcl | a5e51c0c273586c5 |

Tools: OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, signoff 1.6d. The main settings: corners slow and fast (SS and FF
Liberty, memories' views in both), synthesis at WC with slang, `-noabc`, no adder map, LVT RVT SLVT, DFFHQx4 barred;
core utilisation 60% at floorplan, memories in fixed columns with their pins on the M4 tracks; hold margin 15 ps;
tree repair after the constraints are read again with the tree built, memories' clocks on the register tree; clock
wires estimated on M5; routing up to M7; the final report reads the SPEF for each corner. Periods: 850 ps on the
router clocks, 900 ps on the host clock (router-clock-trial.md).

## Feed and memory currents

Each net has four bump sites of three M6 pins each, at a 50 um per-net pitch with 16 um footprints, centred on the
131 um core, with M7 and V6 obstructions over every pin (router-feed-trial.md). VDD sites stand at x and y of 29.05 and
79.06 um, VSS sites at 54.05 and 104.06 um. The upper memory case adds 0.9002 mW to each fakeram7_256x34 and 0.6797 mW to
each fakeram7_256x32 (router-memory-current.md).

## Flow

| figure | value |
| --- | --- |
| standard cells (with signal pins) | 48,715, of which 1,089 hold buffers |
| memories | 12 (10 fakeram7_256x34, 2 fakeram7_256x32) |
| core | 131.1 x 131.0 um |
| design area | 10,757 um2, 63% of the core |
| run time on 10 cores, machine shared | 216 minutes: tree stage 51, global route 82, detailed route 61 |
| flow's final slack, slow corner | setup -12.7 ps, hold +27.4 ps |
| flow's final slack, fast corner | setup +202.1 ps, hold +11.1 ps |

The tree stage's repair took setup from -146 ps to +0.2 ps at the placer's parasitics, and global route's repair from
-40 ps to +0.2 ps. The extracted block then lost 13 ps.

## Judged figures

### Static drop

Each variant was judged by `signoff run signoff/router.toml --only ir -D mode=MODE -D memory=CASE`, into
build/signoff/router_start_ir_MODE_CASE/. The per-net figures are the judge's. The per-instance sum adds, for each of
the 48,715 standard cells with signal pins, its worst VDD terminal's drop to its worst VSS terminal's rise, read from
ir/VDD.voltage.csv and ir/VSS.voltage.csv. The block budget is 33.9 mV (35 mV less the specification's 1.1 mV share).

| variant | logic power | memory power | worst VDD drop | worst VSS rise | worst VDD drop plus VSS rise | cells over 33.9 mV |
| --- | --- | --- | --- | --- | --- | --- |
| func-zero | 24.39 mW | 0 | 34.6 mV (4.94%) | 38.3 mV (5.47%) | 48.44 mV | 21,976 |
| aux-zero | 22.66 mW | 0 | 34.7 mV (4.96%) | 33.2 mV (4.74%) | 44.37 mV | 16,355 |
| func-upper | 24.39 mW | 10.36 mW | 47.8 mV (6.82%) | 53.2 mV (7.60%) | 67.81 mV | 37,463 |
| aux-upper | 22.66 mW | 10.36 mW | 48.0 mV (6.85%) | 48.0 mV (6.86%) | 61.43 mV | 36,232 |

The share of 1.1 mV behind the 33.9 mV figure was worked before the freeze for an endless bump array. Worked again
from this block's own feed and its func-upper power (the specification's "Supply", design review R18), it is 1.8 mV,
and the block budget is 33.2 mV. The same voltage files, counted again by `pdnaugment.bars.instance_drops` at the
corrected budget:

| variant | cells over 33.9 mV | cells over 33.2 mV |
| --- | --- | --- |
| func-zero | 21,976 | 23,821 |
| aux-zero | 16,355 | 18,223 |
| func-upper | 37,463 | 37,926 |
| aux-upper | 36,232 | 36,739 |

The worst cells are leaf clock buffers and the logic around them: the worst VDD drop sits at
`clkbuf_leaf_182_clk_router` (106.92, 119.61), in the top-right corner, furthest from the VDD sites, and the worst VSS
rise at `clkbuf_5_0__f_clk_router` (25.164, 15.12), in the bottom-left corner, furthest from the VSS sites. The worst
sum in every variant falls on `clkbuf_leaf_117_clk_router` or `clkbuf_leaf_187_clk_router`.

From func-zero's report:

    FAIL  ir           1 of 2 items passed, 724 s
            fail drop/VSS: 5.4727 % (at most 5), 38.3 mV at clkbuf_5_0__f_clk_router (25.164, 15.12)
            note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6

### Other checks

| check | verdict | figures |
| --- | --- | --- |
| slack, both modes | fail at SS | setup -12.7 ps (SS), +141.3 ps (TT), +203.1 ps (FF); hold +28.4, +17.6, +11.2 ps; the same in both modes. At SS 6 of 8,257 endpoints miss, 26.3 ps in all (`core.credit[23]` to `core.switch_input[2].arbiter.above_last[3]`) |
| clocks | fail at TT | clock-pin slew 64.3 ps against 60 ps on 7 of 7,740 pins (`core.allocator[1].traffic_class[0].arbiter.above_last[6]`); latency 266 ps, skew 39.8 ps, port skew 25.1 ps, within limits |
| electrical | fail at SS | 6 pins over the Liberty's 320 ps slew limit, worst 320.9 ps at `_61855_/A2` |
| crossings | pass | every crossing listed in signoff/router.limits.toml, in both modes (build/signoff/router_start_crossings) |
| sdc, constrained, exceptions | pass | 21,174 timed endpoints, 20 exceptions covering 688 endpoints, longest bound 0.85 ns |
| corners, parasitics | pass | one set of RC rules for both corners |
| routing | pass | no router marker, open, short or pin outside the die |
| grid | pass | both nets in one piece, each fed over its 12 pins |
| drc | pass | 40 of 196 windows; 17,716 markers in the 16 rules that stock blocks break too |
| lvs | pass | memories as black boxes by their LEF pins |

The checks above ran as `signoff run signoff/router.toml --only timing,routing,grid` into
build/signoff/router_start_checks, and as `--only drc` and `--only lvs` into build/signoff/router_start_drc and
build/signoff/router_start_lvs. From the first:

    FAIL  slack        46 of 48 items passed, 820 s
            fail setup/func/SS: -0.012657 ns (at least 0), core.credit[23]$_DFFE_PN0P_/QN to core.switch_input[2].arbiter.above_last[3]$_DFFE_PN1P_/D; 6 of 8257 endpoints miss, by 0.02628 ns in all
    FAIL  clocks       14 of 16 items passed, 3690 s
            fail slew/func/TT: 64.331 ps (at most 60), core.allocator[1].traffic_class[0].arbiter.above_last[6]$_DFFE_PN1P_/CLK; 7 of 7740 pins over

## What failed

The start fails four things, each as the flow left it.

- `ir`: the per-net 5% bar fails on VSS in func-zero and on both nets in both upper variants. This is what the feed
  was chosen to show. Every variant has standard cells over the 33.9 mV block budget, from 16,355 (aux-zero) to
  37,463 (func-upper). The worst instance sum is 1.43 times the budget with the memories at zero and 2.0 times in
  func-upper, so the upper case asks the tool to halve the worst drop.
- `slack`: setup misses by 12.7 ps at the slow corner on six endpoints in both modes. The 850 ps period is about 1.5%
  under what the stock flow closes on this block. The flow's own final report showed the same -12.7 ps.
- `electrical`: six input pins see 320.9 ps of slew against the 320 ps limit at the slow corner, after extraction.
  The flow's repair, which works on estimated parasitics, left them just under.
- `clocks`: seven clock pins see up to 64.3 ps of slew at the typical corner, against the kit's 60 ps. The tree was
  built with the clock wires estimated on M5 (19 ohm/um); whether the routed leaf nets' layers explain the excess
  was not examined.

Not run on the start: the function and project groups, the logic group but for crossings, and the placement and
power checks. The `power` check's own items were not judged on the full block, though `ir` computed
the same power for each variant (24.39 mW in func, 22.66 mW in aux).

## Owner's baseline

The owner's script (`baseline/owner_straps.tcl`) ran on this start with its region taken from the func-upper voltage
files. Cells over the budget cover nearly the whole core, so it added 65 M5 and 40 M6 straps a net at the grid's pitch,
half a pitch off the stock ones, with 838 and 752 stacks to the rails. Each variant was judged the same way, into
build/signoff/trial_full_base_MODE_CASE/.

| variant | worst VDD drop | worst VSS rise | worst VDD drop plus VSS rise | cells over 33.9 mV |
| --- | --- | --- | --- | --- |
| func-zero | 22.3 mV | 28.7 mV | 35.4 mV | 6 |
| func-upper | 30.7 mV | 39.8 mV | 48.3 mV | 20,475 |
| aux-zero | 22.4 mV | 24.8 mV | 31.0 mV | 0 |
| aux-upper | 30.9 mV | 36.0 mV | 43.9 mV | 14,081 |

At the corrected 33.2 mV block budget the baseline leaves 37 (func-zero), 21,575 (func-upper), 0 (aux-zero) and
15,932 (aux-upper) cells over. Its region, the bounding box of the func-upper cells over budget grown to whole grid
pitches, is the same at both budgets (12.1 to 121.0 um by 1.1 to 132.0 um before growing), so the corrected budget
leaves the baseline's metal as it is.

The baseline cuts each net's worst drop by 25% to 36%, because on this block the worst region is the whole core and
the script fills it. The tool must therefore beat a strong baseline. Timing, routing, drc and lvs of the baseline were
not judged.

## Model against the judge

The tool's own model read the start at 34.48 and 38.19 mV (func-zero) and 47.69 and 53.06 mV (func-upper) for VDD and
VSS, within 0.3% of signoff's worst figures.

## Reduced start

`make router-ci-start` took the reduced block (`router_tile_ci`, 6,493 cells after synthesis, two fakeram7_256x32)
to 6_final in 27 minutes on 4 cores while the full flow ran beside it, 18 of them in detailed routing. That is over
the 8 minutes asked of it. `signoff run signoff/router_ci.toml --only timing,routing,grid,power,ir --out
build/signoff_ci_start` passed every item: setup +22.9 ps and hold +12.8 ps (FF), 4.06 mW on the func workload,
worst VDD drop 13.2 mV and VSS rise 7.5 mV, a worst sum of 18.5 mV, no cell over 33.9 mV. Its drc, lvs and crossings
passed as well (build/signoff_ci_decks, build/signoff_ci_crossings). Its feed is a 20 um per-net pitch with 6 um
footprints, four sites per net.

The same database (sha256 3a38628fb17cdbcd) was judged in all four variants by `signoff run signoff/router_ci.toml
--only ir -D mode=MODE -D memory=CASE`, into build/signoff/trial_ci_start_MODE-CASE. Its block budget is 33.9 mV, with
the level-above share of 1.1 mV worked out from its own feed (run record "Feed trial on the reduced router").

| variant | power | worst VDD drop | worst VSS rise | worst VDD drop plus VSS rise | cells over 33.9 mV |
| --- | --- | --- | --- | --- | --- |
| func-zero | 4.06 mW | 13.2 mV | 7.5 mV | 18.5 mV | 0 of 7,865 |
| func-upper | 5.46 mW | 15.3 mV | 10.0 mV | 21.0 mV | 0 |
| aux-zero | 3.71 mW | 11.8 mV | 7.4 mV | 16.6 mV | 0 |
| aux-upper | 5.11 mW | 13.9 mV | 9.9 mV | 19.0 mV | 0 |

The worst sum falls on `clkbuf_0_clk_aux_regs` (48.0, 52.7) in the top-right corner in every variant. No feed with
two by two sites per net brings a cell of this block over its budget, so it keeps this feed.
