# router on asap7, full configuration
ROUTER_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export ROUTER_FLOW

export PLATFORM = asap7
export DESIGN_NICKNAME ?= router
include $(WORK_HOME)/inputs/design.mk

export SDC_FILE = $(WORK_HOME)/inputs/sdc/func.sdc
export ROUTER_SDC = $(SDC_FILE)

ROUTER_MACRO_LIBS = $(foreach macro,$(ROUTER_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(ROUTER_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(ROUTER_MACRO_LIBS)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ROUTER_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ROUTER_MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(ROUTER_FLOW)/parasitics.tcl
export SKIP_REPORT_METRICS = 1

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n "s/^set noc_period //p" $(ROUTER_FLOW)/func.sdc)

# floorplan
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1
export MACRO_PLACE_HALO = 2 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(ROUTER_FLOW)/macros.tcl
export ROUTER_MACRO_GAP = 1
export ROUTER_HOLD_ROOM = 2
export POST_PDN_TCL = $(ROUTER_FLOW)/feed.tcl
export ROUTER_BUMP_PITCH = 50
export ROUTER_BUMP_PAD = 16

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export HOLD_SLACK_MARGIN = 15
# Setup is repaired to 20 ps over the global-route estimate. The start laid out after the reset mends met setup
# there and missed it by 21.7 ps at the host_rsp_data ports once extracted, where one long high-fanout net of the
# response FIFO's read pointer is slower than its estimate.
export SETUP_SLACK_MARGIN = 20

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL = $(ROUTER_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ROUTER_FLOW)/cts_post.tcl

# routing
export MAX_ROUTING_LAYER = M7

# finishing
export POST_FINAL_REPORT_TCL = $(ROUTER_FLOW)/final.tcl
