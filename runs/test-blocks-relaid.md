# Test blocks laid out again after the RTL mends

The RTL mends of the test blocks change every netlist: resets that assert and release on the clock of the logic
they clear (scratchpad, commits 1f5f8e7 and 73be944; router, commit f0e387c) and a round-robin pointer per class
at each switch stage of the revised router (commit 5a86179). Each block was therefore taken through its stock flow
again, with the flow settings, hooks and floorplans of its frozen start. The constraints changed only where the RTL
did: the router's `func.sdc` bounds the inputs of the two new reset synchronisers (`link_reset`, `host_reset`) as
it bounds the FIFO pointer synchronisers, and the scratchpad's reset comment was corrected. All runs shared one
machine of 15 cores with each other and with judged runs.

| block | flow at commit | run time, threads | detailed routing | 6_final.odb sha256 |
| --- | --- | --- | --- | --- |
| reduced router | f0e387c | 16 min, 3 | clean | bada4b20c966b1aa |
| reduced revised router | f0e387c | 24 min, 3 | clean, `kept.py compare`: same floorplan | 8c6e98145dd89356 |
| full router | f0e387c | 2 h 17 min, 10 (tree 24 min, global route 81, detailed route 21) | clean | 399e0789bae6e4f4 |
| scratchpad | 73be944 | 2 h 42 min, 8 then 12 (tree 15 min, global route 65, detailed route 74) | clean after 17 iterations | 9cc5423726b65436 |
| revised router | f0e387c, from the new router's 3_place.odb | REV_TIME | REV_DRT | REV_SHA |

The scratchpad's detailed routing now ends clean. The frozen start's five M2 markers, which its 30-iteration cap
left, do not come back on this netlist.

## Memory currents

`tests/cases/router/flow/memory.py` on each new start's SPEF and netlist, before its upper case was judged:

| block | master | frozen start | new start |
| --- | --- | --- | --- |
| full router (850 ps) | fakeram7_256x34 | 1.286 mA | 1.272 mA |
| full router (850 ps) | fakeram7_256x32 | 0.971 mA | 1.008 mA |
| scratchpad (1000 ps) | fakeram7_256x32 | 1.458 mA | 1.674 mA |

The scratchpad's banks drive 1,419 fF of read-data wiring against 1,111 fF on the frozen start. The revised router
keeps the first router's bounds, as it did before. The reduced routers' files keep 0.971 mA, above the 0.835 mA that
their own new starts give.

## Judged starts

JUDGED

## Failures on the way

- The netlist run that makes the reduced router's workload failed at its first host edge ("host received a response
  that it never asked for"). With resets that assert at the second clock edge, a netlist that starts from power-up
  states can show a response before the reset reaches its registers, which the old asynchronous reset hid. Both
  benches now judge the response ports only once the first reset has acted (commit f50ddf2).
- signoff's `bench` check of the reduced revised router failed on a `FIGURE` line that was not `FIGURE name number`
  (commit aaf8659), and its `mutants` check caught 12 of 20 control mutants against a bar of 14: no run watched the
  weight counters of the west ports, and the four priority runs existed only in the full configuration. After
  commits 8d7792e and 713a033 it catches 15 of 20.
- The first judged runs of the full router and the scratchpad, ten at once beside two gate-level simulations and the
  revised router's detailed routing, had written no report after 35 minutes when the session's shell was restarted
  at 06:38 and took them down with that routing. They were run again two at a time, and the revised router's flow
  was restarted from its global route.

## Not run

NOTRUN
