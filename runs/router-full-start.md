# Router start at full size

The full router (`router_tile`, about 45,000 cells, ten `fakeram7_256x34` and two `fakeram7_256x32`, 50 um feed pitch per net) went through the stock flow with `make router-start`, started at 08:34 from the tree of commit efac6e2. Detailed routing ended with no violation. Each `ir` variant was then judged by signoff in its own process and folder, with the upper case's memory power of commit 5b545ec (0.90 and 0.68 mW a memory). The cell counts below come from the variants' voltage files, VDD drop plus VSS rise for every standard cell, against the 33.9 mV block budget.

| variant | VDD drop | VSS rise | worst cell | cells over 33.9 mV |
| --- | --- | --- | --- | --- |
| func-zero | 34.6 mV | 38.3 mV | 48.4 mV | 21,976 of 48,715 |
| func-upper | 47.8 mV | 53.2 mV | 67.8 mV | 37,463 |
| aux-zero | 34.8 mV | 33.2 mV | 44.4 mV | 16,355 |
| aux-upper | 48.0 mV | 48.0 mV | 61.4 mV | 36,232 |

The worst VDD drop sits at a leaf clock buffer in the top right corner (106.9, 119.6 um) and the worst VSS rise at a clock buffer in the bottom left (25.2, 15.1 um), the corners furthest from the sites of each net. Unlike the feed trial on the placed database, the routed block with its clock tree and the workload's activity shows many cells over the budget, as the plan asks of a start (design review R10).

The tool's own model read the same database at 34.48 and 38.19 mV (func-zero) and 47.69 and 53.06 mV (func-upper), within 0.3% of signoff's worst figures.

## Owner's baseline

The owner's script ran on this start with its region taken from the func-upper voltage files. Cells over the budget cover nearly the whole core, so it added 65 M5 and 40 M6 straps a net at the grid's pitch, half a pitch off the stock ones, with 838 and 752 stacks to the rails. Judged the same way:

| variant | VDD drop | VSS rise | worst cell | cells over 33.9 mV |
| --- | --- | --- | --- | --- |
| func-zero | 22.3 mV | 28.7 mV | 35.4 mV | 6 |
| func-upper | 30.7 mV | 39.8 mV | 48.3 mV | 20,475 |
| aux-zero | 22.4 mV | 24.8 mV | 31.0 mV | 0 |
| aux-upper | 30.9 mV | 36.0 mV | 43.9 mV | 14,081 |

The baseline cuts each net's worst drop by 25% to 36%, because on this block the worst region is the whole core and the script fills it. The tool must therefore beat a strong baseline, and its candidate cap (known issue 9 of the README) matters here.

## Not yet done

The tool's first run on this start was still in its selection when this record was written, and neither its output nor timing, routing, drc and lvs of the start and the baseline were judged. The first release's bars are therefore unmeasured.
