# Scratchpad laid out with resistance-aware global routing

The scratchpad's runs with layer capacitance fitted to its own extraction and the one-corner hold step (flow as at
commit 20f5d42) stalled in the repair after global routing (run record "Test blocks laid out again after the
short-reset mend", section "Scratchpad: runs stopped"). This record finds why, and gives the runs with the mend.

## Why the repair stalled

Probes on that flow's tree (`4_cts.odb`, unchanged since) repeated its global routing (744,664 um, no overflow left)
and `repair_design`, which gives the estimate that the repair starts from: WNS -508.3 ps, TNS -182.6 ns. The worst
path, to `dma.entry_data[56]`, starts at `banks[5].ram/rd_out[24]`. That pin drives one load, the BUFx2 that fans its
bit out to the requesters' muxes, 140 um below it (span 144 um), and global routing took the wire 475 um: 28 um on
M2, 86 on M3, 47 on M4, 157 on M5, 66 on M6 and 92 on M7. Its 85 fF and 9 kOhm give 522 ps of wire delay. The macro's
model has a fixed 218 ps clock-to-output and no drive resistance, so no resize of the driver helps, and in the stopped
runs the repair did not shorten such wires (why its buffering did not split them was not looked into).
Of the 539 read-data nets of more than 60 um span, 53 were routed over twice their span and 38 over 300 um. On the
earlier new start, laid out with the platform's layer values, 46 and 29 were, and detailed routing followed them
(detailed against global length: median 0.96; the five longest 412 to 425 um). So those paths stayed at about
-340 ps, the repair spent its iterations on them, and it never reached the bank input paths that sign-off had found
worst (`dma.slot_tag` to `banks[22].data[8]`, -127.2 ps on the earlier new start).

| probe on the same tree (estimate of global routing, slow corner) | routed length | WNS | TNS |
| --- | --- | --- | --- |
| global routing as committed, before `repair_design` | 744,664 um | -761.8 ps | -304.1 ns |
| the same, after `repair_design` | | -508.3 ps | -182.6 ns |
| then `repair_design -max_wire_length 100` (852 repeaters) | | -418.6 ps | -148.7 ns |
| after `repair_design`, the banks' clock pins one level up the tree instead of on the nearest leaf | | -632.7 ps | -306.5 ns |
| `-critical_nets_percentage 10`, before `repair_design` | 744,664 um (the same routes) | -761.8 ps | -304.1 ns |
| `-critical_nets_percentage 10 -resistance_aware`, before `repair_design` | 691,281 um | -102.2 ps | -24.3 ns |

The worst path before `repair_design` is the core reset's recovery path, which `repair_design` buffers.

The repeaters left the detours in place. Moving the banks' clock pins up the tree gave their clock 648 ps of slew and
broke hold at the banks' inputs by 191 ps. Resistance-aware global routing moved wiring from M5 (53.0% to 39.1% of its
capacity) to M7 (19.9% to 28.7%) and took 7% off the total length. The flow now routes that way
(`ENABLE_RESISTANCE_AWARE`, `-critical_nets_percentage 10`, and the tree's clocks and the placement estimate set
before global routing so that the critical nets are chosen by slack). The flow's incremental passes take none of
`GLOBAL_ROUTE_ARGS`, so `grt_pre.tcl` lets them end with congestion as the first pass may.

## Runs

Both runs took the flow with resistance-aware global routing (commit a471ff4) from the same tree. The comment-only
change of `parasitics.tcl` in commit 5feb692 made make run the floorplan again, and placement and the tree came out
as before (placement's `repair_design` inserted the same 1,385 buffers in 664 nets; the tree stage's repair went from
-177.1 ps to +0.4 ps on 482 endpoints, and the hold step ran again).

