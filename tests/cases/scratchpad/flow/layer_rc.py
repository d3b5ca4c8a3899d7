"""Layer capacitance per micron fitted to a routed start's extraction, as set_layer_rc lines for parasitics.tcl."""
import argparse
import csv

import numpy

# the platform's resistance per micron (setRC.tcl), which the fit keeps
PLATFORM_RESISTANCE = {"M2": 4.62311e-02, "M3": 3.63251e-02, "M4": 2.03083e-02,
                       "M5": 1.93005e-02, "M6": 1.18619e-02, "M7": 1.25311e-02}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="net table written by layer_rc.tcl")
    parser.add_argument("--shortest", type=float, default=0.5, help="nets with less routed length (um) are left out")
    arguments = parser.parse_args()

    with open(arguments.table) as stream:
        rows = list(csv.reader(stream))
    layers = rows[0][2:]
    capacitance = numpy.array([float(row[1]) for row in rows[1:]])
    lengths = numpy.array([[float(value) for value in row[2:]] for row in rows[1:]])
    kept = lengths.sum(axis=1) >= arguments.shortest
    if kept.sum() < 10 * len(layers):
        raise SystemExit(f"layer_rc: {kept.sum()} routed nets are too few to fit {len(layers)} layers")

    fit, *_ = numpy.linalg.lstsq(lengths[kept], capacitance[kept], rcond=None)
    print(f"# {kept.sum()} nets, {lengths[kept].sum():.0f} um")
    for layer, value in zip(layers, fit):
        print(f"set_layer_rc -layer {layer} -resistance {PLATFORM_RESISTANCE[layer]:.5E} -capacitance {value:.4f}")


if __name__ == "__main__":
    main()
