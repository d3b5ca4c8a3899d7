# router on asap7, reduced configuration
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# synthesis
# Two threshold flavours: each stage then reads two thirds of the Liberty, and the reduced block has slack to spare.
# RVT stays for the ports' driving cell.
export ASAP7_USE_VT = LVT RVT

# floorplan
export ROUTER_BUMP_PITCH = 20
export ROUTER_BUMP_PAD = 6
