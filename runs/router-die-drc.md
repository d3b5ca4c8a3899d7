# Whole-die DRC of the full router

signoff's `drc` runs the kit's KLayout deck (the platform's asap7.lydrc, with its tiling, hierarchy and thread
settings taken out) on 40 of the full router's 196 windows of 10 um. `make die-drc` (tests/e2e/die_drc.mk) runs the
same deck on the whole die in tiles of 20 um with 1 um borders, in KLayout's flat mode as signoff runs it. The memories
have no layout, so their LEF pins are drawn as metal on their layer, and a marker of a pin's own layer that lies on
the pin is left out, as signoff does. The markers of each layout are then compared with the start's by rule and place
(tests/e2e/drc_compare.py), and a new marker of any rule outside signoff's list of rules that stock blocks break fails
the target.

The deck's rules from wells to M1 (its front part) read only what the cells draw. The baseline and the output add
metal from M2 up, so for them only the rules from M2 up (the back part, 141 rules) run, once `die_drc.py same-front`
has shown that they place the same cells, with the same front-end shapes, as the start (265,390 placed cells and via
cells, 209 cells drawn).

## Layouts

| layout | database | GDS |
| --- | --- | --- |
| start | build/router/results/asap7/router/base/6_final.odb | 6_final.gds of the flow |
| baseline | build/baseline/v4/baseline.odb, the script of commit 76487de (run record "Owner's baseline on the full router") | streamed by `make router-stream` |
| output | build/trials/full_augment8/augmented.odb, the tool of commit 47a44db (run record "Tool on the full router") | augmented.gds of that run |

## Results

The output's back part took 57 minutes on 2 threads of the shared machine (1.5 CPU hours). It found 53,058 markers,
all in rules that stock blocks break, after 1,300 on the memories' M4 pins were left out:

| rule | output, whole die | output, signoff's 40 windows | baseline, whole die |
| --- | --- | --- | --- |
| M4.S.3 | 43 | 11 | 46 |
| M4.S.4 | 20 | 7 | 22 |
| M4.S.5 | 858 | 349 | 858 |
| M5.S.5 | 110 | 20 | 110 |
| V1.S.4 | 9,927 | 3,195 | 9,927 |
| V2.M3.AUX.2 | 7,792 | 2,235 | 9,379 |
| V4.M5.AUX.2 | 19,512 | 4,520 | 22,684 |
| V5.M6.AUX.2 | 14,796 | 3,554 | 9,337 |
| all | 53,058 | 13,891 | 52,363 |

No rule that signoff judges has a marker anywhere on the output's die from M2 up. The baseline's back part (the
second fix of the run record "Owner's baseline on the full router") took 59 minutes on 2 threads and found none
either. As a check of the tiled run
against signoff's, 13,875 of the 13,891 markers that signoff found in these rules in its windows
(build/signoff/full8_out_drc) lie in the whole-die run with the same box. The other 16 come out in two pieces each,
15 of them cut by a tile line (x 16.204 and 116.204 um, y 76.132 um), so a marker on a tile line counts twice here.

## Against the start

The start's back part (61 minutes on 2 threads) found 42,416 markers in the same 8 rules. `drc_compare.py` against
it exits 0 for both layouts, since no new marker lies in a judged rule. The lists of every new marker are
build/die_drc/output-vs-start.md and build/die_drc/baseline-vs-start.md.

| rule | start | baseline | new in baseline | output | new in output |
| --- | --- | --- | --- | --- | --- |
| M4.S.3 | 42 | 46 | 4 | 43 | 2 |
| M4.S.4 | 20 | 22 | 2 | 20 | 0 |
| M4.S.5 | 858 | 858 | 0 | 858 | 0 |
| M5.S.5 | 110 | 110 | 0 | 110 | 0 |
| V1.S.4 | 9,927 | 9,927 | 0 | 9,927 | 0 |
| V2.M3.AUX.2 | 7,792 | 9,379 | 1,587 | 7,792 | 0 |
| V4.M5.AUX.2 | 19,512 | 22,684 | 3,172 | 19,512 | 0 |
| V5.M6.AUX.2 | 4,155 | 9,337 | 5,182 | 14,796 | 10,641 |

