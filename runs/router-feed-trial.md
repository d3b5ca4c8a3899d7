# Router feed trial

The block is fed from a bump array over it. Each bump site becomes block pins of its net on that net's M6 straps
inside the bump's 16 um footprint (tests/cases/router/flow/feed.tcl, run right after the grid is built), and the
grid's own pins along whole straps are removed. VDD sites form a square array of the per-net pitch, centred on the
core, and VSS sites sit half a pitch off in both axes, so neighbouring bumps lie the pitch over the square root of two
apart. Only footprints wholly on the core are used. Over every pin, M7 and V6 carry a routing obstruction from the
floorplan on, since the level above lands there.

We assume a fine-pitch flip-chip attach of the kind that dies of this class of process use, with neighbouring bumps
25 to 55 um apart. No document of the project gives the package, so this is an assumption.

## Trial

The trial read the full block's placed database from the clock trial (router-clock-trial.md), replaced the pins for
each pitch in the same session, and ran `analyze_power_grid` on VDD and VSS with the judge's sheet and cut
resistances. Instance power came from the timer at the typical corner, with the constraints at the chosen periods
(850 ps router, 900 ps host) and the timer's default activity. The RTL workload's dump did not annotate the placed
netlist (the timer annotates cell pins, and an RTL dump names only signals), so its toggle rate was counted instead:
0.096 toggles per bit and cycle in mode func, close to the default, and 0.038 in mode aux. Memories drew nothing
(zeroed Liberty). There was no clock tree yet.

| per-net pitch | sites per net | pins per net | worst VDD drop | worst VSS rise | worst VDD drop plus VSS rise | cells over 33.9 mV |
| --- | --- | --- | --- | --- | --- | --- |
| 40 um | 9 (3 x 3) | 27 | 7.08 mV | 8.69 mV | 14.91 mV | 0 of 45,910 |
| 50 um | 4 (2 x 2) | 12 | 18.06 mV | 8.92 mV | 25.40 mV | 0 |
| 60 um | 4 (2 x 2) | 12 | 15.62 mV | 9.73 mV | 22.86 mV | 0 |
| 70 um | 4 (2 x 2) | 12 | 15.64 mV | 9.10 mV | 22.68 mV | 0 |

Power in the trial was 7.39 mW in all (5.68 mW as the grid solver counts it), on a 131 um square core, about
0.43 W/mm2. The same estimate on the reduced block's placed database gave 1.35 mW and a worst sum of 10.9 mV,
where the judged reduced start, with its clock tree and workload, gave 4.06 mW and 18.5 mV (router_ci, mode func,
memories at zero). Scaled the same way, the full start should show about 1.7 times the trial's drop, some 43 mV at
a 50 um pitch and 25 mV at 40 um. The drop does not grow with the pitch past 50 um, because the core holds two by two sites per net from
50 to 76 um, and the centred array then moves its sites outward towards the core's corners. At 50 um the VDD sites
sit furthest from the opposite corner of the core.

## Decision

The per-net pitch is 50 um (neighbouring bumps 35.4 um apart), with 16 um footprints, which gave the largest drop
of the pitches tried. The array is centred on the core. Each net then has four sites of three pins each on the full
block. By the reduced block's calibration the start should exceed the 33.9 mV block budget by about a quarter with the
memories at zero, and by more in the upper case, whose twelve memories add several milliwatts beside the datapath.
A 40 um pitch would leave the zero case under the budget.

The judged start bears this out. At 24.4 mW in mode func the worst sum is 48.4 mV with the memories at zero and
67.8 mV in the upper case, and 22.0 and 37.5 thousand of the 48.7 thousand standard cells exceed 33.9 mV
(router-start.md). The calibration from the reduced block had predicted about 43 mV for the zero case.

The reduced block, 53 um across, has its own per-net pitch of 20 um with 6 um footprints, chosen only to give each
net two by two sites on its core. It stands for no package.
