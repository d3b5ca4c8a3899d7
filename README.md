# wildspitze-pdn

`pdnaugment` adds power-grid metal to a routed and extracted ASAP7 block. It fills free routing tracks of M3 to M7 with VDD and VSS straps and the vias that tie them to the existing grid, so that the worst static IR drop falls in every mode and memory-current case, while sign-off timing, placement and the netlist hold. It writes the augmented database, a replayable change list and a report that gives every remaining hot spot its reason.

The tool reads the database once into a snapshot, builds the resistor network of each supply net the way the judge's grid solver builds it, and ranks candidate straps by one adjoint solve per scenario. It takes the best batches, solves again after each one, and reroutes the signal nets whose tracks a chosen via stack needs, each in a scratch router session of its own. It then writes the database, re-extracts and re-times it in child OpenROAD sessions, and takes out the straps and reroutes beside any path that got worse.

| document | content |
| --- | --- |
| `doc/specification.rst` | interfaces, method, targets, budgets and their arithmetic |
| `doc/user_guide.rst` | for a block owner: the inputs, the run file, a run on the reduced router, reading its report, judging the output, every error message |
| `doc/design_review.rst` | faults found in the plan, their fixes and what covers them |
| `doc/router.rst` | the router test block: ports, clocks, resets, crossings, protocol model |
| `doc/scratchpad.rst` | the scratchpad test block: ports, clocks, resets, banks, ordering, models and bench |
| `baseline/README.rst` | the owner's baseline script |
| `runs/` | records of the runs that decided something |

## Use

    bin/pdnaugment run RUNFILE
    bin/pdnaugment analyse RUNFILE [--judge SCENARIO=SIGNOFF_FOLDER ...]
    bin/pdnaugment replay RUNFILE --changes changes.jsonl --out DIR
    bin/pdnaugment reapply RUNFILE --changes changes.jsonl

The run file is described in the specification. `tests/cases/router/ci.run.toml` and `full.run.toml` are examples.

## Tests

    make test        # unit tests (pytest), about 17 minutes on four cores
    make test-slow   # the unit tests that run for minutes, such as reroute sessions on a die of 177,664 cells
    make faults      # planted faults, each must be caught
    make ci          # what CI runs: unit tests and planted faults beside the tool end to end on the reduced router
    make model       # the test blocks' protocol models (rumur); each rejected variant must fail
    make router-sim router-sim-rev scratchpad-sim   # the test blocks' self-checking testbenches (Verilator)

`make test` includes `tests/unit/test_reset_cones.py`, which elaborates every test block's RTL with yosys and fails where a reset, asserted at once, reaches the data or enable input of a register or SRAM pin that it leaves running. `.ci/run` installs the Python packages and runs `make ci`. The end-to-end part takes the reduced router through the stock flow, makes each mode's VCD on its routed netlist, runs the tool, replays the change list onto a fresh copy and compares the two shape by shape and every rerouted net with its record, and judges the output with `signoff run --only routing,grid,frozen` and each proof state that the tool wrote with `--only ir` in four variants (at the block's own budget it writes none). `tests/e2e/feed_landings.py` then checks the start, the output and the replay against the start: no added shape and no signal wire may lie on M7 or V6 over a feed pin. `make e2e-reapply` reapplies the output's own change list onto the same start and `tests/e2e/reapply_check.py` fails unless every record is kept. `tests/e2e/reroute_checks.py RUNFILE OUTPUT WORK` works an output's reroutes through the failing and restoring cases, outside CI, and `tests/e2e/reroute_time.py DATABASE FOLDER` times a reroute's sessions from window DEFs and from the whole DEF.

`make full` rebuilds every full-size result from committed files: the full router (`make router-full`), the revised router (`make rev-full`) and the scratchpad (`make scratchpad-full`). The scratchpad runs beside the two routers, and the revised router's stock flow starts from the full router's placement (`make router-place`), whose floorplan `kept.py compare` finds the same as the final database's, beside the rest of that router's flow, judged runs and tool run. `FULL_PARALLEL_JOBS` (4) sets how many judged runs go side by side in each router part. Each block's target takes it through the stock flow, makes each mode's VCD on its routed netlist, and judges the start and the owner's baseline in four `ir` variants and by the timing and layout checks. It then runs the tool, replays the change list onto a fresh copy, judges both alike and compares them (`tests/e2e/same_result.py`), and writes the bars to `runs/`. The same landing check runs on the start, the baseline, the output and the replay. The proof states are judged on the full router and the scratchpad, but not on the revised router, whose bars therefore list no cell as unfixable. On the revised router the tool is `reapply` of the full router's change list, and `run` from scratch on the same start is judged beside it with bars of its own, so the revised router runs only once the full router's change list is up to date. A tool run that fails or reaches its safety stop keeps its files but is dated back, so that the next call runs the tool again instead of judging that output. A block that fails or misses a bar does not stop the next one, and `make full` exits non-zero if any block did. It is not part of CI, and it has not been run over the three blocks (known issue 23). `make die-drc` runs the kit's deck over the whole die (known issue 16).

## Status

The tool reports version 2.0 (`bin/pdnaugment --version`), but release 2.0's run of `make full` has not been made (known issue 23). The test blocks' RTL has since been mended (resets that assert and release on the clock of the logic they clear, and a round-robin pointer per class at each switch stage of the revised router), and every block was laid out again from it (run record "Test blocks laid out again after the RTL mends"). A network reset of one cycle of each clock then let a host request taken before it leave the router after it (design review R35). With that mended, the four routers were laid out once more, with setup repaired to 20 ps over the flow's estimate, and the full and reduced routers' new starts meet every timing check (run record "Test blocks laid out again after the short-reset mend", known issue 28). The scratchpad's flow now estimates with layer capacitance fitted to its own extraction, repairs hold between its clocks with one corner loaded, routes resistance-aware globally and routes every net again after the repair, but no start of it has yet been made with these settings (known issue 33). The tool has not run on the starts laid out after the short-reset mend. The tool at commit 8471d1e has run on the earlier new starts of the full router and the scratchpad, laid out by the flows of commits f0e387c and 73be944 (run record "The tool on the starts laid out after the RTL mends"). Since commits e84996c and 4a2f628, every clock net and signal net with 1 ps of margin or less gets no coupling budget. On the full router's earlier new start it meets 66 of 68 bars and misses the cells-over-budget bar in func-upper and aux-upper (known issue 32). On the scratchpad it wrote no edits again (known issue 20). Its figures are in the first column of the table below. The other tool figures come from the starts before the mends: the frozen starts of the run records named beside each figure, whose RTL is that of commit 3a70bbe. The revised router's figures come from the method of commit 83bfbd5, and the tool has not run on any of the revised router's new starts. Since 1.0 the
selection's caps count work and the wall clock is only a safety stop (exit 3), each reroute session reads a DEF cut
to its window and holds the nets whose wiring meets its area, every reroute is checked against the whole die before
the splice, a timed-out session runs once more and then stops the run, the timing bar counts every newly failing
endpoint and compares WNS and TNS as printed, a failing port check halves the coupling budgets of the clock tree whose
reference register moved, a failing slew limit trims the chosen metal to the halved budgets of the nets whose slew
fell (design review R32), a net whose reroute failed bars every candidate that rips it (R33), `reapply` carries the earlier run's decisions only onto the start that they were made on (R34), the refused metal of the
timing trade-offs is tried by re-timing, the written proof states' reroutes are bounded by work, and `reapply` is
built. Of the second release's blocks, the revised router is frozen with its judged start and baseline (run record
"Revised router start at full size"), and so is the scratchpad (run record "Scratchpad frozen start"), on which the tool misses bars (known issue 20).

