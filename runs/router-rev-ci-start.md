# Revised router start, reduced configuration

The reduced revision (`router_tile_ci` from designs/router_rev_ci.json, `RESPONSE_WEIGHT` 2) was taken through the
stock flow by `make router-rev-ci-start ROUTER_CI_CORES=4`, on 4 cores of the shared machine, to try the targets
that keep the first version's floorplan. The kept database was the first reduced router's own final database,
rebuilt for this in the same checkout by `make router-ci-start`.

## First try: pins moved

The first run finished, and `kept.py compare` then failed on every one of the 264 signal pins, while die, core, rows,
macros, obstructions, blockages and the supply grid were identical. The pins had been placed in the floorplan step
with the status PLACED and `FOOTPRINT_TCL` set, which the flow's pin placer step checks in order to skip itself. The
place stage clears the variables of other stages before it runs, so the check never saw it and `place_pins` moved
every pin:

    All pins are placed. Skipping global placement without IOs
    place_pins -hor_layers M4 -ver_layers M5

The fix places the pins FIRM. A trial on the run's own database showed that `place_pins` leaves FIRM pins alone and
then places none (`Number of I/O 0`), and keeps the pin where it was.

## Second run

The run redid the flow from the floorplan step, with synthesis kept, in 13.5 minutes. The pin placer placed no pin,
and the databases that the supply grid, the placement without pins and the pin placer wrote have the same hash. `kept.py compare` passed:

    kept.py: same floorplan, 2 blockage, 1 core, 1 die, 6300 grid, 2 macro, 20 obstruction, 274 pin, 192 row

| figure | first version | revision |
| --- | --- | --- |
| cells after synthesis | 6,609 | 6,574 |
| design area after routing | 1,737 um2, 64% | 1,739 um2, 65% |
| slow corner setup, hold (ps) | +22.9, +39.7 | +14.4, +40.0 |
| fast corner setup, hold (ps) | +343.5, +11.2 | +329.2, +12.2 |
| detailed routing violations | 0 | 0 |

The full configuration was not run. Its target reads build/router/results/asap7/router/base/6_final.odb, which did not
exist yet. The revision's start was not judged by `signoff`, and its mode workloads (`make router-rev-ci-vcd`) were not
made.
