# Owner's baseline on the full router

The owner's script (`baseline/owner_straps.tcl`) ran on the frozen full router start with its region taken from the
start's func-upper voltage files (build/signoff/router_start_ir_func_upper). The run record "Router start at full
size" judged that baseline by `ir` alone. Here it is judged like the start and the tool's output, by
`signoff run signoff/router.toml --only timing,frozen,routing,grid,drc,lvs` on its database and a GDS streamed from it
(`make router-stream`), each run into its own folder.

## First judgement

The database judged first is the one of the start record, build/trials/full_baseline/baseline.odb. It was built with
the script as it stood at commit 930417d (the script had not changed since commit b6f05d2), and its log gives the same
region and counts as the start record: 65 M5 and 40 M6 straps on VDD, 62 and 43 on VSS, 838 and 752 stacks to the
rails. It was not rebuilt for a shape-by-shape comparison. The judged folder is build/signoff/baseline_trial_checks.

`routing` failed. The router's checker, which runs over the whole die, found eight markers between added straps or
pads and signal wires:

    fail rules/Lef58EolKeepOut/M3: 1 ...: VSS and net9005 at 117.464 84.270 um
    fail rules/Lef58EolKeepOut/M6: 2 ...: VDD and net9994 at 123.088 112.820 um, VSS and net8401 at 31.084 63.544 um
    fail rules/Lef58SpacingEndOfLine/M6: 1 ...: VSS and net8401 at 31.084 63.568 um
    fail rules/Metal_Spacing/M5: 2 ...: VDD and clknet_3_2_0_clk_router at 106.881 17.052 um, VDD and clknet_5_15__leaf_clk_router at 101.469 54.213 um
    fail rules/Metal_Spacing/M6: 2 ...: VDD and net9994 at 123.088 112.820 um, VSS and net8401 at 31.084 63.568 um

`drc` failed on one judged rule in its sample of 40 windows, at the same place as the M6 end-of-line marker:

    fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm' at (31.07, 63.57) in router_tile, (31.09, 63.57) in router_tile; stock blocks have none