On the frozen start, before the mends, the full router met every bar. That was the tool at commit eccea15 on the
start rebuilt bit for bit from the frozen one, the output and its replay judged by signoff in fresh processes (run record "The full router with the trial
of refused metal"; its table is runs/router-bars.md at commit 5017d7f). Commits 98831d6, a0a87d4 and c84c6a8 wrote the same change list
byte for byte (22, 26 and 35 minutes), and the output of 98831d6, judged again, gives the same table, as does the output of commit 83bfbd5 on the rebuilt start of a new machine (31 minutes). The revised
router's come from `reapply` and `run` from scratch at commit 83bfbd5, judged at afb056b (run record "Reapply on the
revised router", attempt 7; runs/router-rev-bars.md and runs/router-rev-scratch-bars.md). The reduced router's come from the run
record "Tool on the reduced router" (commit f96a636). The block budget is 35 mV less the level-above share worked from
each block's own feed (design review R18), 33.2 mV on both full routers and 33.9 mV on the reduced one.

| bar | full router (about 49,000 cells), earlier new start (flow at f0e387c), commit 8471d1e | full router, frozen start, commit eccea15 | revised router, frozen start, `reapply` / `run` at 83bfbd5 | reduced router (about 6,400 cells) |
| --- | --- | --- | --- | --- |
| worst drop per net at least 25% below the start, four variants | met, 30.9% to 44.0% | met, 42.8% to 48.7% | met, 41.8% to 47.9% / met, 45.6% to 51.5% | met, 40.8% to 54.8% |
| worst drop below the owner's baseline, four variants | met, by 2.5 to 5.5 mV | met, by 2.5 to 12.4 mV | met, by 4.2 to 8.3 mV / met, by 5.3 to 10.0 mV | met, by 3.0 to 6.4 mV |
| no standard cell over the block budget | missed in func-upper, 6,428 cells, worst 41.7 mV, and aux-upper, 2,755 cells, worst 37.3 mV (start 37,744 and 36,362, baseline 23,395 and 18,553; known issue 32) | met in every variant, worst 32.0 mV in func-upper (start 37,926 cells, baseline 21,595) | missed in func-upper, 107 cells, worst 34.5 mV (known issue 24) / met, worst 33.1 mV | met, but the start had none either (known issue 4) |
| timing no worse than the start (no newly failing endpoint, WNS and TNS as printed, no more failing endpoints), every check, mode and corner | met, all 48 items (setup at SS -4.30 ps against -4.31 ps) | met, all 48 items (setup at SS -12.15 ps against -12.66 ps) | met / met, all 48 items | met under the earlier 1 ps rule, not recounted |
| placement and netlist unchanged (`frozen`) | met | met | met / met | met |
| no open, floating or illegal added shape (`grid`, `routing`, `drc`, `lvs`) | met for judged rules; the stock-rule marker count and the whole die were not checked (known issues 3 and 16) | met for judged rules; the whole die was not checked again (known issue 16); missed for the stock-rule marker count (known issue 3) | met for judged rules / met for judged rules | met for judged rules, missed for the stock-rule marker count (known issue 3) |
| replay gives the same result | met: replay judged the same in all five runs | met: 128,358 shapes and wires, 8 rerouted nets, replay judged alike | met: judged the same in all five runs / not replayed | met in CI, shape by shape |
| run time under the hour | missed, 90 minutes on a machine shared with the scratchpad's flow and tool (known issue 21) | met, 36 minutes on a loaded machine, 22 at commit 98831d6 | met, 35 minutes / met, 22 minutes | met |

On the earlier new start the full router's output has 4,435 straps, 33,293 vias and 22 rerouted nets. On the frozen start it had 3,844 straps, 38,188 vias and 8 rerouted nets; the trial kept 381 of the 672 refused
candidates that it tried. `runs/pictures/router_full_hotspots.png` shows the feed sites and the cells over the budget
in func-upper at the frozen start and on its output. `runs/pictures/router_full_new_start_hotspots.png` shows the same for the earlier new start and its output, where the cells left over the budget fill the bottom-left part of the core, which got almost no added strap. A clean clone of commit 6d5333f passed `.ci/run` with an empty HOME in 27 minutes (1,609 s) on a machine loaded by the full router's, the revised router's and the scratchpad's stock flows (known issue 5); later commits change documents and run records only.

## Known issues

1. Reroutes are kept at full size, but few are asked for. Each router session now reads a DEF cut to its window (run record "Reroute sessions from window DEFs"). In the full router's run of commit 2b3b44f the selection chose 4 candidates that rip signal nets, and one router call of 262 s routed their 8 nets clean in 9 sessions. Re-timing kept them, the judged output passes `routing`, `grid`, `frozen`, `drc` and `lvs`, and the replay reproduces them wire by wire. The run of commit 37ffb76, with whole-die sessions, routed none of 5 nets in its first call and was stopped after 41 minutes. Writing the trade-off proof state ripped 173 nets for 47 candidates, whose sessions went in turns for 45 minutes until the call ran out of sessions, so that state lacks all 47 of them (run record "The full router with work-counted caps and window reroute sessions", section "Why the trade-off state took 47 minutes"). The written proof states now rip at most `[limits] proof_ripped_nets` nets together, 10 by default, which has run on the reduced router only. The planted detour of `tests/unit/test_reroute_loop.py` passes (R8). Two faults of the design review are fixed but not yet run at full size: a session now holds the nets whose wiring meets its area, and each reroute is checked against the whole die's wiring before the splice (R20), and a session that times out runs once more alone and then stops the run with exit code 3 instead of failing its net (R21). Both are covered by unit tests on gcd only.
2. `reapply` has run on the gcd test block in the unit tests (`tests/unit/test_reapply.py`, and `tests/unit/test_reapply_spec.py`, written from the specification), on the reduced router in CI, where it keeps every record of the tool's own list, and on the revised full router (run record "Reapply on the revised router"). There its checks kept 19,304 of the 40,259 records of the full router's list of commit 2b3b44f in 3 passes and dropped the others: 7,972 as `candidate_dropped`, 5,135 `stack_broken`, 4,879 `landing_blocked`, 1,814 `protected`, 624 `track_taken`, 465 `coupling`, 58 `too_few_ties` and all 8 reroutes as `net_changed`, so 2,059 of the 3,463 candidates stood. The rerouted standard cells moved their pins and signal wires, which the dropped vias met. Its first run kept no timing round, because the port budgets' reference register moved with the clock arrival (fixed at commit a80bd83); its second is judged and misses one bar (known issue 24). A run at commit eccea15 with the trial (build/router_rev/reapply) tried 694 refused candidates, kept none after two trial rounds, and took 90 minutes; its output is the same state in the model (588 cells over the budget in func-upper) and was not judged. The list of commit 2b3b44f was written before the header recorded its run's decisions, so reapply treats it as recording none. From the list of commit 98831d6, with its decisions, the checks kept 20,286 of 42,040 records and 2,334 candidates stood; the kept state was worse than the list's figures, so a selection call followed (runs of commits 98831d6, a0a87d4 and c84c6a8). Reapply's wiring check counts obstructions, so it would likely refuse a kept reroute that lands on a memory's M4 pin as `wiring_blocked` (found by reading, not run).
3. The kit's deck counts a stock-kind marker (V5.M6.AUX.2) at every V5 cut that is not at an M6 line end, pdngen's own cuts included. Added straps therefore raise the count (reduced router: 12,395 on the start, 13,669 on the output of commit f96a636), so the specification's "no more markers than the start" is missed. No judged rule is broken.
4. The reduced router's start has no standard cell over its 33.9 mV block budget, so the cells-over-budget bar says nothing on the CI block. No feed can change that on a block this small. Pitches from 20 to 32.4 um and footprints from 3 to 6 um, all with two by two sites per net, gave worst cells of 19.9 to 23.4 mV in func-upper (run record "Feed trial on the reduced router"). With two by two sites, no cell of the 52 um core lies more than about 21 um from its net's nearest site, and the block would need roughly 2.7 times its cells for its drop to reach the budget. The full start has many cells over the budget (design review R10 holds there).
5. CI runs past its 20-minute aim on a loaded machine. On an idle machine a clean clone of commit 0430550 passed `.ci/run` with an empty HOME in 13.5 minutes on all 15 cores (65.6 processor minutes), under the aim. The unit tests and planted faults now run beside the reduced router's flow. A clean clone of commit d505108 passed `.ci/run` with an empty HOME in 26 minutes on all 15 cores, while a whole-die DRC run held 3 of them, and one of commit 706f6bd in 32 minutes on 5 of the 15 cores of a loaded machine, 24 of them in the reduced router's stock flow and 15.5 in its detailed routing (run record "CI time of the reduced router"). Before, a clean clone of commit 78aca30 passed in 39 minutes, and one of 63709cb in 58 minutes on the same 5 cores. The reduced router has about 6,400 cells against the planned 5,000. It already uses the smallest flit, buffers and channel count of the design, and signoff allows 7,500. Its detailed routing costs 56 processor minutes, 7.0 per thousand nets, no more than the full block's 7.6, so the reduced configuration holds no cause, and moving global routes off M2 saved nothing. The flow's other stages take about 8 minutes, more than the specification's 6 for the whole flow, so the aim is missed by the flow alone. CI now also runs `reapply` on the reduced router and the reapply tests, and a clean clone of commit 0f880fc passed in 27.5 minutes beside full-size runs and flows; it has not been timed on an idle machine. CI of commit 716782a, with none of this project's runs beside it, passed in 1,664 s (27.7 minutes). A clean clone of commit 6d5333f passed in 1,609 s beside three full-size stock flows.
6. The memory-current upper bound (run record "Router memory currents") leaves out leakage, short-circuit current and the peak within a cycle, and rests on an estimate of the array's own switched capacitance.
7. Unfixable proofs are written as their own databases and judged outside the tool (`make e2e-proofs`, and the proof runs of `make full`), and the bars script lists a cell only from its judged proof state. On the full router's release output the main hot spot left is a timing trade-off in the model: with 585 candidates over a coupling budget and 115 refused by the slack guard its proof state reaches 28.4 mV, with the 79 allowed candidates alone 34.9 mV (run record "Release 1.0 on the full router"; 28.1 and 34.6 mV on the output of commit 9f802c0). No cell is unfixable there, so no proof state was written or judged at full size. On the reduced router, one proof state was judged in four variants at a lowered budget (run record "Proof states on the reduced router"). The output of commit 2b3b44f writes its trade-off state as `proofs/trade1` (known issue 15).
8. The full start misses three sign-off limits as the stock flow left it (run record "Router start at full size"): setup by 12.7 ps at the slow corner on 6 of 8,257 endpoints in both modes, clock-pin slew at 64.3 ps against 60 ps on 7 pins at the typical corner, and input-pin slew at 320.9 ps against 320 ps on 6 pins at the slow corner. The tool's timing bar is "no worse than the start", so these stay as they are; closing them belongs to the block's flow. These are the figures of the frozen start, before the RTL mends; the start laid out after them is in known issue 28.
9. Added metal raises the capacitance of signal and clock wires beside it. Coupling is counted up to three layers away, weighed by distance, and a clock net's budget rests on the 0.27 fF per counted micron measured on the full router and an assumed bound of 2 ps per fF for a clock driver at the slow corner. Neither is measured net by net, and re-timing decides.
10. The input's own timing now traces the worst paths of every check, at most 1,000 endpoints of each, so that their nets are guarded from the first round (recovery at +276 ps on the full router was guarded only once a re-timing round found it worse). Before, the input was timed with no guard and traced only the endpoints under 1 ps, 7 paths in each mode at the slow corner and none at the others. On the input of the full router's run of commit 47a44db, timed again, the guard grows from 1,012 to 2,904 nets, and the candidates that alone reach a guarded net's coupling budget grow from 5,301 to 9,935 of 65,800. Hold paths bring 1,581 of the 1,892 added nets, although added capacitance only delays their data, so only the late checks (setup and recovery) guard their nets: 1,314 nets, and 6,075 candidates refused by the same count.
11. Within the selection, batches are grafted onto the networks rather than built as the judge's solver builds them. On the reduced router the grafted worst drop read up to 10% above the exact build, so the selection works on a slightly pessimistic model; every reported figure comes from the exact build at the end.
12. `make full` ran end to end from a clean clone of commit 66fa016 with an empty build/ folder, in 4 hours 18 minutes (run record "Release 1.0 on the full router"). It exited with status 2, as it must while the cells-over-budget bar is missed, and two of its parts needed a hand: the start's layout checks were cut to its timing checks by commas inside a make `call`, so `routing`, `grid`, `drc` and `lvs` of the start ran by hand from the same checkout, and the comparison of the replay's judged result, which make had not started once the bars failed, ran by hand with the comparison script as fixed after that commit. Both are fixed in `make full`, which now runs with `-k`, and neither fix has run in a whole `make full`.
13. The tool's re-timing compares setup, hold, recovery, removal and the electrical limits, but not pulse width, minimum period or clock skew. Straps may cross clock wires within the coupling budget, so only the judge's `clocks` check sees a change in skew.
14. The judged full-size output of commit 13139b2 broke the deck's M5.AUX.3 ('M5 may not bend') 6 times in the 40 windows that signoff samples: a V5 tie's long M5 pad ran past a strap's end. The tool now drops such a stack, and the output of commit 47a44db passes `drc`. Ties that use a technology via from the LEF are now checked too, from the snapshot's via definitions. Among the 65,838 candidates without a reroute that the tool generates from the snapshot of the full router's run of commit 47a44db, these are 15,414 VIA23 ties of 5,782 one-track M3 straps. None runs past its strap (10,851 end flush with it), so the same 38 candidates are discarded and no more stacks are dropped. signoff's `drc` samples 40 of the full die's 196 windows, so markers elsewhere are not seen.
15. The full router's func-upper corner kept cells over the 33.2 mV block budget through release 1.0 and the run of commit 2b3b44f (478 and 301 cells, in the bottom-left corner, about 60 um from the nearest VSS site). Four attempts were made, each from the cause that the one before showed (run records "Cells over the budget on the full router: three attempts" and "The full router with work-counted caps and window reroute sessions"). The fifth, the trial of refused metal, meets the bar: the judged trade-off state of commit 2b3b44f had left no cell over the budget while missing the strict timing rule by 0.13 ps at one endpoint, so most refusals for slack and coupling were more cautious than the judge needs. At commit eccea15 re-timing kept 381 of the 672 refused candidates that the trial tried, and the judged output has no cell over the budget in any variant (run record "The full router with the trial of refused metal").
16. signoff's `drc` runs the kit's deck on 40 of the full router's 196 windows of 10 um, drawn by seed, so it does not judge a marker elsewhere on the die. `make die-drc` runs the same deck over the whole die in 20 um tiles on the start, the owner's baseline and the tool's output, lists every marker that the start does not have, and fails on one of a rule that signoff judges (run record "Whole-die DRC of the full router"). It is not part of CI and takes hours on a shared machine. The deck's front-end rules (wells to M1) run on the start only, after the other two layouts are checked to hold the start's cells and front-end layers. From M2 up, the release output and the baseline have no new marker of a judged rule anywhere on the die, the output's new ones being its V5 cuts and two M4.S.4 line ends beside an added M4 strap. The tool now keeps added metal off the deck's tip-to-tip pairs on M4 and M6 (specification, "Line ends on M4 and M6"), and the kit's deck finds no new marker on a small case with it, but the full router has not been run again with this rule. The whole deck on the start has not finished in any session (4 hours 56 minutes on 3 threads in this one), so no whole-die count of the front-end rules exists.
17. The owner's baseline broke the router's checker at 8 places at full size, where `pdngen` ended a strap or a pad inside a spacing rule. The script now grows signal shapes along its straps, and its fixed build passes `routing`, `grid`, `frozen`, `drc` and `lvs` in the release run, where it was also judged by `ir` (21,595 cells over the budget in func-upper against its first build's 21,575). It costs 0.45 ps of setup at the slow corner against the start, and puts 11 input pins over the slew limit against the start's 6.
18. The selection call that follows a revert can stop on its cap of 500 reviewed candidates: in the revised router's `reapply` run of commit a80bd83 it stopped there with a group of 25 cells that the allowed candidates would fix in the model. In the runs of commits 98831d6 to c84c6a8 the calls after round 1 stopped on the benefit floor after 123 to 144. The cap was set for the first call, which on both full routers stops on the benefit floor after 119 to 144 reviewed candidates.
19. The release output depends on the machine's load, since the selection of that code stopped on a cap counted on the wall clock. In the release run, which shared the machine with eight judged runs, the selection made the same eleven bulk batches as the run of commit 9f802c0 in 368 s instead of 145 s, reached its cap of 9 minutes 10 s before its widening pass and skipped it. Its change list is then that of commit 87e939d, record for record, and the judge leaves 478 cells over the budget in func-upper against 317 with the widening (run record "Release 1.0 on the full router"). The selection's caps now count work (`[limits] batches` and `reviewed`), its widening pass and its fixes always follow the batches, and `[limits] minutes` is only a safety stop that writes no edits and exits with code 3. A slowed clock gives the same selection as a normal one in the unit tests, and on the full router the run of commit 2b3b44f stopped on the benefit floor after 17 of its 40 batches and 144 of its 500 reviewed candidates, with the widening pass (187 straps). A reroute session that runs past its time limit no longer fails its net: it runs once more alone, and a second time-out stops the run (exit 3), so no wall-clock limit shapes a change list. The full router has not been run with this rule.
20. The scratchpad is frozen (run record "Scratchpad frozen start", the twentieth start at commit 990e8e0), and the tool's run on it misses bars (run record "The tool on the scratchpad"). Its RTL, Murphi models (each with rejected variants that fail), self-checking testbench (eight runs, each reset alone) and document are written (doc/scratchpad.rst), and design review R23, R29, R30 and R31 are fixed. Yosys gives 32,493 cells, against the estimate of about 25,000; the design was neither padded nor cut. Nineteen earlier starts stopped or were stopped, each for a cause that the next fixed (run record "Scratchpad start at full size"). The frozen start misses, as the stock flow left it: five M2 markers of detailed routing (stopped after its 30th iteration, since its first iteration over stubborn tiles did not end in 1 h 40 min), so `routing` and `lvs` fail on one short; setup at the slow corner by 98.7 ps on 944 of 4,314 endpoints; hold by 33.0 ps on 59 to 67 endpoints from the DMA's output registers; port skew of `clk_core`, clock-pin slew, data slew and capacitance limits. The flow's repair had closed setup and hold in its two-corner session, without the hold checks between `clk_core` and `clk_dma` that the flow's copy of the constraints leaves out (design review R31); the flag is the flow's `SCRATCHPAD_FLOW` path, which a shell that exports it would also hand to sign-off. The worst cell drop in func-upper is 56.4 mV against the 33.7 mV block budget, with 1,668 cells over it, most along the bottom of the core, which is 50 um or more from the nearest VSS site of the router's feed array. The tool's model reads the func workload's currents 7.0% apart from the judge's (2.2% on the full router), for a model margin of 2.4 mV; the cause was not found. The owner's baseline leaves 124 cells over the budget in func-upper but breaks `routing`, `drc` and the timing bar. The 65% utilization that the block's plan asks of the area left to standard cells is not met: the routed core needs the wider tier gaps. The flow takes about 4 hours from synthesis, about 2 of them in detailed routing. The tool has run on it twice and written no edits either time (run record "The tool on the scratchpad"): each time its last re-timing round had no worse endpoint but failed the strict timing rule by a few hundredths of a picosecond, which traced no culprit. The first time hold WNS and TNS fell by 0.05 to 0.07 ps at the DMA's failing hold endpoints, under clock nets that had kept the 1 um floor of coupling budget (fixed at commit 3c6f025: a net above a failing check gets none); the second time one setup endpoint launched by a bank went from +0.010 to -0.013 ps under a bank clock net that had kept the same floor (fixed at commit e84996c: a net with 1 ps of margin or less gets none). In the model the group at the bottom of the core stays over the budget with every candidate that could reach it (51.8 mV), and four more groups likewise, where the scratchpad allows two unfixable cells, so its cells-over-budget bar is likely to be missed. Both runs took 55 minutes to their last proof, at the run's safety stop, before the trial of refused metal. These are the figures of the frozen start, before the RTL mends; the start laid out after them is in known issue 28. The tool has run twice more on the new start, at commits 490844c and 8471d1e, and wrote no edits either time (run records "The tool on the scratchpad", attempt 3, and "The tool on the starts laid out after the RTL mends"). At 8471d1e, with 5,706 signal nets and 80 clock nets given no coupling budget, the second round lost 0.017 ps of setup WNS (-127.162 to -127.179 ps at `banks[22].data[8]`). The cause was 0.004 fF that an M3 strap added to a net of that path with no budget, from 0.09 um across, beyond the spacing plus one track within which the selection counts coupling. The next fix, counting coupling to such nets out to the extractor's reach, has not been made. Even with edits the bars would stay missed: the model leaves three groups over the budget with every candidate that could reach them (worst 49.2 mV in func-upper). Four well-founded attempts have missed the scratchpad's bars. The scratchpad's flow has changed since (known issue 33), and no start of it has been made with the new settings.
21. Run time against the hour. Both runs on the scratchpad reached their last proof after 55 minutes, at the run file's safety stop, with four re-timing rounds of 3 to 3.5 minutes and reroutes of up to 10 minutes a round (run record "The tool on the scratchpad"). On the new starts at commit 8471d1e the scratchpad's run took 43 minutes and the full router's 90, on a machine shared with the other block's flow and tool and with judged runs (run record "The tool on the starts laid out after the RTL mends"). The full router's run of commit 2b3b44f took 68 minutes, 47 of them writing the trade-off proof state's reroutes; the written proof states now rip at most 10 nets together, and at commit eccea15 the full router took 36 minutes and `run` from scratch on the revised router 29, both on a loaded machine. `reapply` on the revised router took 81 minutes at commit a80bd83 and 90 at commit eccea15, and 48, 46 and 57 minutes at commits 98831d6, a0a87d4 and c84c6a8 on a machine shared with a stock flow and other runs. Design review R22 also finds that the run-time table omits the last timing round and the time that 40 batches allow.
22. The release 1.0 output's judged timing reports were lost with the machine they were made on, so its recount by the strict timing rule was not made. The owner's baseline, judged again, misses the strict rule in 4 of 48 items (runs/router-baseline-timing-recount.md): setup at the slow corner in both modes, WNS -12.66 to -13.10 ps and TNS -26.28 to -26.67 ps, and recovery at the slow corner in both modes, a positive worst slack that fell from 276.3 to 275.0 ps. Under the earlier 1 ps rule the baseline met all four. The output of commit 2b3b44f meets all 48.
23. Release 2.0's `make full`, over the full router, the revised router and the scratchpad, has not been run. It now runs the scratchpad beside the routers and the revised router's stock flow from the full router's placement, since one block after another would take longer than a working day (the full router's part alone took 4 hours 18 minutes in the release 1.0 run). Its longest part is the scratchpad's, about 4 hours of stock flow on 8 and then 12 threads and about 1.5 hours after it, so the whole run is likely to take more than 5.5 hours, the most that fits a session with its landing; this has not been timed. Its rules were checked by dry runs, and the router's part ran as `make router-start router-vcd` and `make -k -j4 full-results` on a new machine (run record "The full router with the trial of refused metal", section "Commit 83bfbd5 on a new machine"). The scratchpad's memory-current file, upper-case signoff configuration, level-above share and model margin are now committed (run record "Scratchpad frozen start"); its start, baseline and judged start ran through these make rules in this form, and so did its tool run at commit 8471d1e, which wrote no edits, so no output of it has been judged. On a new machine with an empty build folder, `make router-start router-vcd` and `make scratchpad-start scratchpad-vcd` rebuilt both new starts bit for bit, side by side, in 2 h 10 min and 3 h 31 min, and `make -k -j3 full-results` then judged the full router's output (run record "The tool on the starts laid out after the RTL mends"); `make full` itself was not run. A tool run depends on its start, the start's SPEF, the memory currents and the constraints, but not on the VCDs, because each block's VCD target writes them again on every call. So a changed workload alone does not run the tool again, and its `figures.json` must be removed by hand. The tool's make targets depend on the dates of its sources, so a new checkout reruns the tool over kept results unless they are touched; a stage should be redone when its inputs' content changes.
24. On the revised router `reapply` misses the cells-over-budget bar: judged at commit 83bfbd5, 107 cells in func-upper (worst 34.5 mV at `clkbuf_5_0__f_clk_router`; at commit a0a87d4 627 cells and one in aux-upper), where `run` from scratch on the same start meets every bar (judged at commit eccea15; at commit 83bfbd5 it left no cell over the budget in the model in 22 minutes). So on this drop `reapply` saves nothing. Four different fixes have been run: the port trim limited to the moved reference register's clock tree (commit 98831d6, 201 cells in the model), the slew rule of design review R32 (a0a87d4), the bar on failed nets of R33 (c84c6a8, 586 cells in the model), and R34, which leaves the earlier run's decisions on the start that they were made on, since after a netlist drop their net names stand for other nets (83bfbd5, 100 cells in the model, 91 of them in the corner group at cell 50155, worst 34.48 mV, proof verdict `timing`; judged: 107 cells, the other 67 bars met, replay the same). What is left differs from `run` by the 2,194 kept candidates, which stand as chosen from the start and use coupling budgets in the corner ahead of the metal that `run` takes there (run record "Reapply on the revised router", attempt 7).
25. The bar on failed nets (design review R33) and the slew rule (R32) are covered by unit tests on synthetic grids with the router faked (`tests/unit/test_reroute_bar.py`, `tests/unit/test_retime_slew.py`); a failed reroute has not yet been met on the full router, whose runs at commits a0a87d4, c84c6a8 and 83bfbd5 wrote the same change list as before. On the revised router the bar on failed nets has run at full size: in `reapply` at commits c84c6a8 and 83bfbd5 the reroute of `_16524_` failed and the bar took out the net's 96 other candidates, and the judged output of 83bfbd5 passes `routing`, `grid`, `frozen`, `drc` and `lvs` (run record "Reapply on the revised router", attempt 7). The router's V5 cut spacing marker against the supply's cuts, which fails the reroute of `_16524_` on the revised router, is not fixed. `tests/unit/routed_gcd.sh` builds its block on `GCD_CORES` cores, every core when it is not set, so `make test` uses every core on its first run unless it is given.
26. The first `reapply` run on the revised router peaked at 47.8 GB resident, beside other work, and an earlier one was killed by the out-of-memory killer. The cause was not found; later runs of the same code path peaked at 7.1 GB, and a memory log (every 15 s, the five largest processes) kept beside the later runs showed no such peak.
27. The scratchpad misses its clock target. The target of `clk_main` and `clk_aux` is 900 ps (1800 ps on `clk_dma`), set by the clock trial (run record "Scratchpad clock trial"). The block's constraints, bench, workload and layout use 1000 ps (2000 ps on `clk_dma`), and the design file gives both (`period_ns` 1.0, `target_ns` 0.9). The best figure at 900 ps is the fifth start's: post-tree repair stopped at -47.6 ps with 772 endpoints failing, and that start was not routed; it was the only start at 900 ps whose repair ran to its end, since the four before it stopped on flow faults (run record "Scratchpad start at full size"). The cause is wire length: the arbiter's grants and the requesters' data reach banks across the 177 um core, so that placement alone needed 924 ps in the trial. At 1000 ps the frozen start still misses setup by 98.7 ps at the slow corner. The memory-current upper bound, 1.674 mA a bank on the start laid out after the RTL mends (1.458 mA on the frozen start), was derived at 1000 ps; at 900 ps it would be about 1.86 mA, so the upper-case IR variants are judged at about a tenth less memory current than the target clock would draw.
28. The test blocks were laid out twice after the RTL mends. The first time (run record "Test blocks laid out again after the RTL mends", flows at commits f0e387c and 73be944, judged at commits dba5a07 to da5cc8e) the starts missed timing by more than the frozen starts: the full router by 21.7 ps of output setup at two `host_rsp_data` ports, the revised router by 2.6 ps, and the scratchpad by 127.2 ps of setup and 69.3 ps of hold. The tool's figures at commit 8471d1e (the table's first column, known issues 20 and 32) come from those earlier new starts. The second time, after the short-reset mend, the four routers were laid out with setup repaired to 20 ps over the flow's estimate (run record "Test blocks laid out again after the short-reset mend", flows at commit f899cbd, judged with the sign-off configuration of commit 6d5333f). The full router's start meets setup at the slow corner (+8.2 ps) and passes every timing, layout and logic check that was run; its worst cell is 67.3 mV in func-upper, with 38,158 cells over the 33.2 mV budget, and the owner's baseline leaves 21,161 but breaks `routing` on 5 M4 markers between VSS straps and signal wires and costs 0.3 ps of setup. The revised router's start misses setup by 0.07 ps on one endpoint and input slew by 8.4 ps on 12 pins at the fast corner, and passes the layout and logic checks; its worst cell is 66.3 mV in func-upper with 38,741 cells over the budget. The owner's baseline on it leaves 19,779 cells over the budget in func-upper but breaks `routing` on one M4 marker and costs 0.3 ps of setup on that endpoint. Both reduced routers' starts pass every check that was run, with no cell over their 33.9 mV budget, and the owner's baseline on each passes the timing and layout checks and `ir` in all four variants. The landing check finds nothing over a feed pin on the routers' starts and baselines. The scratchpad was not laid out again (known issue 33).
29. Reset mends not proved in every regime. The structural check (`tests/unit/test_reset_cones.py`) sees only structure: it models comparators, shifts and reductions coarsely, so that it errs towards reporting too much, and it names registers by heuristics; zero-delay simulation cannot show a reset that falls inside an edge's window. On the router, a stress bench of back-to-back short host resets with `clk_host` three times faster than `clk_router` (0.3 against 0.9 ns, outside the blocks' clocks) saw the host side leave reset 535 times in 20,000 pulses while `link_rst_n` was still high; by analysis the network side is then in reset or its pointers are already at empty, but the rule that the host side waits for the link reset does not hold there, and a four-phase handshake would close it. The request pointer's third stage covers a synchroniser that takes the pin one edge late, but not that together with a path delay of `host_rst_n` near its whole bound. On the scratchpad, the core reset can land on a core edge that is also a rising edge of `clk_dma`, which reaches `ready`, the input register and `core_up` as a same-edge path whose hold check the flow leaves out (sign-off times it at each corner).
30. Router bench. Verilator 5.046 leaves out the `offer == null` test of the bench's host process, so an offer that the tile has not yet taken can be replaced by a new one in every run; it is left as it is, because a fix would change the func and aux stimulus and so the workload. In the reduced revised tile each class has one channel per port, so the priority runs there cannot tell the first version of the switch from the mended one, and are checked against planted faults instead. No priority run watches the local port. signoff's mutants check of the reduced revised router catches 15 of 20 control mutants (bar 14); its catch of one of them rests on two early request flits, and two survivors are equivalent by argument only, since signoff's prover stopped at its limit.
31. One unit test is a listed miss, kept in and marked as expected to fail (strict, so it fails the suite once it passes): `test_kept_record_reverted_by_re_timing_shows_as_removed_timing` in `tests/unit/test_reapply_spec.py`. Its case reapplies a list made at 3 ns onto gcd under the kit's own 310 ps clock and expects re-timing to revert a record. Since signal nets with 1 ps or less of setup, hold or slew margin get no coupling budget, the list's 20 straps there are all dropped for their coupling before re-timing (353 such nets), so no record is reverted and the report of a revert in `reapply` is not exercised by any test. Nets with no load are no longer counted among them: the timer gave an unloaded input port the input delay as its slack (-0.6 ns), which had dropped a strap of the planted case for its coupling.
32. On the full router's new start the tool misses the cells-over-budget bar: 6,428 cells over the 33.2 mV budget in func-upper (worst 41.7 mV at `hold11023`, at (15.7, 3.2) um in the bottom-left corner; the model's group there holds 6,344 cells) and 2,755 in aux-upper (worst 37.3 mV at `clkbuf_leaf_367_clk_router`), where the frozen start's run met the bar in every variant (run record "The tool on the starts laid out after the RTL mends"). The trial of refused metal tried 1,517 candidates and kept 135; the first trial re-timing found 214 worse endpoints. The judged trade-off state `trade1` brings the corner to 31.9 mV, but at a timing cost: setup at the slow corner goes from -4.31 to -4.97 ps, with two endpoints newly failing by up to 2.9 ps, and recovery's worst slack falls by 1.8 ps. The two endpoints lie at about (35, 63) and (40, 66) um, and which nets of their paths the corner's metal meets was not traced. Nothing further has been tried.
33. The scratchpad has no start with its present flow settings. Its earlier new start missed setup by 127.2 ps and hold by 69.3 ps at the slow corner, against 98.7 and 33.0 ps on the frozen start. The causes found (run records "Test blocks laid out again after the short-reset mend" and "Scratchpad laid out with resistance-aware global routing") are that the flow's global-route estimate, with the platform's layer capacitance, put the worst 300 endpoints 63 ps above their extracted slack; that the flow leaves the hold checks between `clk_core` and `clk_dma` out (design review R31); that global routing took the wires from the banks' read pins, which the macro drives with no resistance, up to 3.3 times their span, so that with the fitted capacitance the repair after global routing stalled on those paths at -340 ps of the estimate; and that the incremental passes of global routing after the repair end with congestion and detour the nets that the repair touched, which no repair follows (the estimate read -219.4 ps after them, where the repair had ended at -58.8 ps). The flow now estimates with capacitance fitted to the block's own extraction, repairs those hold checks with one corner loaded after the tree stage, routes resistance-aware for the tenth of nets with the least slack, repairs the worst tenth of the failing endpoints after global routing, skips the antenna repair after it (which after a congested pass left no global routes for the estimate, and found nothing to repair on this platform), and ends the global-routing stage by routing every net again in full, which gave -61.2 ps of setup and +11.5 ps of hold in the estimate, with no overflow. Detailed routing from that pass (run C, flow of commit 03d6c88, whose stage database had the last step applied in a process of its own) converged slowly: 496 markers after its 16th iteration and 3,473 after its 17th, after its 15th 538 of 544 in three 20 um squares of the middle tier gaps, at up to 20 minutes an iteration, against 111 markers after the 10th on the routes of the congested passes. The full pass puts less wire on M6 and M7 and more on M2 and M3 than the stage's first pass, and why was not found. The routing was stopped at the landing time. So no start was laid out, and whether the settings bring the misses within the frozen start's is not known. Until one is, the scratchpad's misses are those of the earlier new start.