- Global routing: 620 s, 691,281 um, no overflow. `repair_design`: 693 buffers in 327 nets, 765 s. The incremental
  pass after it ended with congestion (GRT-0115, a warning since `grt_pre.tcl`'s change), and the estimate fell to
  -616.5 ps on 1,170 endpoints (TNS -112.1 ns), worst at `banks[4].data[22]`, the banks' input registers, against
  -102.2 ps before `repair_design`. A probe of the same steps read -102.2 ps (TNS -24.3 ns) before `repair_design`,
  -390.6 ps (-24.2 ns) after it, and -692.9 ps (-96.0 ns) after the incremental pass: the pass reroutes the nets that
  `repair_design` and legalisation touched, around congestion, and the worst path then had an AND3x1 driving 85.5 fF
  with 1,346 ps of slew, which the repair's first moves resize (-616.5 to -258.4 ps in 20 moves in run A).
- Run A, the repair with every failing endpoint (`TNS_END_PERCENT` 100, the flow's default): -171.0 ps after 110
  moves, -79.8 ps after 380, and -111.3 ps (TNS -4.8 ns) after 1,340 moves in 2 h 11 min, at 4 to 30 s a move. It was
  stopped at 23:08, when run B's repair had ended and run A's could not end within the session.
- Run B, the same tree and settings with the repair on the worst tenth of the failing endpoints (`TNS_END_PERCENT=10`
  on make's command line, from a copy of the tree, its global routing started at 21:09, 37 min after run A's): the setup repair ended at -58.8 ps with
  77 endpoints failing (TNS -1.27 ns of the estimate) and the hold repair (113 endpoints, down to -1.6 ps) at +15.0 ps with 111 buffers, 5,582 s in all.
  The stage then stopped before writing its database: after the last incremental pass, which again ended with
  congestion, the antenna repair (0 violations; the platform has no diode cell) left no global routes, and the
  estimate that follows it stopped the stage (EST-0005). Nothing after global routing was run.

Commit 01112e0 puts the tenth into `grt_pre.tcl`, so that it applies to the repair after global routing only, as in
run B. A probe on the same tree (global routing, `repair_design`, two incremental passes that each ended with
congestion, then `repair_antennas -iterations 5` as the flow calls it) had global routes after both passes
(`grt::have_routes` 1) and none after the antenna repair, whose estimate then failed with EST-0005, as in run B. The
flow now skips antenna repair after global routing (`SKIP_ANTENNA_REPAIR`, read by that stage only); the run with it
was not made.

## Routed again after the repair

Run C took the flow of commit a30eae0 (no antenna repair after global routing) from the same tree (`make
scratchpad-start scratchpad-vcd`, started 00:32). Global routing (604 s), `repair_design` (693 buffers, 745 s) and the
repair after it came out as in run B: setup ended at -58.831 ps with 77 endpoints failing, hold with 111 buffers, and
the stage wrote its database after 5,814 s. A probe of that database read the estimate at -219.4 ps (TNS -22.6 ns),
hold +14.7 ps. Its worst path, `spread` to `banks[28].data[30]`, had an OR4x1 driving 51.6 fF with 580 ps of slew,
on a net of 74 um span. The incremental passes after the repair had again ended with congestion: they
reroute only the nets that the repair and legalisation touched, with every other route fixed, and took those around
the congestion, and no repair follows them.

| probe on run C's global-routing database (estimate of global routing) | WNS setup | WNS hold | TNS |
| --- | --- | --- | --- |
| as the stage wrote it | -219.4 ps | +14.7 ps | -22.6 ns |
| every net routed again in full with the first pass's settings (595 s; no overflow left) | -61.2 ps | +11.5 ps | -2.8 ns |
| a second setup repair on the worst tenth, from -219.4 ps | -89.3 ps after 131 moves, 284 endpoints failing; stopped | | |

The flow now ends the global-routing stage with that full pass (`grt_post.tcl`, `POST_GLOBAL_ROUTE_TCL`), so that
detailed routing follows routes that end without overflow. Run C's detailed routing, on the congested passes' guides,
was stopped in its 11th iteration (111 markers after the 10th) at 02:45. To save the stage's 97 minutes, the start was made from run
C's global-routing database with `grt_post.tcl` applied in a process of its own (after `grt_pre.tcl`'s settings and
the global-route estimate, as within the stage), which read -219.43 ps before and -61.20 ps and +11.54 ps after, as the
probe had; detailed routing and the final stage then ran through make from it. A rebuild from committed files runs
the same script inside the stage, where it was not run.

## Detailed routing after the full pass

Detailed routing of run C from the full pass's routes (12 threads, from 03:01) left these markers after its 0th to
17th iterations: 28,947, 13,407, 13,813, 5,302, 3,721, 2,993, 2,483, 1,999, 1,712, 1,646, 1,148, 997, 790, 760, 563,
544, 496 and 3,473. An iteration took 3 to 7 minutes up to the 8th, 7 to 15 minutes from the 9th to the 15th and 20
minutes for the 16th, with 1.4 to 2 of the 12 threads busy from the 9th on. After the 15th iteration, 538 of the 544 markers lay in
three 20 um squares of the middle tier gaps (x 60 to 80 um, y 100 to 140 and 160 to 180 um), mostly end-of-line
keep-out, shorts and end-of-line spacing on M2 to M4. On the stage's own routes, the same detailed routing had left
111 markers after its 10th iteration. The routing was stopped at the landing time, in its 18th iteration.

The full pass puts less wire on the upper layers than the stage's first pass did: M7 at 24.9% of its capacity against
28.7%, M6 32.1% against 33.5%, M3 58.3% against 54.9%, M2 38.1% against 36.1%. Summed over the guides' boxes (half
perimeters), M7 holds 92,019 um against 150,115 um on the stage's routes, M6 124,252 against 174,487, M3 263,587
against 246,978 and M2 274,457 against 259,170; inside the three squares M2 holds 29,467 against 27,221 um and M3
27,567 against 25,997, and M4 to M7 hold less. Why the full pass of the repaired netlist keeps less on M7 than the
first pass of the unrepaired one was not found. It is not the estimate that stands before it: the same full pass with
`grt_pre.tcl`'s placement estimate in place of the global-route estimate gave the same routes (-61.20 ps, the same
usage on every layer), since global routing takes the slack that chooses its critical nets from its own partial
routes.

A probe of the full pass with M2 to M4 derated by 0.35 instead of the quarter, to take wire out of the tier gaps, left
26 overflowing edges (17 on M7) and a total of 1,238,502 demand against 1,065,971, and the estimate read -811.8 ps of
setup and -9.3 ps of hold; it was not taken further.

## Not run

- Detailed routing to its end, the final stage and sign-off of any start with these settings. The scratchpad's figures
  remain those of the earlier new start (setup -127.2 ps, hold -69.3 ps at the slow corner).
- Detailed routing of the stage's routes without the full pass to its end, and its sign-off.
