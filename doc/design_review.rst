Design review
=============

Before any design work, the method was worked through on concrete inputs on which it might give a wrong or illegal result, and its budgets were recomputed. Each fault that could be shown is listed below with its failing case, its severity, the fix now in the specification, and the test or run that covers it. R1 to R12 were found in the first pass over the plan. R13 to R17 were found when the fixed method was worked through again, R18 when the run records of the first full-size runs were read against the specification, R19 when the first release's timing bar was read against the requirements, R20 to R23 when the work caps, the safety stop, the window reroute sessions, the strict timing rule, ``reapply`` and the scratchpad's plan were worked through, and R24 to R28 when the port-check clock trim, the trial of refused metal, the proof states' bound and the fixes of R20 and R21 were worked through, R29 when the scratchpad's clock tree was measured after its sixth start, R30 and R31 when the log of its eighth start was read, R32 and R33 when the revised router's ``reapply`` logs of commits 98831d6 and a0a87d4 were read, R34 when the header's decisions were read against a netlist drop, and R35 when the router's reset timings were traced through a short network reset.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R1
     - A 0.12 um M5 strap on three free tracks, with a signal wire on the next track, is 0.024 um from it, while the spacing table asks 0.072 um beside any shape wider than 0.025 um. A strap of two tracks (0.072 um) is not in the width table at all. Either gives a router-checker or deck marker.
     - high
     - Widths only from the width table, whose values all span an odd number of tracks. Spacing at the rule for the wider shape, with end-of-line and corner rules at strap ends, so a wide strap keeps an empty track on each side.
     - ``tests/unit/test_occupancy.py`` (a 0.12 um strap refused two tracks from a wire and kept three tracks off, and no width of two tracks). ``routing`` passed on the reduced router's output (run record "Tool on the reduced router") and on the full router's output of commit 9f802c0 (run record "Cells over the budget on the full router: three attempts"), and the whole-die deck from M2 up found no judged marker on the output of commit 47a44db (run record "Whole-die DRC of the full router"). ``routing`` and ``drc`` of the release run (run record "Release 1.0 on the full router"), whose ``drc`` samples 40 of the die's 196 windows
   * - R2
     - Re-timing in the tool's own session runs extraction, which drops the router's patches on signal nets from the block in memory. The next round sees those areas as free, the saved database fails the router's checker on nets that were never touched, and a replay, which keeps the patches, differs.
     - high
     - Extraction, timing and power run only in child processes on a database already written. A session that has extracted never saves.
     - ``tests/unit/test_changes.py``, in which the wiring of every untouched net of gcd, its 507 router patches included, equals the input's after apply and after replay. ``routing`` of the release run on the output and the replay, and its comparison of the two shape by shape with every net's wiring (run record "Release 1.0 on the full router")
   * - R3
     - The tool took currents from the full SDC and the input SPEF, while the judge takes activity from the workload alone and extracts afresh. A half-rate host clock or a gated idle port then draws twice the judge's current in the tool, and a 1 mV margin covers only about 3% of current error. Memory current set per instance could not be matched by the judge's figure per master.
     - high
     - Power computed the judge's way and re-extracted every round. Currents and voltages compared with the judge's on the start, which sets the model margin. Memory current given per master.
     - On the full router start the tool's currents lie within 2.2% and its voltages within 0.6% of the judge's, which sets the margin at 1.0 mV (run record "Model against the judge on the full router start"). The tool's drops lay within about 0.1 mV of signoff's on the reduced router's start and output (run record "Tool on the reduced router") and on the full router's output of commit 13139b2 (run record "Tool on the full router"). No record compares the tool's timing with signoff's, and the release run does not compare the model with the judge
   * - R4
     - The LEF's generate rules fit only exact widths, so a narrow M6 strap has no tie to a stock 0.12 um M5 strap, and a stack to the rails needs 0.234 um M3 and 0.216 um M4 landings. Most horizontal candidates would be dropped for want of a landing.
     - high
     - Ties built from the fixed vias and cut classes as well, held to the deck's cut spacing and enclosures.
     - ``tests/unit/test_ties.py``, a tie at every crossing of the stock and added strap widths on every layer pair, and stacks to the rails from M3, M5 and M7 straps at six widths. ``drc`` passed on the reduced router's output (run record "Tool on the reduced router"). It failed on the full router's first judged output with six M5 bends where a V5 pad ran past a strap's end, and passed once fixed (``tests/unit/test_pads_inside.py``, run record "Tool on the full router"), and the whole-die deck from M2 up found no judged marker on the fixed output (run record "Whole-die DRC of the full router"). ``drc`` of the release run (run record "Release 1.0 on the full router"), on 40 of the die's 196 windows
   * - R5
     - Selection stopped at 0.75 times the start less the margin. With a start of 30 mV and a baseline that reaches 19 mV, the tool stops near 21.5 mV and fails the baseline bar while candidates still help.
     - medium
     - Selection drives the drop as low as legal candidates allow, and ends only by the stop rule or the caps.
     - Both routers' outputs were judged against their judged baselines and lie below them in every variant, by 3.0 to 6.4 mV on the reduced router (run record "Tool on the reduced router") and by 2.4 to 9.6 mV on the full one at commit 9f802c0 (run record "Cells over the budget on the full router: three attempts"). Its fixed build was not judged by ``ir``, so the full baseline's figures are those of its first build, whose ``routing`` failed. The release run judges the baseline as the script now builds it and the output in all four variants (run record "Release 1.0 on the full router")
   * - R6
     - A cell in a 2 um channel between memory halos stays at 38 mV. Any strap anywhere lowers it by microvolts, so no stop test fires, and the tool fills tracks across the block for hours.
     - medium
     - A benefit floor, caps on rounds and minutes, and the run ending on the best accepted state. The cell's proof follows once selection ends (R13).
     - ``tests/unit/test_selection.py``, in which a selection with a boxed-in worst cell ends before its caps and chooses no strap that carries no current. The full router's runs of commits 87e939d and 9f802c0 stopped on the benefit floor in their one round with the corner still over the budget, and took 34 and 36 minutes (run record "Cells over the budget on the full router: three attempts"). The release run does not check run time
   * - R7
     - Nets a and b are ripped in one session. Net a takes b's old M4 track, b fails, and restoring b's old wiring shorts it to a. A DRT-1231 on a net that nobody touched sinks the whole round while every other net is held.
     - high
     - A failed net's candidate is dropped and the other nets are routed again. Restored wiring is checked against the current occupancy first (R15). The checker runs over the touched windows before the splice. Session errors are retried in smaller groups, ripping the nets that the error names. Each net is routed in a session of its own, and nets whose windows meet go in turns.
     - ``tests/unit/test_reroute_session.py`` (a failing net's candidate dropped and the other net routed again clear of the failed net's wiring; a planted DRT-1231 on an untouched pin retried in smaller groups without dropping a candidate). On the reduced router three nets of one candidate rerouted clean and passed ``routing``, ``drc`` and ``lvs``, and ``tests/e2e/reroute_checks.py`` dropped the candidates whose nets were blocked (run record "Reroutes on the reduced router"). On the full router at commit 9f802c0 two of five ripped nets were left unrouted, their three candidates were dropped, and the output passed ``routing`` (run record "Cells over the budget on the full router: three attempts"). ``routing`` of the release run (run record "Release 1.0 on the full router"). No session error has come up on a block, so the retry has run only on the planted one
   * - R8
     - A ripped net detours 6 um and loses 10 ps, inside the guard but worse than the no-edit rerun. Re-timing removes the straps beside the slow path, but the stack that caused the detour stands elsewhere, so nothing changes and the loop never ends.
     - high
     - Each reroute is recorded against its candidate. Worse paths are traced to straps and to reroutes, which are reverted together. Rounds are capped and the run ends on the last state whose timing is no worse.
     - Strap reverts only. ``tests/unit/test_selection_bulk.py`` halves the coupling budget of a failed round's nets, and on the full router a recovery miss of 1.2 ps was traced, its 228 candidates were reverted and the next round was kept (run record "Tool on the full router"). The case itself, a slow reroute, has no cover. The planted detour of ``tests/unit/test_reroute_loop.py`` (test_planted_detour_is_traced_and_reverted_with_its_stack) is an expected failure, since the reroute of net39 leaves an M2 spacing marker and never stands, and test_loop_ends_once_the_detour_is_reverted passes only because that candidate is dropped. A reroute is reverted with its stack only in the test of R16, and no re-timing round of a test block has found a reroute worse. The release run judges the output's timing against the start's (run record "Release 1.0 on the full router")
   * - R9
     - Each supply net had 35 mV of its own and the level above had none. A cell with 34 mV of VDD drop and 33 mV of VSS rise passed while it lost 9.6% of its supply.
     - high
     - A cell's drop is its VDD drop plus its VSS rise, held to 35 mV less the level-above share.
     - ``tests/unit/test_solver.py`` (34 mV plus 33 mV counted over the budget) and the bars script's count of cells over the block budget, from each cell's VDD drop plus VSS rise, in every judged ``ir`` variant, the release run's among them (run record "Release 1.0 on the full router")
   * - R10
     - The start's drop grows with the square of the bump pitch. A pitch of the coarse solder-bump class leaves a block of about 117 um with one site per net or none, so the judge cannot feed it, or nothing can reach the budget.
     - high
     - The pitch lies in the range of fine-pitch flip-chip attach, with at least two by two sites of each net on each block, chosen by a trial and recorded before the freeze.
     - The router feed trial (run record "Router feed trial") and the judged full start, with 18,223 to 37,926 cells over the 33.2 mV block budget by variant and both nets fed over their 12 pins (run record "Router start at full size"). The release run judges the start again by ``ir`` in all four variants, and by ``grid`` from the same checkout by hand (run record "Release 1.0 on the full router"). The reduced start has no cell over its budget (R12)
   * - R11
     - A round cost a router call over the whole block (about 9 minutes at 45,000 cells), an extraction, four timing runs and two power runs. Three rounds and the setup came to about 55 minutes, one DRT-1231 restart passed the hour, and rounds had no cap.
     - medium
     - One router call a round over the ripped nets only, in a session with the other nets held. Independent runs side by side. Caps of three rounds and 55 minutes, with the time budget derived in the specification.
     - The full router's run of commit 87e939d took 2,043 s on 10 shared cores in one round, 4.3 minutes of it in writing the database and the router call over six ripped nets, and that of commit 9f802c0 took 2,173 s. A round ripping 40 nets ran past 31 minutes in its router call at full size, against the specification's 4 minutes, so the full router's run file rips six (run record "Cells over the budget on the full router: three attempts"). The reduced router's run of commit f96a636 took 205 s (run record "Tool on the reduced router"). The proofs are not held to the cap, and took a run of commit 2451073 on 4 cores of a loaded machine to 72 minutes (run record "Proofs on the full router"). The release run does not check run time
   * - R12
     - A CI block of about 5,000 cells is about 40 um across. Under the full blocks' array it gets one site per net or none, and a larger CI block cannot go through the stock flow in about 20 minutes.
     - medium
     - The CI block has its own stated pitch with two by two sites per net. The planted constraint fault sits in the SDC or the run file, so that only re-timing and the checks run again.
     - CI, which runs the tool end to end on the reduced router with its 20 um feed pitch, and which passed from a clean clone of commit 63709cb (run record "CI time of the reduced router"). No pitch or footprint with two by two sites a net puts a cell of that block over its 33.9 mV budget (worst 23.4 mV, run record "Feed trial on the reduced router"), so the cells-over-budget bar is exercised only at full size. The planted constraint faults F01 and F02 lie in the SDC and are caught by ``tests/unit/test_router_constraints.py`` in ``make faults`` without a flow run, not by re-timing
   * - R13
     - A cell in a region fed through a busy neighbour is declared unfixable once the free tracks near it are used up, and leaves the objective. Straps along its current path nearer the feed pins would still bring it under the budget, so a fixable cell is listed.
     - high
     - Cells stay in the objective until selection ends. The proof of each group of cells still over the budget then adds every legal candidate along the group's whole current path from the feed pins, including those refused by the slack guard, over a coupling budget or reverted after re-timing, and those that need a reroute. A cell that only the metal refused for slack brings under the budget is a timing trade-off, not unfixable. The worst proof states are written as their own databases, and a cell is listed only if signoff's run of its proof state still leaves it over the budget, at most the specification's count.
     - ``tests/unit/test_selection.py``, a cell fed through a busy neighbour; ``tests/unit/test_selection_bulk.py``, a group fixed only beyond a coupling budget reported as a timing trade-off; ``tests/unit/test_bars_proofs.py``, cells listed only from a complete judged proof state. On the reduced router at a lowered budget, one proof state was written and judged in four variants (run record "Proof states on the reduced router"), but it lacks the stacks that need a reroute, so it lists no cell. On the full router every cell over the budget came under it in its proof state, three groups as timing trade-offs and two single cells with allowed metal, so no proof state there was written or judged (run record "Proofs on the full router"). The release run would judge every proof state that the tool writes, but the tool wrote none there, since its one unfixed group is a timing trade-off (run record "Release 1.0 on the full router"). No complete proof state has been judged on any block yet
   * - R14
     - The worst cell of every scenario is boxed in, so no batch lowers any worst drop by more than the floor. Selection stops while hundreds of cells elsewhere are still over the budget and straps would fix them.
     - high
     - Selection ends only when the best batch improves neither any scenario's worst drop nor the total excess over the target of the cells still in the objective by more than the floor, or at the caps.
     - ``tests/unit/test_selection.py``, a boxed-in worst cell beside a fixable region, which ends with every other cell under the budget. Not checked on a block
   * - R15
     - A timing revert restores a ripped net's old wiring, but a later strap now lies on its old track, which makes a short. A strap that tied to the grid through the reverted stack is left with one tie and floats.
     - high
     - Restored wiring is checked against the current occupancy and the ties of dependent straps are counted again. Whatever conflicts or lost its ties is rerouted or reverted before the router's checker runs and the state is accepted.
     - For straps, every candidate ties to the input's own grid at two points or more, so a revert cannot leave another added strap with fewer ties. ``tests/unit/test_reroute_restore.py`` (a strap on the restored track reverted with its group, a kept reroute there routed again). On the reduced router's output the checker failed restored wiring under the standing stack and passed it once the candidate was reverted (``tests/e2e/reroute_checks.py``, run record "Reroutes on the reduced router"). A timing revert of a reroute has run only on gcd in ``tests/unit/test_reroute_loop.py``, where nothing stood on the restored track, and never in a tool run on a test block
   * - R16
     - The reroute of net a moves onto a track beside net b on a slow path and slows it. Tracing finds no strap beside b and no reroute of b, so nothing is reverted, and the next reroute session can again put wires beside nets with little slack.
     - medium
     - Worse paths are traced also to rerouted wires of other nets beside their nets. Tracks beside nets under the slack guard are blocked in the reroute session.
     - ``tests/unit/test_reroute_session.py`` (the tracks beside a guarded net stay free in the session) and ``tests/unit/test_reroute_loop.py`` (a net slowed beside a rerouted wire of another net is traced to that reroute, which is reverted with its stack, and the net is guarded in later sessions). On the reduced router the sessions blocked the tracks beside the guarded nets with 180 to 1,283 obstructions each (run record "Reroutes on the reduced router"), where no re-timing round found a worse path. The release run judges the output's timing against the start's (run record "Release 1.0 on the full router"), though no reroute has yet been kept at full size
   * - R17
     - With nothing reserved over the feed pins, the router puts a signal wire on M7 over a pin, or the tool or the baseline puts a strap there. The level above then cannot land its stack, while the judge, which feeds the pins directly, shows nothing wrong.
     - high
     - The M7 landing and V6 cuts over every feed pin are reserved from floorplan onward, and the router, the baseline and the tool all keep other shapes clear of them.
     - ``tests/unit/test_feed_keepout.py`` (no strap or V6 cut of the other net over a feed pin), the flow's routing obstructions over every feed pin, and ``tests/e2e/feed_landings.py`` on each judged database against its start, which fails on a planted M7 wire, M7 strap and V6 cut (``tests/unit/test_feed_landings.py``). It passed on the full router's start, the baseline, the output of commit 47a44db and its replay (24 feed pins, 299 shapes on M7 or V6 in the start and baseline, 14,638 in the output and the replay), on the output of commit 9f802c0 and its replay (15,504 shapes), and on the reduced router's start and the output of commit f96a636 (10 feed pins, 1,722 shapes). CI checks the reduced router's start, output and replay, and passed with it from a clean clone of commit 78aca30. The release run checks the full router's start, baseline, output and replay (run record "Release 1.0 on the full router")
   * - R18
     - The level-above share of 1.1 mV was worked for an endless bump array at 1.6 W/mm² and a 50 um pitch, and was not worked again at the freeze. On the full router four sites of each net feed the whole 131 um core at 34.75 mW (func-upper), so one site carries 12.4 mA, not 5.7 mA, and its stack drops 0.88 mV per net. The 33.9 mV block budget was too loose by 0.7 mV, and every count of cells over budget was too low.
     - high
     - The share is worked for each block from its own sites, pins per site and worst-variant current, rounded up to 0.1 mV: 1.8 mV and a block budget of 33.2 mV on the full router. ``level_above_mv`` is a required key of the run file.
     - The recount of the judged start, baseline and output at 33.2 mV (run records "Router start at full size" and "Tool on the full router"), the reduced router's own share of 1.1 mV (run record "Feed trial on the reduced router"), and the run file's required key in ``tests/unit/test_input_errors.py``. The release run counts cells over 33.2 mV (run record "Release 1.0 on the full router")
   * - R19
     - The timing bar let each check's worst slack fall by 1 ps, and its total by 1 ps for each failing endpoint, and re-timing counted an endpoint as newly failing only where it lost more than 1 ps. A hold endpoint that crosses zero by 0.1 ps while another recovers, or a setup WNS 0.5 ps worse, passed both the bars and re-timing, although the requirement asks for timing no worse than a rerun with no edits.
     - high
     - For every check, mode and corner, no endpoint newly failing, WNS (taken as zero when positive) and TNS no worse than the start's as the judge prints them, and no more failing endpoints. A positive worst slack may still fall by 1 ps. The judge's report does not list failing endpoints, so the bars script reads them from the judge's timer output in the same run folder and checks them against the report's count and sum. Re-timing keeps a round by the same rule and traces every endpoint that newly fails or lost slack.
     - ``tests/unit/test_timing_bar.py`` and ``tests/unit/test_retime_rule.py``, each with a newly failing endpoint of -0.1 ps, a WNS and a TNS 0.5 ps worse and one more failing endpoint. The bars script read a judged ``timing`` run of the unit tests' gcd block, whose 15 items agreed with their failing endpoints. The release output, the baseline and later outputs have not been counted again under this rule
   * - R20
     - A session holds, and its window DEF keeps the wiring of, only the nets whose pins box lies within 4 um of the routed net's, while the router may use the net's pins box grown by 4 um. A net whose wiring leaves its own pins box is neither held nor read, so the router can route over it and the session's checker cannot see the short. On the full router's output the wiring of 2,063 of 48,976 signal nets leaves its pins box by more than 0.1 um (41 by more than 4 um), and for 129 of 300 nets drawn at random an unheld wire lies inside the area where their session may route. For example, ``n_out_flit[35]`` runs on M5 at x 18.348 um from y 51.79 to 62.70 um, 11 um below its pins, through the routing area of ``_08805_`` (pins y 57.81 to 58.29 um), whose pins box lies 4.9 um from its own. No check on the whole die follows the splice, and the checker over restored wiring and kept reroutes holds nets the same way.
     - high
     - A session holds every other signal net whose wiring meets, or comes within 1 um of, the area in which its router may route (the net's pins grown by 4 um), and its window DEF keeps their wiring. The DEF index keeps a box for each wire segment, via and patch of every net to find them. On the full router's round database of commit 2b3b44f the session of ``_08805_`` now holds 1,440 nets, ``n_out_flit[35]`` among them, where the pins rule held 1,259 without it. Once the sessions are done, each new reroute is checked against the wiring, pins and cuts of every other net on the whole die, supply nets included, from a snapshot of the round's database exported while the sessions run, by the rule that ``reapply`` holds kept reroutes to, and a net that fails it fails as a net with a marker does. Nets whose areas meet, not only their windows, are routed in turns. The checker over restored wiring and kept reroutes holds its nets the same way.
     - ``tests/unit/test_reroute_held.py``. A wire planted into ``_028_`` of gcd along the new wiring of ``req_msg[21]``, whose pins lie more than 5 um from ``_028_``'s, is held and written into the session's window DEF, and the reroute goes around it (the test fails with the pins rule). With the session made blind to it, the reroute runs over it and the whole-die check refuses it as ``whole-die check: M3 metal at (0.108, 5.667)-(0.126, 5.781) um overlaps _028_ ...`` (fails without the check). Further tests cover the index against the exported metal of 60 areas, the check's rule (overlap, spacing, cuts, supply metal, the net's own and the rerouted nets' wiring, a dropped candidate's strap) and the turns, each seen to fail on a mutated copy. The check found nothing on the 8 reroutes of the full router's run of commit 2b3b44f nor on the 58 nets of its trade-off proof state, whose databases pass ``routing``. On the reduced router the tool routed 2 nets through the check in a call of 28 s, its output passed ``routing``, ``grid`` and ``frozen``, its replay gave the same shapes, and ``reapply`` kept all 4,617 records. The full router has not been run with the fix
   * - R21
     - A reroute session ends after five minutes on the wall clock, and a net whose session runs out of time fails, so its candidate is dropped and the run ends with exit code 0. The change list then depends on the machine's load, which the work caps were meant to rule out. On the full router's start ``core.in_flit[59]`` ran past the 300 s at commit 3c0c4db on a machine loaded 20 to 28 and its candidate was dropped, while at commit acbf9c0 (load 10 to 18, with the idle threads of a turn given to its sessions) the same net routed in 146 s (run record "Reroute sessions from window DEFs"). The release run's selection ran 2.5 times slower under load (368 s against 145 s), which would take 146 s to about 370 s.
     - medium
     - A time-out fails no net. A session is bounded by its window and the router's three passes, and its wall-clock limit is only a guard against a hang, at 1,200 s. The full router's longest session that finished took 193 s, and ``net9946``, which ran past 300 s on two threads, was in the second of its three passes, so at that pace it would have taken about 9 minutes. A session that runs past it runs once more, alone on every thread, once the sessions beside it are done. A second time-out takes the run to its safety stop: the input is written with no edits, ``stopped`` gives the reason ``time-out`` in ``figures.json`` and ``hotspots.rpt``, and the run exits with code 3. The plan and check sessions and the reroutes of the proof states follow the same rule.
     - ``tests/unit/test_reroute_timeout.py``. A detailed router stalled past a 15 s limit runs twice, the second time alone, and then stops the call (fails when the first time-out fails the net, and when no second run follows). A run of gcd with that router reaches its safety stop with exit code 3, a change list of its header only and the ``Stopped:`` line (fails when the time-out fails the net, and when the driver lets the time-out through). The time-out case of ``tests/unit/test_reroute_session.py``, which asked for the rule before, was taken out. The full router has not been run with the rule
   * - R22
     - The run-time table comes to 53 minutes for three rounds, but the caps allow more. After three rounds that revert, the state after the last reverts is timed again with no selection (step 6), which adds the database write, the router call over the restored wiring, the splice, the extraction and the timing, 6 to 11 minutes by the table's own figures, or 59 to 64 minutes. The table also gives the selection 3 minutes a round, while the full router's eleven bulk batches took 145 s on an idle machine (run record "Release 1.0 on the full router"), so the cap of 40 batches allows about 9 minutes a round and 18 more over three rounds.
     - medium
     - Count the extra timing round in the table, and either derive the batch cap from the full router's measured time per batch or give the selection its measured share. The full router has not been run with the work caps.
     - no test yet. The run-time figure of a full run with the work caps has not been measured
   * - R23
     - Each reset is asserted asynchronously, and the assertion reaches logic of the other domain, which keeps running. With ``rst_dma_n`` alone, ``dma_reset``'s output and ``clk_dma`` (cleared by ``dma_run``) fall at any time, and both feed ``deliver``, ``push`` and ``pop`` of the core-side DMA queue combinationally. A fall inside the setup window of a ``clk_core`` edge at which a complete read beat is at the head can leave the three bits of ``head`` resolved apart, so that ``head`` no longer agrees with ``tail`` and the slots' pointers. The core domain is not reset and keeps that state after the DMA leaves reset. With ``rst_core_n`` alone, ``out_valid`` is cleared asynchronously while ``dma_rsp_valid`` and ``dma_rsp_data`` sample it on ``clk_dma``, so a reset just before a rising edge of ``clk_dma`` can give a valid answer with mixed data. The crossing table calls both paths synchronous. The models step whole cycles, and the Verilator bench has no delays, so neither can show it.
     - high
     - Assert each reset synchronously wherever it reaches the other domain. Take the DMA reset into the core side only through ``dma_run``, asserted and released on ``clk_core``, stop the ``clk_dma`` divider on a ``clk_core`` edge, and use ``dma_run`` instead of ``dma_rst_n`` in ``deliver``. Clear ``dma_rsp_valid`` with the core reset too, or clear ``out_valid`` synchronously. List both reset crossings in the crossing table.
     - The bench run ``reset_edges`` (each reset alone in mid-traffic after a rising and after a falling edge of ``clk_dma``, the core reset while the DMA port gives an answer, and an access in the first cycle after each), the bench's check in every run that ``clk_dma`` changes only at rising edges of the core clock, and its check that the DMA port neither is ready nor answers through a core reset. On the RTL before the fix ``reset_edges`` fails on both checks and ``reset_dma`` on the first (``doc/scratchpad.rst``, planted faults). The DMA model takes the DMA reset pin through ``dma_run``'s two stages on the core clock and passes, and its variant 5, a pulse that no core clock edge sees, fails (the specification's minimum pulse). Neither the bench nor the models show metastability itself
   * - R24
     - A failed port check halves the coupling budget of every clock net, whatever made the check fail. Once one worse endpoint of a failing check is a port or starts at one, every clock net is taken, even where a traced strap explains the loss or the clock arrival that the port's budget counts from did not move. In round 1 of the revised router's ``reapply`` run (run record "Reapply on the revised router"), output hold failed at the slow corner in both modes on mesh ports (``s_in_credit[1]`` from 89.4 to 88.4 ps), and the trim halved the 460 clock nets that no path traced and took 91 candidates on top of the 305 traced ones.
     - medium
     - Port budgets count from the clock arrival at the register nearest the mean arrival, which the timing sessions' written constraints give as each delay's ``-reference_pin``. A failing port check takes a clock's tree only where that clock's reference register in the state's constraints is not the one in the reference's, for the mode and corner of the failing check. In that run the register moved in every round, so this fix alone trims the same there.
     - ``tests/unit/test_port_clock.py``, in which a port check whose reference register stood takes no clock net, nor does one whose register moved only in another mode (both fail when every clock of a failing port counts, as before). The reader of the written constraints is tested on write_sdc's lines with and without ``-reference_pin`` and refuses a line it cannot read. On the files of that round the reader finds the moved registers of ``clk_router`` (``core.input_port[0]...store[3][25]`` to ``core.input_port[4]...store[2][0]``) and ``clk_host`` at the slow corner. No run has been made with the fix
   * - R25
     - The trim also halves clock trees that cannot move the failing reference. In that round the 48 nets of ``clk_host`` were halved too, although the failing ports count from ``clk_router`` and the 42 host output hold endpoints had all gained slack, and 13 candidates went only for the budgets of ``clk_host``.
     - low
     - Only the tree of the clock whose reference register moved is halved. It is found from that register's instance in the snapshot's clock nets, whose ``sinks`` list the cells that each net reaches directly or through the tree below it. The tree is the net that reaches the most registers among those that reach the instance, and every clock net that reaches one of its registers.
     - ``tests/unit/test_port_clock.py``, with two trees whose reference registers both moved while the failing port counts from one clock, and a test in which each of two moved clocks takes its own tree (both fail when a tree is every clock net, and when every clock net is taken as before). On the files and snapshot of that round the rule takes the 426 nets of the tree of ``clk_router``, 408 of them untraced, and leaves the 48 of ``clk_host`` and the 4 of ``clk_noc_regs``. The trimmed candidates were not counted again, and no run has been made with the fix
   * - R26
     - A timed-out session's second run is charged to the call's sessions (``max_calls``), and a second run that finds no session left fails its net with "no router session left in this round". That is R21's fault again, since whether the net fails then depends on the machine's load. In a call that may start two sessions (the plan and one net), the net's session times out, its second run is refused, the net fails and its candidate is dropped. A proof state's call is allowed two sessions a net, so one time-out there can fail the last nets of the state.
     - medium
     - The second run of a timed-out session, with the retries of a session error within it, is neither charged to the sessions nor held to them.
     - ``tests/unit/test_reroute_timeout.py``. A router stalled once past a 15 s limit in a call of two sessions routes the net on its second run (fails when the second run is held to the sessions), and two nets in turns in a call of three sessions both route after the first one's time-out (fails when the second run is charged). On the unfixed code the second net got no session. Not run on a test block
   * - R27
     - A second time-out in a proof state's reroutes throws away the accepted output. The proofs are built after the output is chosen, and a ``RerouteTimeout`` there made the driver write the input with no edits and exit with code 3, although a proof state never enters the change list. ``trial.outcome`` in ``figures.json`` also stayed ``none`` for a run stopped in its rounds.
     - medium
     - A second time-out in a proof state's reroutes leaves that state's candidates that rip nets out of its database, with their ids under ``time_out`` in the proof's ``cut`` entry. The state is then incomplete, so no cell is listed unfixable from it, the output stands, and ``hotspots.rpt`` says how many were left out and why. ``trial.outcome`` is ``stopped`` whenever the run is stopped.
     - ``tests/unit/test_proof_bound.py``, in which a router call that stops on a second time-out leaves three candidates out of an unfixable state and its copied trade-off part, the entry is not complete, and the report says that the state cannot list a cell as unfixable (fails on the unfixed code, where the time-out leaves the proofs, and without the report's words). The gcd run of ``tests/unit/test_reroute_timeout.py`` that stops on a time-out in its first round gives ``trial.outcome`` ``stopped`` (fails without the fix). No run has reached a time-out in a proof state
   * - R28
     - A trial that is not kept still writes its halved budgets into the decisions (``tightened``) of the output's change list. After a trial round that fails a port check, every clock net reads 0.25 while the output was accepted at 0.5, so a later ``reapply`` selects with the tighter budgets, and the proofs' verdicts shift.
     - low
     - The selection's budgets, their factors and the guard are saved before the trial and restored when the trial is not kept. Only the trial's reverts are added to the decisions, under ``reverted``.
     - ``tests/unit/test_trial.py``, in which a trial round fails a port check on a clock already halved once, reverts its candidates and is not kept, and the selection and the output's decisions keep the factor 0.5 (fails when the budgets are not restored, and when the decisions take the trial's budgets). Not run on a test block
   * - R29
     - The DMA unit's core side sampled the level of ``clk_dma`` to find the cycles before its falling edges. The tree builder takes every gate on a clock net for a sink and does not heed ``set_sense``, so on the sixth start's placement it matched those gates to the DMA registers with 71 delay buffers (1.3 ns). Setup at the slow corner read -1,052 ps on the DMA queue before repair, and the tree stage's repair ran for over two hours without closing hold.
     - high
     - The core side reads ``dma_phase``, a register with the divider's next state, so that ``clk_dma`` drives only clock pins and the port.
     - The tree built without repair on the seventh start's placement puts no delay buffer on ``clk_dma``, and its clock arrivals were measured at each corner (run record "Scratchpad start at full size")
   * - R30
     - ``dma_req_ready`` was ``ready && rst_n && dma_rst_n``, with ``rst_n`` the output of the core reset's synchroniser on ``clk_core``. The synchroniser releases at any core clock edge, the one in the middle of a DMA cycle too, so at 950 ps the path to the port was launched at 950 ps and captured at the ``clk_dma`` edge at 1900 ps, less the port's output delay of 760 ps. That left 190 ps, less skew and uncertainty, for the synchroniser's clock-to-output, two gates and the output buffer. The eighth start's setup repair reached -136.7 ps on ``dma_req_ready`` in its first 208 iterations and ran about 5,000 more without moving it.
     - high
     - The core reset reaches the port through ``core_up``, a ``clk_dma`` register that the core reset clears at once and that is set at the next rising edge of ``clk_dma``. The port's ready then comes from ``clk_dma`` registers alone, with a whole DMA period less the output delay, and the release is timed as recovery at ``core_up`` with one core period. The port falls with the core reset at the second rising edge of ``clk_core`` after the pin falls, where the synchroniser asserts, and rises as many cycles after the reset's end as before, since the queue's room comes no sooner.
     - The bench's eight runs pass on the RTL with ``core_up`` at 1000 ps, and ``reset_core`` and ``reset_edges`` fail when ``core_up`` is left out of the gate or is cleared only at a rising edge of ``clk_dma`` (document "Scratchpad test block", section "Testbench"). The DMA model gates the port's ready with ``core_up`` and passes. Open: the path's timing is to be covered by the judged start, which has not run yet
   * - R31
     - The flow repairs timing in one session with the slow and fast corners both loaded. There OpenSTA takes a generated clock's source latency from the fast corner on the early side and from the slow corner on the late side, at either corner, with no reconvergence credit between ``clk_core`` and ``clk_dma``. On the seventh start's tree, which leaves under 20 ps of hold between the domains at each corner alone, such a session read -178.0 ps from the core to the DMA side and -126.8 ps back. The eighth start's hold repair found 2,351 failing endpoints, the worst at -178.0 ps on ``dma.dma_rsp_data[29]``, inserted 7,619 hold buffers, and detailed placement then failed on 603 cells (DPL-0036). Sign-off times each corner in a session of its own and sees none of these misses.
     - high
     - The flow's copy of the constraints, read with ``SCRATCHPAD_FLOW`` set by the flow's configuration, makes hold from ``clk_core`` to ``clk_dma`` and back a false path. Sign-off reads the same file without the variable and times those checks at each corner alone. After the tree stage the flow repairs those checks in a session of its own with one corner loaded, the fast corner and then the slow one (``hold_crossings.tcl``).
     - In part. The ninth start's tree stage closed hold with 6,271 buffers, most of them at the banks' inputs, and detailed placement passed, where the eighth had failed (run record "Scratchpad start at full size"). Sign-off then found hold misses between the domains of 33.0 ps on the frozen start and 69.3 ps on the start laid out after the reset mends, which the flow had left as they were. On the next tree the one-corner step found 244 failing endpoints at the fast corner, down to -41.9 ps, and brought them to +15.1 ps with 487 hold buffers, and detailed placement passed (run record "Test blocks laid out again after the short-reset mend"). No start with the step has been routed and judged yet
   * - R32
     - Re-timing traced a failing slew limit to every net near the limit, in the state and in the input, reverted every candidate beside them and protected them with the slack guard. On the revised router's ``reapply`` at commit 98831d6, round 1 held every endpoint and lost only 0.05 ps of slew at one pin at the typical corner. The rule took out 64 candidates and put three nets under the slack guard for the rest of the run, for a fault of a twentieth of a picosecond.
     - high
     - Only the near nets whose slew slack fell, and the net of each pin that newly violates the limit, are traced. Their coupling budgets are halved and the chosen metal is trimmed to them, most coupled first, and only where none of them is over its halved budget does every candidate beside them go. They are not protected, since a slew comes from the net's load.
     - ``tests/unit/test_retime_slew.py``, eight cases written from the specification: the trim to the halved budget, a net absent from the input's near list, a fallen net that does not violate, the fallback, a trial round's own candidates, a figure that held in another mode and corner, and a new violator on a net whose worst pin stood. All eight fail on the rule before. The revised router's ``reapply`` at commit a0a87d4 took out 26 candidates for the same fault (run record "Reapply on the revised router")
   * - R33
     - A candidate dropped because the net that it ripped failed to route left every other candidate that rips that net open to the next selection call. On the revised router's ``reapply`` (commits 98831d6 and a0a87d4) the strap ``VSS:M7:825:1449-28737:w288:rip`` was dropped in round 1 when the reroute of ``_16524_`` broke the V5 cut spacing table at (57.408, 17.504) um, round 2 took ``VSS:M7:825:1438-28748:w160:rip`` on the same track, whose reroute failed on the same marker, and func-upper's model went from 34.2 mV with 32 cells over the budget after round 1 to 36.0 mV with 835 after round 2. ``run`` from scratch on the same start fed the corner with a VSS strap on track 858 that rips nothing.
     - high
     - A failed net stays failed for the rest of the run: the candidates that rip it and were not chosen are refused for ``reroute`` as well, and the change list's decisions list them, so that ``reapply`` refuses them too.
     - ``tests/unit/test_reroute_bar.py``, six cases written from the specification, three of which fail on the rule before, and two of which failed on the first version of the fix, where a refusal by the slack guard hid the bar. The revised router's ``reapply`` at commit c84c6a8, before that second fix, barred 70 candidates after round 1, and its round 2 routed all 10 of its nets clean, but the corner stayed over the budget (run record "Reapply on the revised router")
   * - R34
     - ``reapply`` carried the earlier run's decisions by candidate id and net name onto any start. After a netlist drop a synthesized name such as ``_16524_`` or a clock buffer's net of the new tree can stand for another net, so reverts, refusals and tightened budgets made for the first router's paths refused metal beside unrelated nets of the revised router, and the trial's ``tried`` spared kept straps from the new nets' coupling budgets. On the revised router every ``reapply`` call after round 1 ended with the corner's group refused for timing, where ``run`` from scratch took a VSS strap on track 858 there.
     - high
     - The decisions are carried only when the header's ``input_sha256`` is that of the run file's input. On another start the first round makes a selection call and the run's own re-timing decides.
     - ``tests/unit/test_reapply_carried.py``, ten cases written from the specification, five of which fail on the rule before. On the revised router's ``reapply`` at commit 83bfbd5 the cells over the budget in func-upper fell from 586 (commit c84c6a8) to 100 in the model, not judged; the bar is still missed (run record "Reapply on the revised router", attempt 7)
   * - R35
     - A network reset of one cycle of each clock, a quarter of a ``clk_host`` cycle after the host port took a request. ``router_reset`` releases the interface two ``clk_router`` edges after the pin rises, while ``link_rst_n`` falls only two edges after ``host_rst_n``, which asserts at the second ``clk_host`` edge after the pin falls. The interface, out of reset with tag 0 next, found the old request still in the request FIFO and sent it with tag 0, and the host's next request got tag 1.
     - high
     - The interface uses neither crossing FIFO after a network reset until it has seen ``link_rst_n`` low (``link_clear``, which a low ``link_rst_n`` sets and the network reset clears), so the old request is cleared with the FIFO. The shortest pulse stays one cycle of each clock.
     - Bench run ``reset_router_short`` in both configurations of both revisions, which fails on the RTL before the fix (document "Router test block", section "Testbench").
