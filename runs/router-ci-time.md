# CI time of the reduced router

CI takes the reduced router (`router_tile_ci`, 7,987 nets, two `fakeram7_256x32`) through the stock flow, makes its
workloads, runs the tool, replays its change list and judges the output. The last CI runs took 37 to 39 minutes
against the specification's 20. The reduced start's flow took 27 minutes on 4 cores, 18 of them in detailed routing,
while the full block's detailed routing took 61 minutes on 10 cores for six times the nets. This record looks for the
cause in the reduced configuration, and finds none: the reduced block costs the detailed router no more per net than
the full one.

## The router's logs

Both starts' detailed routing (build/router_ci and build/router, logs/asap7/router/base/5_2_route.log) runs four
search iterations and a short guides pass, with the same mix of markers. The first iteration leaves about one marker
in every four nets, most of them on M2 end-of-line keep-outs at the cells' pins. Pin access found every pin a point,
the memories' pins included (150 of 150 planar on the reduced block, 391 of 391 on the full one). Global routing had
no overflow on either block, and the reduced one is the less crowded.

| figure | reduced | full |
| --- | --- | --- |
| nets | 7,987 | 48,976 |
| global routing use of M2, M3 | 31.6%, 28.3% | 36.7%, 37.0% |
| markers after iterations 0 to 3 | 1,791, 195, 138, 4 | 11,818, 1,173, 781, 29 |
| of them M2 end-of-line keep-outs, iteration 0 | 690 | 4,917 |
| threads | 4 | 10 |
| pin access, elapsed and processor minutes | 1.4, 5.5 | 3.6, 33.8 |
| detailed routing, elapsed minutes | 15.9 | 56.2 |
| detailed routing, processor minutes | 56.0 | 374.6 |
| processor minutes per thousand nets | 7.0 | 7.6 |
| processor minutes per elapsed minute | 3.5 | 6.7 |

The ratio of the two elapsed times follows the threads: 15.9 minutes on 4 threads and 56.2 on 10 are 64 and 562
thread-minutes, 8.0 and 11.5 per thousand nets. The reduced block's routing is as hard per net as the full block's,
and a little cheaper. Its flow is long because detailed routing on this kit costs about 7 processor minutes per
thousand nets, and 4 threads of a shared machine cannot do 56 processor minutes in less than about 15.

## Layer adjustment trial

M2 carries most markers, so one trial moved global routes off it. The reduced start's tree-stage database was
globally and then detail routed twice side by side, on 2 threads each while the machine ran about 100 jobs on its 15
cores (build/exp/A and build/exp/B): once with the platform's adjustment of 0.25 on every layer, once with 0.6 on M2,
0.45 on M3 and 0.15 above. Placement was not redone, and the global routing stage's repair steps were left out.

| adjustment | global routing demand on M2, M3, M4 | markers after iterations 0 to 3 | passes after them | detailed routing, processor minutes |
| --- | --- | --- | --- | --- |
| 0.25 on M2 to M7 | 16,844, 20,183, 5,651 | 1,638, 189, 219, 8 | one guides pass | 59.5 |
| 0.6 M2, 0.45 M3, 0.15 above | 11,714, 18,041, 10,466 | 1,375, 153, 127, 2 | two guides passes, one stubborn-tiles pass | 59.0 |

The adjusted run began with 16% fewer markers and stayed ahead through three iterations, but its last marker took a
stubborn-tiles pass of 7 processor minutes, so both took the same time. One run each cannot separate a gain of a few
per cent from the router's own scatter. The reduced configuration was therefore left as it is.

## CI from a clean clone

A clean clone of commit 63709cb ran `.ci/run` with an empty HOME, under `taskset` on 5 of the machine's 15 cores, so
that every step that sizes itself by `nproc` took 5. The machine ran 55 to 100 other jobs during the first half hour
and 15 to 25 after. The run passed, in 58 minutes. Its reduced start came out bit for bit the same as the shared one
(6_final.odb sha256 3a38628fb17cdbcd), and detailed routing left the same markers after each iteration.

| step | minutes |
| --- | --- |
| packages | 0.1 |
| routed gcd block and its workloads, for the unit tests | 5.5 |
| unit tests (203) | 2.8 |
| planted faults (6 of 6 caught) | 1.6 |
| reduced router through the stock flow | 41.6 |
| of which detailed routing | 26.9 |
| memory views and the two workloads | 1.4 |
| the tool | 4.0 |
| replay and shape comparison | 0.25 |
| `routing`, `grid` and `frozen` on the output | 0.8 |
| all | 58.1 |

Detailed routing took 67.8 processor minutes there, in 23.5 minutes on 5 threads. The other stages of the flow took
14.7 minutes, most of it in global routing (4.4) and placement (3.9), and the rest of CI 16.5. The 20-minute aim
cannot be met with this block and this flow. Detailed routing alone needs 56 to 68 processor minutes, which is 16 to
19 minutes even at the 3.5 busy threads that 4 gave the shared start. The specification's 6 minutes for the whole
flow is less than the other stages alone took on the shared start (8.3 minutes), however many threads routing gets.
From the figures above, CI on an idle 15-core machine would take about 25 to 30 minutes, an estimate that was not
run.

## Not checked

Gcell size, other adjustments, a lower utilisation and a smaller block were not tried, and CI was not run on an idle
machine. The adjustment trial ran on a machine loaded several times over, so only its processor times compare with
the flow's.

## Unit tests beside the flow

Until commit 706f6bd, `make ci` ran the routed gcd block, the unit tests and the planted faults before the reduced
router's flow, about 10 minutes in a row. They share no build folder with the end-to-end part (build/tests against
build/router_ci and build/signoff), so `make ci` now runs them in the background beside it and shows their log at the
end. A clean clone of commit 706f6bd ran `.ci/run` with an empty HOME under `taskset` on 5 of the 15 cores, while the
machine carried a full-size flow and two whole-die DRC runs (load 10 to 15). It passed in 1,916 s (32 minutes), against
58 minutes for the same 5 cores before. The reduced start came out bit for bit the same (6_final.odb sha256
3a38628fb17cdbcd).

| step | minutes |
| --- | --- |
| gcd block, unit tests and planted faults (6 of 6 caught), beside the flow | 11.0 |
| reduced router through the stock flow | 24.0 |
| of which detailed routing | 15.5 |
| the tool, replay, `routing`, `grid`, `frozen`, landings and proofs | 8.0 |
| all | 31.9 |

The 20-minute aim is still missed, by the flow alone.

A clean clone of commit d505108, with the same CI steps, then passed `.ci/run` with an empty HOME in 1,580 s
(26 minutes) on all 15 cores, while a whole-die DRC run held 3 of them.
