# revised router on asap7, reduced configuration, on the first reduced router's floorplan
include $(dir $(lastword $(MAKEFILE_LIST)))config_ci.mk

# floorplan
include $(WORK_HOME)/inputs/kept_floorplan.mk
export CORE_UTILIZATION =
export FOOTPRINT_TCL = $(ROUTER_FLOW)/pins.tcl
