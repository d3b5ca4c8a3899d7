# The full router with work-counted caps and window reroute sessions

The full router's start was rebuilt on a new machine by `make router-start` in 100 minutes beside other work, bit for
bit the frozen start (6_final.odb sha256 f8fe67b0c32941b8). The start and the owner's baseline were judged again by
signoff and gave the recorded figures (worst drops 38.3, 53.2, 34.8 and 48.0 mV at the start, 28.7, 39.8, 24.8 and
36.0 mV on the baseline). The tool then ran twice on it, `bin/pdnaugment run tests/cases/router/full.run.toml`, and
the second output was judged in fresh signoff processes (`ir` in four variants, and `timing`, `routing`, `grid`,
`frozen`, `drc` and `lvs` in one run).

## Attempt 1, commit 37ffb76: work caps, whole-die sessions

The selection ended on the benefit floor after 17 solved batches and 144 reviewed candidates, with the widening pass
(180 straps), where the release run had skipped widening under load. Reroutes still used whole-die sessions. Round 1's
router call took 106 s for 5 nets and routed none (two left unrouted inside their windows), and round 2's call was
still running after 1,000 s, with a net failed on an M2 end-of-line keep-out:

    reroute of core.input_port\[1\].buffer.ram.bank_data\[43\] failed: left unrouted
    reroute of net10364 failed: Lef58EolKeepOut on M2 at [33899, 79794, 33925, 79812]

We stopped it after 41 minutes to run the window sessions instead.

## Attempt 2, commit 2b3b44f: window sessions

| step | seconds |
| --- | --- |
| snapshot, checks, reference timing and networks | 357 |
| selection: 11 bulk batches, widening of 187 straps, stop on the floor | 427 |
| round 1 router call: 8 nets of 4 candidates, 8 routed clean, 9 sessions | 262 |
| round 1 apply and re-timing (4 endpoints lost slack within the rule, so the round was kept) | 163 |
| proofs, with the trade-off state written | 2,851 |
| total (1:08:00 wall clock, 5.9 GB) | 4,076 |

The output has 3,463 straps, 36,788 vias and 8 rerouted nets, the first reroutes kept on the full router. Each of the
8 passed the router's checker over its window. The judged output passes `routing`, `grid`, `frozen`, `drc` and `lvs`,
so the kept reroutes pass them too. The run took 68 minutes, over the hour, because writing the trade-off proof state
took 47 minutes: its 778 candidates rip nets that needed 44 more router sessions, of which 43 were refused when the
call ran out of sessions and one ran past 300 s. The method itself took 20 minutes.

| variant | start | baseline | output | cut | cells over 33.2 mV (start, baseline, output) |
| --- | --- | --- | --- | --- | --- |
| func-zero VSS | 38.3 mV | 28.7 mV | 21.8 mV | 43.1% | 23,821, 37, 0 |
| func-upper VSS | 53.2 mV | 39.8 mV | 30.2 mV | 43.2% | 37,926, 21,595, 301 (worst 34.7 mV) |
| aux-zero VDD | 34.8 mV | 22.4 mV | 20.0 mV | 42.5% | 18,223, 0, 0 |
| aux-upper VDD | 48.0 mV | 30.9 mV | 27.2 mV | 43.3% | 36,739, 15,946, 0 |

Timing was counted by the strict rule (no endpoint newly failing, WNS and TNS no worse as printed, no more failing
endpoints): all 48 items are met (runs/router-part1-bars.md). Setup at the slow corner is -12.22 ps on the output
against -12.66 ps at the start. The owner's baseline misses the same rule in 4 items (runs/router-baseline-timing-recount.md):
setup at the slow corner in both modes, -12.66 to -13.10 ps with TNS -26.28 to -26.67 ps, and recovery at the slow
corner, +276.3 to +275.0 ps, a positive worst slack that fell by 1.3 ps.

The cells-over-budget bar is still missed in func-upper: 301 cells, worst 34.7 mV at `clkbuf_leaf_364_clk_router`,
in the bottom-left corner (runs/pictures/router_full_hotspots.png), against 478 in the release run and 317 on the
idle machine's run of commit 9f802c0. The tool's proof calls 236 of its model's 238 cells a timing trade-off: its
state reaches 28.1 mV with 778 candidates, 589 of them over a coupling budget and 117 refused by the slack guard, and
34.5 mV with the 72 allowed ones. The state was written as `proofs/trade1` with 731 of the 778 candidates, 47 left out
for want of a reroute. `make`'s proof rules judged it (`ir` in four variants, and `timing`, `frozen` and `routing`):

| variant | output | trade-off state |
| --- | --- | --- |
| func-zero | 0 cells over, worst 25.8 mV | 0, worst 22.5 mV |
| func-upper | 301 cells over, worst 34.7 mV | 0, worst 30.9 mV |
| aux-zero | 0, worst 23.4 mV | 0, worst 23.4 mV |
| aux-upper | 0, worst 31.8 mV | 0, worst 31.7 mV |

`frozen` and `routing` pass. Against the start, timing misses the strict rule in 2 of 48 items, setup at the slow
corner in both modes, and only by WNS:

    timing | setup/func/SS | worst -0.012657 -> -0.012793 ns, TNS -0.02628 -> -0.02532 ns, failing 6 -> 5 | MISSED | WNS

The worse endpoint is `core.switch_input[2].arbiter.above_last[3]$_DFFE_PN1P_/D`, -12.66 to -12.79 ps. The other four
failing endpoints gained 0.2 to 0.4 ps, and no endpoint newly fails. The refused metal therefore costs 0.13 ps at one
endpoint, and the slack guard and coupling budgets refused far more than the judge needs. The fix that follows is to
let re-timing decide for refused candidates in a trial batch, reverting what it shows worse. It has not been built.

The replay onto a fresh copy gave the same 126,577 shapes and wires and the 8 rerouted nets as recorded
(`tests/e2e/same_shapes.py`), and the landing check finds no added shape over a feed pin on the output or the replay.
Not run: the replay judged by signoff, and the whole-die DRC.

## Why the trade-off state took 47 minutes

We read the cause from attempt 2's run log and the sessions in `proofs/trade1/reroute/`. The 47 candidates of the
state that rip nets ripped 173 nets, all near the bottom-left corner, so their windows met and the router call put
them in one cluster of turns. The first pass ran 57 sessions in 25 turns, one turn after another, and the longest
session of each turn added up to 2,359 s. The 57th session, over `net9946`, ran past its 300 s. The call then routed
the cluster again from its first turn, and after 10 more sessions it ran out of its 64 sessions and refused the 43 nets
left (the log's "no router session left in this round"). The call ran from 00:35 to 01:20, and its 67 sessions took
4,296 s, 1.7 side by side on average. None of the 47 candidates reached the database, which in the model reaches
28.15 mV without them against 28.10 mV with them.

The fix bounds the written proof states' reroutes by work: at most `[limits] proof_ripped_nets` nets together (10 by default,
the size of one round's router call), taken state by state in the order written, each call of at most two sessions a net. The other
candidates that rip nets are left out and named under `cut` in `proofs.json`, and `hotspots.rpt` counts them. It has
run on the reduced router only, and the full router has not been run with it.