Every marker sits at the end of an added strap or at a stack's M3 pad. The VSS M6 strap at y 63.68 um ended at
x 31.074 um, 19 nm short of a via of net8401. The M5 straps ended 51 and 68 nm from clock wires, where a strap of
0.12 um needs 72 nm to any shape (the LEF's spacing table). The M3 pad of a stack at (117.414, 84.240) reached to 26
nm below the end of a wire of net9005, inside that wire's end-of-line keep-out. The script entered M5 and M6 signal
shapes as drawn and grew M3 shapes by 30 nm in y, on the assumption that `pdngen` keeps its straps a spacing away
from obstructions. It does so along a strap's sides, but not at its ends.

## Fix

The script now grows M5 shapes by 72 nm along the straps, M3 shapes by 39 nm in y (the keep-out's 31 nm ahead of a
wire end, plus the 8 nm by which a pad passes the rail), and M6 shapes by 72 nm along the straps at first. With that,
the checker found one marker left (build/signoff/baseline_checks):

    fail rules/Metal_Spacing/M6: 1 ...: VDD and net9994 at 123.088 112.820 um

That VDD strap still ended at x 123.066 um, the far edge of the M5 strap that it crosses there, with a via of net9994
43 nm to the right and 23 nm above. `pdngen` keeps a crossing that its cut clears only in part and trims the strap to
that crossing's far edge, so the M6 growth is now 72 nm plus the 0.12 um of an M5 strap (192 nm). The strap then ends
at the crossing before. No strap that was legal was taken out by hand. The growth costs the straps' ends near signal
wires, as the counts show.

| figure | first judgement | first fix | second fix |
| --- | --- | --- | --- |
| M5 strap pieces, VDD and VSS | 65, 62 | 65, 62 | 64, 62 |
| M6 strap pieces, VDD and VSS | 40, 43 | 40, 43 | 40, 43 |
| M5-M6 vias, VDD and VSS | 1,258, 1,261 | 1,258, 1,260 | 1,255, 1,257 |
| stacks to the rails, VDD and VSS | 838, 752 | 836, 750 | 836, 750 |

## Judged again

The second fix, build/baseline/v4/baseline.odb from the script of commit 76487de, was judged the same way into
build/signoff/baseline_v4_checks. The router's checker now finds nothing on the whole die:

    PASS  routing      4 of 4 items passed, 2462 s

Timing is per mode and corner, the worst slack of signoff's `slack` items, with the count of failing endpoints. The
start's figures are those of build/signoff/router_start_checks, the tool's those of build/signoff/full8_out_checks
(run record "Tool on the full router").

| check | mode | corner | start | baseline, first judgement | baseline, second fix | tool, commit 47a44db |
| --- | --- | --- | --- | --- | --- | --- |
| setup | func | SS | -12.7 ps, 6 miss | -13.1 ps, 6 miss | -13.1 ps, 6 miss | -12.8 ps, 6 miss |
| setup | func | TT | +214.2 ps | +213.5 ps | +213.6 ps | +213.9 ps |
| setup | func | FF | +285.2 ps | +284.9 ps | +284.9 ps | +284.7 ps |
| setup | aux | SS | -12.7 ps, 6 miss | -13.1 ps, 6 miss | -13.1 ps, 6 miss | -12.8 ps, 6 miss |
| setup | aux | TT | +214.2 ps | +213.5 ps | +213.6 ps | +213.9 ps |
| setup | aux | FF | +285.2 ps | +284.9 ps | +284.9 ps | +284.7 ps |
| hold | func | SS | +28.4 ps | +29.1 ps | +29.1 ps | +29.0 ps |
| hold | func | TT | +17.6 ps | +18.0 ps | +18.0 ps | +17.8 ps |
| hold | func | FF | +11.2 ps | +11.6 ps | +11.6 ps | +11.4 ps |
| hold | aux | SS | +28.4 ps | +29.1 ps | +29.1 ps | +29.0 ps |
| hold | aux | TT | +17.6 ps | +18.0 ps | +18.0 ps | +17.8 ps |
| hold | aux | FF | +11.2 ps | +11.6 ps | +11.6 ps | +11.4 ps |
| slew limit | both | SS | 6 pins, worst 320.9 ps | 11 pins, worst 321.7 ps | 11 pins, worst 321.7 ps | 6 pins, worst 320.9 ps |
| clock-pin slew | both | TT | 7 pins, 64.331 ps | 7 pins, 64.359 ps | 7 pins, 64.359 ps | 7 pins, 64.355 ps |
| frozen | | | not run | pass | pass | pass |
| routing | | | pass | fail, 8 markers | pass | pass |
| grid | | | pass | pass | pass | pass |
| drc, judged rules | | | pass | fail, M6.S.2 twice | stopped after 23 of 40 windows, no verdict | pass |
| drc, stock-kind markers in the 40 windows | | | 17,716 in 16 rules | 20,078 in 17 rules | no verdict | 20,405 in 16 rules |
| lvs | | | pass | pass | pass | pass |

Against the start, the baseline's setup at the slow corner is 0.4 ps worse over the same 6 endpoints (total -26.7
against -26.3 ps), recovery at the slow corner 1.3 ps worse (275.0 against 276.3 ps), and every other item within
0.6 ps. Five more input pins pass the Liberty's 320 ps slew limit at the slow corner, by up to 0.4 ps (`_61395_/B`,
`_61396_/A2`, `_61628_/B`, `_61629_/A2`, `_61393_/A1`), and the start's six rise from 320.9 to 321.7 ps at the worst.
Added metal is the only difference between the two layouts. The script has no timing check, by design, so this is
left as the baseline's own figure and not fixed.

## Not run or not finished

The second fix's `drc` (signoff's 40 windows) stopped without a verdict after 23 windows, with no error in its log
and no report.json; the cause was not found, so `drc` is not judged on it. The whole-die run of
the deck's rules from M2 up (run record "Whole-die DRC of the full router") found no marker of a judged rule on it.
The second fix was not judged by `ir`, so the baseline's drops in the run records and in the README are still those
of the first build, which has 2 more stacks and 6 more M5-M6 vias on each net and one more M5 piece on VDD. The first
build was not rebuilt for a shape-by-shape comparison with the script that made it.
