# Reroutes on the reduced router

The reduced router's start (the CI block, 6,443 cells after synthesis) was run with the CI run file's settings and reroutes built, that is with the candidates whose stacks rip ordinary signal nets offered to the selection. The tool was that of commit 34d1cba, run into its own folder with the run file's output folder moved there. The output was replayed onto a fresh copy, compared with `tests/e2e/same_shapes.py --changes`, streamed with `make router-stream` and judged by `signoff run signoff/router_ci.toml --only routing,grid,frozen,drc,lvs` into its own folder. `tests/e2e/reroute_checks.py` then worked the output's reroutes through the failing and restoring cases.

## Result

Of 7,199 candidates, 2,107 need a reroute, of 1,713 distinct signal nets. The selection chose 112 candidates in one round, one of which rips three nets. All three were routed clean and kept, and the round's re-timing found no endpoint worse.

| figure | value |
| --- | --- |
| candidates with rips offered | 2,107 of 7,199 (1,713 nets) |
| candidates with rips chosen | 1 of 112 |
| nets ripped and rerouted | 3 |
| router sessions in the round | 4 (one plan, three routes), no retry |
| router call | 104 s, of which 84 s for one net |
| failures, candidates dropped | 0, 0 |
| candidates that now conflict with the kept reroutes' group | 40 |
| tool run | 329 s, 112 straps, 4,504 vias, 3 reroute records |

| session | net | held nets | obstructions beside guarded nets | route | checker | total |
| --- | --- | --- | --- | --- | --- | --- |
| route1 | `_05511_` | 343 | 180 | 2.8 s | 0.9 s | 6.1 s |
| route2 | `_05548_` | 383 | 195 | 3.1 s | 0.8 s | 6.3 s |
| route3 | `net1356` | 1,298 | 1,283 | 75.6 s | 4.0 s | 84.0 s |

`net1356` spans about 16 by 5 um, so its session covered a third of the die. The three nets' windows meet, so they were routed in three turns, each on the new wiring of those before it.

The replay and the judge:

    same_shapes: 18871 shapes and wires equal, 3 rerouted nets as recorded
    PASS  grid         7 of 7 items passed
    PASS  frozen       5 of 5 items passed
    PASS  routing      4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: 13434 markers lie in 16 rules that stock blocks break too, and are not judged

The tool's modelled drops are the same to the microvolt (worst func-upper cell 13.731 mV) as in the first run, which chose no rip candidate, so the three stacks did not move a worst figure on this block.

`tests/e2e/reroute_checks.py` on the output:

    case 1: the checker failed 3 of 3 nets with the stacks in place (7 markers)
    case 2: 3 nets restored, 0 to reroute, 0 more reverted; the checker failed 0 of them
    case 3: 60 nets guarded around _05511_; 3 nets failed, 3 candidates dropped, 0 nets rerouted, 6 sessions

Case 1 is the checker seen to fail: with the candidate's stacks in place and its nets on their input wiring, it reported shorts and a spacing marker on M3 at each stack. Case 2 reverted the candidate, restored the nets' input wiring and checked it clean in one session of 7.3 s. In case 3, guarding every net near the ripped ones blocked their tracks, two nets failed with a short and an end-of-line marker on M2, and the long one ran out of its session's 120 s. An earlier trial with only the neighbours of `_05548_` guarded, and three made-up candidates ripping `_05511_`, `_05548_`, and `net1356` with `_05548_`, dropped the two that rip `_05548_` and routed `_05511_` again clean for the third.

## What failed first

The first run costed each ripped net at four tracks, and the selection then chose 111 candidates and no rip candidate. At one track per net, about the detour of a short reroute, it chose the one above.

One session over all the nets of a round was the first design. With 20 nets of the reduced router, a session over the whole die took 237 to 262 s with six threads, 210 to 232 s of them in the detailed router, for 36 to 88 um of new wiring. The router loads every tile of the die in its first two passes. Shrinking the die to the windows of the nets did not help while the windows spread over the block, and a cluster of 13 nets over 37 by 27 um took 304 s on one thread. Each net now gets its own session shrunk to its window, up to six at a time, and the same 20 nets took 64 s, and 96 s in a second run beside a signoff job, at 5 to 39 s a session.

A net that cannot be routed clean kept its session searching for ten minutes, since the router ran pass after pass, and from the fourth pass on some take minutes over large windows around the markers. Every net that routed clean on this block needed three passes at most, so the router now stops after three, and a session after 300 s.

The replay encoded a junction's own point twice, because the decoder gives it again as the first point of the branch. The router's wiring on this block has no such junction, so the output was not affected, but the branched wiring of `tests/unit/test_reroute_replay.py` read back with a segment of no length. A session error names its pin only in the log, since the exception carries just the message's code (`DRT-1231`), so the session now reads its own log.

## Not checked

No re-timing round of this block found a worse path, so no reroute was reverted for timing here, and tracing a worse path to a reroute (R8) or to rerouted wiring beside it (R16) ran only in `tests/unit/test_reroute_loop.py` on gcd, with planted slowdowns. No session error came up on its own. The full router was not run with reroutes. There 28,854 of 94,692 candidates need a reroute, and a round may rip 40 nets. Each session reads a DEF of 51 MB instead of 7.9 MB and walks about seven times as many nets, cells and supply shapes before it crops them, which we estimate at 30 to 40 s a session before routing. Forty nets six at a time, with some in turns, would then take about 4 to 6 minutes a round, at or over the specification's 4-minute share, and a lower `ripped_nets` is the lever if it does. This estimate is not measured.
