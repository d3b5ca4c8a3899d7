# Feed trial on the reduced router

The reduced router (`router_tile_ci`) has a core of 51.9 um square, with its two memories along the left and right
edges. It is fed by the same bump array as the full block (run record "Router feed trial"): VDD sites on a square
array of the per-net pitch, centred on the core, VSS sites half a pitch off in both axes, and each site made into
pins on its net's M6 straps inside the footprint. Its start, at a 20 um pitch with 6 um footprints, has no standard
cell over the block budget in any variant, so CI never exercises the cells-over-budget bar. This trial looked for a
pitch and footprint, still with two by two sites per net, that would put cells over the budget at least in the
upper memory case. None does.

## Trial

Each feed was tried on the reduced start's routed database (run record "Router start at full size", section
"Reduced start") in variant func-upper, the worst one. The 30 um feed went through signoff's own steps: its pins were
made on a copy of the database by feed.tcl, the copy was streamed with `make router-stream`, and
`signoff run signoff/router_ci.toml --only ir -D mode=func -D memory=upper` judged it into build/feed/judge_p30_b6.
For the other feeds, signoff's own grid scripts from that run (ir/VDD.tcl and ir/VSS.tcl, which carry every
instance's power and the layer resistances) were run again with that feed's pins as the sources. They gave the judged
figures of both the 20 um start and the 30 um trial within 0.1 mV. The worst sum is a standard cell's VDD drop plus
its VSS rise, counted as `pdnaugment.bars` counts it, and the budget is the 33.9 mV worked out below.

| per-net pitch | footprint | pins on VDD, VSS | worst VDD drop | worst VSS rise | worst sum | cells over 33.9 mV | source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 20 um (start) | 6 um | 4, 6 | 15.3 mV | 10.0 mV | 21.0 mV | 0 | judged |
| 22 um | 6 um | 4, 4 | 14.9 mV | 11.3 mV | 21.3 mV | 0 | grid scripts |
| 24 um | 6 um | 4, 4 | 14.9 mV | 11.3 mV | 21.3 mV | 0 | grid scripts |
| 26 um | 6 um | 4, 6 | 15.1 mV | 7.7 mV | 21.0 mV | 0 | grid scripts |
| 28 um | 6 um | 4, 4 | 15.2 mV | 10.7 mV | 19.9 mV | 0 | grid scripts |
| 30 um | 6 um | 4, 4 | 15.8 mV | 10.9 mV | 20.9 mV | 0 | judged |
| 21.6 um | 5 um | 4, 4 | 15.3 mV | 11.7 mV | 21.8 mV | 0 | grid scripts |
| 32.4 um | 3 um | 4, 4 | 16.9 mV | 12.5 mV | 23.4 mV | 0 | grid scripts |

From the judged 30 um trial:

    PASS  ir           2 of 2 items passed, 187 s
            note: static, with ideal supplies: VDD over its 4 pin shapes on M6; VSS over its 4 pin shapes on M6

At 31 um with 6 um footprints VSS keeps only one site. Footprints of 4 um and less at pitches from 20 to 30 um leave
sites with no strap of their net inside, because a net's M6 straps are 5.4 um apart. At 32.4 um, six strap pitches,
only a 3 um footprint kept four sites on each net.

## Why the pitch does not raise the drop

With two by two sites, VDD columns stand at c - 0.75p and c + 0.25p about the core's centre c, and VSS columns at
c - 0.25p and c + 0.75p. Both nets keep two columns only while 1.5p + b fits the core's width W, which is p at most
30.6 um with 6 um footprints here, and a third column appears below p = (W - b) / 2.5, 18.4 um. In between, the
farthest cell lies W/2 - p/4 from its net's nearest column, 21.4 um at the smallest of these pitches and 18.3 um at
the largest. A larger pitch therefore moves the sites towards the far corners rather than away from the cells, and
the worst VDD cell stays in the top-right corner at about 15 mV. A shorter footprint feeds each site over a shorter
pin, which added 2.4 mV at most.

The full block, at nearly the same power density (24.4 mW on 131 um square against 4.06 mW on 51.9 um, both in
func-zero), shows 48.4 mV with its farthest cell 52 um from a column, against 18.5 mV at 21 um here. If the drop
grows about in proportion to that distance, 33.9 mV in func-upper needs about 35 um, a core of about 85 um and
roughly 2.7 times the reduced block's cells. That is an estimate from two blocks, not a trial.

## Level-above share

The share is worked out as the specification does for one site of one net, from this block's own feed. Each net has
four sites, with one pin at each VDD site and one or two at each VSS site. In func-upper, the worst variant, the
judged start draws 5.46 mW, 7.80 mA at 0.70 V, or 1.95 mA a site. A 6 um site over one pin holds a smaller stack than
the specification's 16 um one: a pad on two 1.6 um M9 straps (about 1 mOhm of V9), one M8 strap with two crossings of
196 V8 cuts (16 mOhm), and three M7 landings of 28 V7 and 28 V6 cuts each within the footprint (0.195 ohm, plus about
0.02 ohm along M8). With the 30 mOhm bump the stack is about 262 mOhm, which drops 0.51 mV on each net, 1.02 mV for the
two, rounded up to 1.1 mV. The block budget of the reduced router is therefore 35.0 - 1.1 = 33.9 mV, entered as
`level_above_mv` in tests/cases/router/ci.run.toml. The reduced start stays more than 10 mV clear of it.

## Decision

The reduced router keeps its 20 um per-net pitch with 6 um footprints. It stands for no package. No pitch and
footprint with two by two sites per net puts a cell over the budget on this block, so CI still does not exercise the
cells-over-budget bar (README known issues). The start is unchanged and is not judged again.

## Not checked

Only func-upper was tried, and only two feeds were judged by signoff itself, the 20 um start and the 30 um trial. The
stack for one short pin was estimated, not worked out, and a larger reduced block was not tried.
