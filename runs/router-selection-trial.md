# Selection trials on the full router

The first `pdnaugment run` on the full start (candidate cap 6,000, tool of commit 0e28c4f) was stopped after more than
15 minutes in its selection. To find the cause, the selection was run alone, in one process, on the inputs that the
run had already made (its snapshot, its reference power and timing, the memory-current file). A scratch script,
not kept in the project, loaded them and ran `select.Selection` as the driver does. The figures below are the tool's
own model in the top-layer-M7 view, with 1.286 mA for each `fakeram7_256x34` in the upper case. They are not the
judge's.

## First trial: the tool as it stood

- 5,250 candidates were generated under the cap of 6,000. 1,573 of them need a reroute and were left out, which
  left 3,677.
- Each batch took about 80 s. 48 s of that was building both networks again from the snapshot (`network.build`, half
  of it in `np.unique`), and 25 s went on the exact single-candidate reviews.
- Five batches (117 candidates) fit in 400 s. They took the func-upper worst cell from 70.5 to 69.3 mV.
- The stamps were not the cause: 40 sampled stamps took 14 ms each.

A second trial, with the changes below but the same pool, kept 198 candidates and then stopped on the benefit floor
at 64.3 mV. After those 198, only 26 candidates were still open: 1,469 had been refused by the slack guard. The guard
refused every candidate with any clock net, or any net under 10 ps of slack, among its neighbours, and a crossing on
the next layer counted as a neighbour. The clock tree's M5 leaf wires cross almost every M4 and M6 track.

## Fixes

- The guard weighs only the nets that a candidate runs beside for 1 um or more, and the nets it rips. A crossing
  adds a fraction of a femtofarad, against the specification's 0.05 fF per um of parallel run. Clock wires keep
  their 0.1 um geometric guard on every layer.
- The selection starts with a bulk phase: batches of up to 256 candidates by first-order benefit over cost, doubling
  while they realise half of their prediction.
- Each batch is grafted onto the current networks. The judge's exact build runs once, when the selection ends.
- Stamps are computed in forked workers.
- The pool is the whole free-track set, with no stride: 94,692 candidates, of which 65,835 need no reroute, with
  1,097,450 conflicting pairs. Generating, spacing, coupling and conflicts took 7.5 minutes.

## Result in the model

With those fixes, six bulk batches (2,560 candidates) took 120 s, and the exact build 159 s more. The worst figures
of the exact build:

| scenario | VDD | VSS | worst cell | cells over 33.9 mV |
| --- | --- | --- | --- | --- |
| func-zero | 10.8 mV | 14.1 mV | 17.9 mV | 0 |
| func-upper | 14.8 mV | 19.2 mV | 23.7 mV | 0 |
| aux-zero | 11.3 mV | 12.3 mV | 15.9 mV | 0 |
| aux-upper | 15.3 mV | 17.4 mV | 21.7 mV | 0 |

The drop at the start lies almost all on the M5/M6 mesh between the four feed sites of each net and the far corners.
At the worst VDD cell, the nearest M6 node was already 48.8 mV down, against 50.2 mV at the cell. The full-length M7
straps among the first batch carry that current, which is why the first 256 candidates took the worst cell from 70.5
to 39.6 mV.

The refined batches that follow the bulk phase found nothing above the benefit floor once no cell was left over the
internal target. The judged run follows in the record "Tool on the full router".
