# Work caps on the reduced router

The selection's caps now count work, solved batches and reviewed candidates, instead of seconds, and
`[limits] minutes` only stops a run (specification, "Stop rule"). We ran the reduced router with the CI run file
before and after the change, to see that its result and its time stay the same and how far it stays from the new
caps. The start was built from a clean checkout with `make router-ci-start ROUTER_CI_CORES=4` and came out bit for
bit the CI start of the record "CI time of the reduced router" (6_final.odb sha256 3a38628fb17cdbcd). Both runs
used 4 cores (`PDNAUGMENT_CORES=4`) of a machine loaded 25 to 28 on its 15 cores, one after the other, each with
the run file's paths made absolute and its own output folder. The first ran the tool of commit 8585acf with the
committed `ci.run.toml`, the second the tool of commit 4db69f9 with `batches = 40` and `reviewed = 500` added.

## Result

The two change lists hold the same 4,642 records (156 straps, 4,459 vias, 25 via definitions and 2 reroutes), record
for record, and both runs kept their first round with no endpoint worse. The selection stopped on the benefit floor
in both, after 8 solved batches and 294 reviewed candidates, so the caps are 5 and 1.7 times what the CI block needs.

    selection stopped (floor) after 5 rounds with 156 candidates, 8 batches solved and 294 candidates reviewed
    reroutes: 2 nets of 1 candidates, 2 routed, 0 failed, 0 candidates dropped, 3 router sessions (0 retried) in 62 s
    round 1: 156 candidates, 0 worse endpoints

| figure | commit 8585acf (time cap) | commit 4db69f9 (work caps) |
| --- | --- | --- |
| selection stop | floor after 5 rounds | floor after 5 rounds |
| batches solved, candidates reviewed | not counted | 8 of 40, 294 of 500 |
| straps, vias, reroutes | 156, 4,459, 2 | 156, 4,459, 2 |
| worst instance drop, func-upper (model) | 12.46 mV | 12.46 mV |
| run time | 194 s | 214 s |
| `stopped` in figures.json | no such key | null |

Both did the same work, so the 20 s between the two run times came from the machine, whose load rose during the second
run. The steps before the selection took 77 and 84 s, the selection with its widening and proofs 13 and 18 s, and the
router call 53 and 62 s. Both runs are far inside the CI run file's
safety stop of 12 minutes.

## Not checked

The full router was not run with the work caps, so whether its selection ends on the floor within 40 batches and
500 reviewed candidates, and which figures its widening then reaches, is not known. Its release run had made eleven
bulk batches before the time cap. No run reached the safety stop here. That path ran only in the unit tests on gcd
(`tests/unit/test_work_caps.py`).