The output's new markers are its V5 cuts (known issue 3 of the README) and one M4.S.3 tip-to-tip marker at
(33.866, 76.42) that the start has whole and the output in two pieces, which counts as two new and one gone. The
baseline's are the cuts of its stock-kind via arrays (V2, V4, V5), and four M4.S.3 and two M4.S.4 markers at
(47.46, 110.98), (47.47, 111.03), (79.73, 57.03) and (79.75, 56.98). M4.S.3 and M4.S.4 are in
signoff's list of rules that stock blocks break, so none of these is judged.

## The latest layouts

The layouts above are those of the tool at commit 47a44db and the baseline's second fix. The deck ran again on the
output of commit 9f802c0 (build/trials/att7; run record "Cells over the budget on the full router: three attempts"),
on the output of the release run (run record "Release 1.0 on the full router") and on the baseline script of
commit 9f802c0, rebuilt on the frozen start into build/baseline/release with its region from the judged start's
voltage files. That baseline has the sha256 of the release run's own baseline. `make die-drc` now lets those back
parts begin once the start's layout is drawn, beside the start's whole deck. Each took 46 to 48 minutes on 2 threads
of the shared machine. The start's back part ran once more on its own, in 48 minutes, so that the comparison did not
wait for the whole deck, and found the same 42,416 markers as before. The release output's steps ran through the
target, with its database and GDS named on the command line. The comparisons ran by hand against the start's back
part (build/die_drc/start_back), since the start's whole deck had not finished.

| rule | start | baseline | new in baseline | output of 9f802c0 | new in it | release output | new in it |
| --- | --- | --- | --- | --- | --- | --- | --- |
| M4.S.3 | 42 | 46 | 4 | 42 | 0 | 42 | 0 |
| M4.S.4 | 20 | 22 | 2 | 22 | 2 | 22 | 2 |
| M4.S.5 | 858 | 858 | 0 | 858 | 0 | 858 | 0 |
| M5.S.5 | 110 | 110 | 0 | 110 | 0 | 110 | 0 |
| V1.S.4 | 9,927 | 9,927 | 0 | 9,927 | 0 | 9,927 | 0 |
| V2.M3.AUX.2 | 7,792 | 9,379 | 1,587 | 7,792 | 0 | 7,792 | 0 |
| V4.M5.AUX.2 | 19,512 | 22,684 | 3,172 | 19,512 | 0 | 19,512 | 0 |
| V5.M6.AUX.2 | 4,155 | 9,337 | 5,182 | 18,333 | 14,178 | 17,946 | 13,791 |

`drc_compare.py` exits 0 for all three: no new marker lies in a rule that signoff judges, from M2 up, anywhere on
the die. The baseline's markers are those of its second fix, place for place. The outputs' new markers are their V5
cuts (known issue 3 of the README) and, in both, two M4.S.4 markers at (28.570, 11.616) and (28.609, 11.664) in the
bottom-left corner, at the ends of two signal wires on M4 that an added M4 strap (y 11.520 to 11.544 um, from x
28.255 to 39.197 um in the output of 9f802c0) now runs past on a nearby track. M4.S.4 is in signoff's list of rules
that stock blocks break. The lists of every new marker are build/die_drc/output-vs-start.md (release output),
build/die_drc/output_att7/output-vs-start.md and build/die_drc/baseline-vs-start.md.

## Not run or not finished

The whole deck on the start was stopped after 3 hours 20 minutes on 2 threads (5.1 CPU hours) without a result, to
free its cores. Run again through `make die-drc`'s target on 3 threads, it had not finished after 4 hours 56 minutes (14.7
CPU hours) when this record was written, so no whole-die count of the front-end rules exists for any layout. The start's back part
ran in its place. The steps of `make die-drc` ran by hand on 2 threads each, not through the target, since the
start's whole deck did not finish. The shapes at the baseline's M4 markers were not looked at beyond their places.
