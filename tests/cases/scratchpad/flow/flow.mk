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
	route=$(SCRATCHPAD_FLOW_DIR)/grt_pre.tcl route=$(SCRATCHPAD_FLOW_DIR)/grt_post.tcl \
	route=$(SCRATCHPAD_FLOW_DIR)/hold_crossings.tcl \
	final=$(ROUTER_FLOW_DIR)/final.tcl
SCRATCHPAD_SDC = $(SCRATCHPAD_FLOW_DIR)/func.sdc $(SCRATCHPAD_FLOW_DIR)/aux.sdc
SCRATCHPAD_RESULTS := build/scratchpad/results/asap7/scratchpad/base

.PHONY: scratchpad-start scratchpad-vcd
scratchpad_start = $(call stock_start,build/scratchpad,designs/scratchpad.json,$(SCRATCHPAD_FLOW_DIR)/config.mk,$(1),$(SCRATCHPAD_HOOKS),$(SCRATCHPAD_SDC),scratchpad,SCRATCHPAD_MACROS,$(2))
# Hold between clk_core and clk_dma is repaired on the tree stage's result with one corner loaded at a time
# (hold_crossings.tcl), fast and then slow, and the result stands in for 4_cts.odb. The stamp holds the script's hash.
SCRATCHPAD_HOLD_SCRIPT := $(SCRATCHPAD_FLOW_DIR)/hold_crossings.tcl
SCRATCHPAD_HOLD_STAMP := $(SCRATCHPAD_RESULTS)/4_hold.sha256
scratchpad_hold = rm -f $(SCRATCHPAD_RESULTS)/$(3); \
	$(STOCK_ORFS) DESIGN_CONFIG=$(abspath $(SCRATCHPAD_FLOW_DIR)/config.mk) WORK_HOME=$(abspath build/scratchpad) \
	NUM_CORES=$(SCRATCHPAD_PLACE_CORES) DONT_USE_CELLS='$(STOCK_DONT_USE)' run RUN_SCRIPT=$(abspath $(SCRATCHPAD_HOLD_SCRIPT)) \
	RUN_LOG_NAME_STEM=4_hold_$(1) SCRATCHPAD_HOLD_CORNER=$(1) SCRATCHPAD_HOLD_IN=$(abspath $(SCRATCHPAD_RESULTS)/$(2)) \
	SCRATCHPAD_HOLD_OUT=$(abspath $(SCRATCHPAD_RESULTS)/$(3)) > /dev/null; \
	test -s $(SCRATCHPAD_RESULTS)/$(3) || { echo "scratchpad: hold repair at the $(1) corner wrote no database"; exit 1; }

scratchpad-start:
	$(call scratchpad_start,$(SCRATCHPAD_PLACE_CORES),cts)
	hash=$$(sha256sum $(SCRATCHPAD_HOLD_SCRIPT) | cut -d' ' -f1); \
	if test "$$(cat $(SCRATCHPAD_HOLD_STAMP) 2>/dev/null)" != "$$hash" \
	    -o $(SCRATCHPAD_RESULTS)/4_1_cts.odb -nt $(SCRATCHPAD_HOLD_STAMP); then \
	  $(call scratchpad_hold,fast,4_1_cts.odb,4_2_hold_fast.odb); \
	  $(call scratchpad_hold,slow,4_2_hold_fast.odb,4_3_hold_slow.odb); \
	  cp $(SCRATCHPAD_RESULTS)/4_3_hold_slow.odb $(SCRATCHPAD_RESULTS)/4_cts.odb && echo $$hash > $(SCRATCHPAD_HOLD_STAMP); \
	fi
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

