# scratchpad through the stock flow, from the project's root, with the router's hooks, its own bank floorplan and
# the divider's place on the clock tree
SCRATCHPAD_FLOW_DIR := tests/cases/scratchpad/flow
# Synthesis, placement and the tree ran on 8 threads in the frozen start and routing on 12; detailed routing gave the
# same markers on 7 and 12 threads (scratchpad start runs 18 and 19), so only routing takes the thread count from the
# command line.
SCRATCHPAD_PLACE_CORES := 8
SCRATCHPAD_CORES ?= 12
SCRATCHPAD_HOOKS = floorplan=$(SCRATCHPAD_FLOW_DIR)/macros.tcl floorplan=$(ROUTER_FLOW_DIR)/feed.tcl \
	floorplan=$(SCRATCHPAD_FLOW_DIR)/parasitics.tcl cts=$(ROUTER_FLOW_DIR)/cts_pre.tcl \
	cts=$(ROUTER_FLOW_DIR)/cts_post.tcl cts=$(SCRATCHPAD_FLOW_DIR)/cts_pre.tcl cts=$(SCRATCHPAD_FLOW_DIR)/cts_post.tcl \
	route=$(SCRATCHPAD_FLOW_DIR)/grt_pre.tcl \
	final=$(ROUTER_FLOW_DIR)/final.tcl
SCRATCHPAD_SDC = $(SCRATCHPAD_FLOW_DIR)/func.sdc $(SCRATCHPAD_FLOW_DIR)/aux.sdc
SCRATCHPAD_RESULTS := build/scratchpad/results/asap7/scratchpad/base

.PHONY: scratchpad-start scratchpad-vcd
scratchpad_start = $(call stock_start,build/scratchpad,designs/scratchpad.json,$(SCRATCHPAD_FLOW_DIR)/config.mk,$(1),$(SCRATCHPAD_HOOKS),$(SCRATCHPAD_SDC),scratchpad,SCRATCHPAD_MACROS,$(2))
scratchpad-start:
	$(call scratchpad_start,$(SCRATCHPAD_PLACE_CORES),cts)
	$(call scratchpad_start,$(SCRATCHPAD_CORES))

scratchpad-vcd:
	python3 $(ROUTER_FLOW_DIR)/vcd.py --design designs/scratchpad.json --work build/scratchpad \
		--netlist $(SCRATCHPAD_RESULTS)/6_final.v $(foreach model,$(wildcard tests/cases/scratchpad/tb/fakeram7_*.sv),--model $(model))

# Layer capacitance fitted to the start's own extraction, printed for parasitics.tcl
.PHONY: scratchpad-layer-rc
scratchpad-layer-rc:
	LAYER_RC_LIBS="$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*SS*) $(wildcard build/scratchpad/memory/*.lib)" \
	LAYER_RC_ODB=$(SCRATCHPAD_RESULTS)/6_final.odb LAYER_RC_SPEF=$(SCRATCHPAD_RESULTS)/6_final.spef \
	LAYER_RC_OUT=build/scratchpad/layer_rc.csv openroad -no_splash -exit $(SCRATCHPAD_FLOW_DIR)/layer_rc.tcl \
		> build/scratchpad/layer_rc.log 2>&1 || (tail -5 build/scratchpad/layer_rc.log; false)
	python3 $(SCRATCHPAD_FLOW_DIR)/layer_rc.py build/scratchpad/layer_rc.csv

