# Revised router start at full size

The revision (designs/router_rev.json, responses first in both switch stages with `RESPONSE_WEIGHT` 3) was taken
through the stock flow by `make router-rev-start` at commit 74af207, on 10 cores beside other work, in about 2 hours 45
minutes. The kept database was the first router's final database, rebuilt bit for bit in the same session. Die, core,
signal pins, macros, feed, stock grid and obstructions were taken from it, and `kept.py compare` passed after the flow:

    kept.py: same floorplan, 12 blockage, 1 core, 1 die, 37350 grid, 12 macro, 48 obstruction, 508 pin, 970 row

The start is frozen as 6_final.odb with sha256 afed6497fad8ecc5. Its workloads were made by `make router-rev-vcd`
(the bench's func and aux runs on the routed netlist). The memory-current upper bounds are the first router's
(tests/cases/router/memory_currents.csv), since the masters, their clock and their pins are the same.

## Judged start

`make rev-start-judged` ran `ir` in four variants and `timing`, `routing`, `grid`, `drc` and `lvs` in fresh signoff
processes with signoff/router_rev.toml.

| variant | worst VDD drop | worst VSS rise | worst VDD drop plus VSS rise | cells over 33.2 mV |
| --- | --- | --- | --- | --- |
| func-zero | 34.4 mV | 37.5 mV | 47.32 mV | 21,713 |
| func-upper | 47.8 mV | 52.4 mV | 65.32 mV | 37,836 |
| aux-zero | 34.6 mV | 34.0 mV | 44.51 mV | 18,337 |
| aux-upper | 48.1 mV | 48.9 mV | 61.43 mV | 36,951 |

`routing`, `grid`, `drc` and `lvs` pass, with no router or DRC violation. As on the first router, the stock flow left
three sign-off limits missed: setup at the slow corner by 2.3 ps on 4 of 8,277 endpoints in both modes, clock-pin slew
at 64.4 ps against 60 ps on 6 pins at the typical corner, and input-pin slew up to 343.8 ps against 320 ps on 18 to 24
pins. The tool's timing bar is "no worse than the start", so these stay as they are. The landing check finds nothing
over a feed pin.

## Level-above share and budget

The worst variant is func-upper, with 23.71 mW of logic (signoff's per-instance power) and 10.36 mW of memories,
34.07 mW or 48.7 mA at 0.70 V. One of the four sites of a net then carries 12.2 mA, which drops 0.86 mV over the
site's 70.8 mΩ, so the share is 1.72 mV, taken as 1.8 mV, and the block budget is 33.2 mV, as on the first router
(specification, "Supply").

## Owner's baseline

The owner's script, unchanged, on the region of the revised start's cells over 33.2 mV in func-upper, judged alike:

| variant | worst VDD drop | worst VSS rise | cells over 33.2 mV |
| --- | --- | --- | --- |
| func-zero | 22.6 mV | 27.3 mV | 2 |
| func-upper | 31.3 mV | 38.3 mV | 19,480 |
| aux-zero | 22.7 mV | 24.7 mV | 0 |
| aux-upper | 31.4 mV | 35.8 mV | 15,596 |

Its layout and timing checks (`signoff run --only` of the start's checks with frozen, build/signoff/rev/baseline-checks)
fail in routing and in slack where the start passes or fails less:

| check | start | baseline |
| --- | --- | --- |
| routing | 4 of 4 items | 3 of 4: three M4 corner-spacing markers between a new VSS strap and signal wires (net10318, net9338, net9452) |
| setup, both modes, SS | -2.265 ps, 4 of 8,277 endpoints fail, 5.3 ps in all | -2.602 ps, 5 endpoints fail, 6.7 ps in all |
| frozen | not run on the start | 5 of 5 items |
| grid, lvs, drc, parasitics, corners, sdc, exceptions, constrained | pass | pass |
| electrical, clocks | fail: data slew up to 0.337 ns against 0.32 at 24 pins, clock-pin slew 64.4 ps against 60 at TT at 6 pins, both left by the stock flow | fail alike (clock-pin slew 64.5 ps) |

So the baseline misses the timing bar and the routing bar on the revised router.
