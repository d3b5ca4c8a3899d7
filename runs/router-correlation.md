# Model against the judge on the full router start

`bin/pdnaugment analyse` ran on the frozen full start (commit e2327fc's tool and `tests/cases/router/full.run.toml`,
output folder moved under build/), with `--judge` naming signoff's four `ir` folders of the start (run record "Router
start at full size"). The tool computed its own currents from a fresh extraction and the mode VCDs, solved both nets
in the four scenarios, and compared them cell by cell with the judge's `power/instances.tsv` and
`ir/VDD.voltage.csv` and `ir/VSS.voltage.csv`, standard cells only.

| scenario | current error | VDD: worst, largest error | VSS: worst, largest error |
| --- | --- | --- | --- |
| func-zero | 2.16% | 34.57 mV, 0.49% | 38.31 mV, 0.53% |
| func-upper | 2.16% | 47.77 mV, 0.36% | 53.17 mV, 0.39% |
| aux-zero | 1.86% | 34.75 mV, 0.36% | 33.17 mV, 0.31% |
| aux-upper | 1.86% | 47.96 mV, 0.26% | 48.03 mV, 0.21% |

The current error is the sum over cells of the difference from the judge's current, over the sum of the judge's
currents. The voltage error is the largest difference at any cell, over the judge's worst drop on that net. The larger
error is 2.16%, which gives 0.0216 x 33.9 mV = 0.73 mV. That is under the specification's floor, so the model margin
is 1.0 mV and the internal target is 32.9 mV, as `supply.margin_mv` in the run files already holds.

The judge's worst figures were 34.6, 38.3, 47.8, 53.2, 34.8, 33.2, 48.0 and 48.0 mV in the same order, so the tool's
worst drops are within 0.1 mV of them.

The judge's folders were made with the memory power of the upper case (0.9002 mW a `fakeram7_256x34`, 0.6797 mW a
`fakeram7_256x32`), and the run file's memory-current file gives the same figures at 0.70 V.
