# revised router on asap7, full configuration, on the first router's floorplan
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# Die, core and signal pins are those of the first router's build (kept.py), so the utilisation target is off.
# pins.tcl places the pins firm, and the pin placer of the place stage then finds none left to place.
include $(WORK_HOME)/inputs/kept_floorplan.mk
export CORE_UTILIZATION =
export FOOTPRINT_TCL = $(ROUTER_FLOW)/pins.tcl
