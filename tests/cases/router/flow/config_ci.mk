# router on asap7, reduced configuration
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# synthesis
# One threshold flavour: each stage then reads a third of the Liberty, and the reduced block has slack to spare.
export ASAP7_USE_VT = LVT

# floorplan
export ROUTER_BUMP_PITCH = 20
export ROUTER_BUMP_PAD = 6
