# router on asap7, reduced configuration
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
export ROUTER_BUMP_PITCH = 20
export ROUTER_BUMP_PAD = 6
