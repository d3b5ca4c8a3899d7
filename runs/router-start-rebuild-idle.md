# The full router's start rebuilt on an idle machine

`make router-start router-vcd` was run on a new machine with an empty build folder, at commit ec855af, from 14:12 to 15:21: 69 minutes against 166 for the release run, which shared its machine with judged runs. The flow's files are those of release 1.0, and the result is the frozen start: 6_final.odb has sha256 f8fe67b0c32941b8..., as in the record "Release 1.0 on the full router".

| stage | minutes |
|---|---|
| synthesis | 1.0 |
| floorplan and placement | 2.5 |
| clock tree and its repair | 16.7 |
| global route | 27.5 |
| detailed route | 16.4 |
| fill and final report | 2.6 |

The start and the owner's baseline were then judged again with `make` on the `full.mk` targets of each, ten signoff runs up to ten at a time, which took about 20 minutes. The worst drop per variant agrees with the release record:

| variant | start (mV) | baseline (mV) |
|---|---|---|
| func-zero | 38.3 | 28.7 |
| func-upper | 53.2 | 39.8 |
| aux-zero | 34.8 | 24.8 |
| aux-upper | 48.0 | 36.0 |

The tool was not run on this machine in this record, so the output's figures are still those of the release run.
