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

## Not checked

Gcell size, other adjustments, a lower utilisation and a smaller block were not tried. The trial ran on a machine
loaded several times over, so its elapsed times are not comparable with the flow's, only its processor times.
