# scratchpad on asap7, full configuration
SCRATCHPAD_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SCRATCHPAD_FLOW
# The router's hooks serve this block too, and read their settings under the router's names.
export SCRATCHPAD_SHARED := $(abspath $(SCRATCHPAD_FLOW)/../../router/flow)

export PLATFORM = asap7
export DESIGN_NICKNAME ?= scratchpad
include $(WORK_HOME)/inputs/design.mk

export SDC_FILE = $(WORK_HOME)/inputs/sdc/func.sdc
export ROUTER_SDC = $(SDC_FILE)

SCRATCHPAD_MACRO_LIBS = $(foreach macro,$(SCRATCHPAD_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SCRATCHPAD_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(SCRATCHPAD_MACRO_LIBS)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SCRATCHPAD_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SCRATCHPAD_MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(SCRATCHPAD_FLOW)/parasitics.tcl
export SKIP_REPORT_METRICS = 1

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n "s/^set main_period //p" $(SCRATCHPAD_FLOW)/func.sdc)

# floorplan
export DIE_AREA = 0 0 108.5 230.58
export CORE_AREA = 1 1.08 107.5 229.50
export MACRO_PLACE_HALO = 2 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(SCRATCHPAD_FLOW)/macros.tcl
export SCRATCHPAD_BANK_TIERS = 4
# Rows along the top and bottom edges hold the port buffers and their hold buffers, so the pins stay off the left
# and right edges, where the bank columns stand flush.
export SCRATCHPAD_BANK_MARGIN = 3.24
export PLACE_PINS_ARGS = -exclude left:* -exclude right:*
export SCRATCHPAD_HOLD_ROOM = 1
export POST_PDN_TCL = $(SCRATCHPAD_SHARED)/feed.tcl
export ROUTER_BUMP_PITCH = 50
export ROUTER_BUMP_PAD = 16

# placement
# Timing-driven global placement stops in the timer (an out-of-range index in its required times) once the divided
# clock is defined; it did so twice in the clock trial, and never without that clock.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.60
# From the default penalty, global placement diverged (GPL-0305) at densities of 0.614 and 0.70 on this core, at an
# overflow near 0.6, and at 0.70 with this start too; a hand run at 0.60 with it converged.
export GLOBAL_PLACEMENT_ARGS = -init_density_penalty 0.0001
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL = $(SCRATCHPAD_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(SCRATCHPAD_FLOW)/cts_post.tcl

# routing
export MAX_ROUTING_LAYER = M7
# Global routing ends with a few dozen overflowing gcells on M7 along the edges of feed footprints, which detailed
# routing can clear, so it may finish with congestion instead of failing the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion \
	-critical_nets_percentage 10
# Global routing weighs wire resistance for the tenth of nets with the least slack. Without it, the wires from the
# banks' read pins, which the macro drives with no resistance of its own, were routed around the crowded channels up
# to 3.3 times their span, mostly on M3 to M5, and the repair after global routing began at -500 ps of the estimate
# and stalled at -340 ps (run record "Scratchpad laid out with resistance-aware global routing").
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(SCRATCHPAD_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCRATCHPAD_FLOW)/grt_post.tcl
# No antenna repair after global routing: the platform has no diode cell, the step found no violation, and after an
# incremental pass that ends with congestion it leaves no global routes, so the estimate that follows it stopped the
# stage (EST-0005) after two hours. Detailed routing's antenna step is a separate setting and stays.
export SKIP_ANTENNA_REPAIR = 1
# The platform derates every routing layer by a quarter. With it, global routing spent 22 min on its extra iterations
# and kept 21 overflowing gcells (18 on M5 to M7, most under the feed's M7 bars), and ran them again in each incremental
# pass. A tenth on every layer cleared them in 2 min, but detailed routing then met its shorts and end-of-line
# markers on M2 to M4 in the tier gaps at the middle of the block; a quarter kept on those layers left 185 markers
# after 13 iterations against 3,626.
export SCRATCHPAD_GRT_ADJUSTMENT = M2-M4 0.25 M5-M7 0.10
# Detailed routing kept 5 markers on M2 from its 30th iteration to its 52nd, in a cluster of abutting AND3x1 cells
# in the top tier gap (x 69 to 74 um, y 174 to 176 um), and its 53rd, the first over stubborn tiles, ran 1 h 40 min
# without ending. It stops after its 30th, which leaves the same markers.
export DETAILED_ROUTE_END_ITERATION = 30

# finishing
export POST_FINAL_REPORT_TCL = $(SCRATCHPAD_SHARED)/final.tcl
