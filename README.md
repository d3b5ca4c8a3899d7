# wildspitze-pdn

`pdnaugment` adds power-grid metal to a routed and extracted ASAP7 block. It fills free routing tracks of M3 to M7 with VDD and VSS straps and the vias that tie them to the existing grid, so that the worst static IR drop falls in every mode and memory-current case, while sign-off timing, placement and the netlist hold. It writes the augmented database, a replayable change list and a report that gives every remaining hot spot its reason.

The specification is in `doc/specification.rst`, the design review in `doc/design_review.rst`, the router test block in `doc/router.rst`, and the records of the runs that decided something in `runs/`.

## Use

    bin/pdnaugment run RUNFILE
    bin/pdnaugment analyse RUNFILE
    bin/pdnaugment replay RUNFILE --changes changes.jsonl --out DIR

The run file is described in the specification.

## Tests

    make test        # unit tests
    make ci          # what CI runs (.ci/run installs the packages first)

## Status

Work in progress: see the known issues below.

## Known issues
