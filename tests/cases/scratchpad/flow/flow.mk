# scratchpad through the stock flow, from the project's root, with the router's hooks, its own bank floorplan and
# the divider's place on the clock tree
SCRATCHPAD_FLOW_DIR := tests/cases/scratchpad/flow
SCRATCHPAD_CORES ?= 5
SCRATCHPAD_HOOKS = floorplan=$(SCRATCHPAD_FLOW_DIR)/macros.tcl floorplan=$(ROUTER_FLOW_DIR)/feed.tcl \
	floorplan=$(ROUTER_FLOW_DIR)/parasitics.tcl cts=$(ROUTER_FLOW_DIR)/cts_pre.tcl \
	cts=$(ROUTER_FLOW_DIR)/cts_post.tcl cts=$(SCRATCHPAD_FLOW_DIR)/cts_pre.tcl cts=$(SCRATCHPAD_FLOW_DIR)/cts_post.tcl \
	route=$(SCRATCHPAD_FLOW_DIR)/grt_pre.tcl \
	final=$(ROUTER_FLOW_DIR)/final.tcl
SCRATCHPAD_SDC = $(SCRATCHPAD_FLOW_DIR)/func.sdc $(SCRATCHPAD_FLOW_DIR)/aux.sdc
SCRATCHPAD_RESULTS := build/scratchpad/results/asap7/scratchpad/base

.PHONY: scratchpad-start scratchpad-vcd
scratchpad-start:
	$(call stock_start,build/scratchpad,designs/scratchpad.json,$(SCRATCHPAD_FLOW_DIR)/config.mk,$(SCRATCHPAD_CORES),$(SCRATCHPAD_HOOKS),$(SCRATCHPAD_SDC),scratchpad,SCRATCHPAD_MACROS)

scratchpad-vcd:
	python3 $(ROUTER_FLOW_DIR)/vcd.py --design designs/scratchpad.json --work build/scratchpad \
		--netlist $(SCRATCHPAD_RESULTS)/6_final.v $(foreach model,$(wildcard tests/cases/scratchpad/tb/fakeram7_*.sv),--model $(model))
