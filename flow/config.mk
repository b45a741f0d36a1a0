FLOW_DIR := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))

# DESIGN
export DESIGN_NAME     = scb_slice
export DESIGN_NICKNAME = scb_slice
export PLATFORM        = asap7
export SDC_FILE        = $(LAYOUT_SDC)
export ASAP7_USE_VT   ?= LVT SLVT RVT
export CORNER          = WC

MACRO_NAMES = fakeram7_256x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# The macros have a single typical view, so both corners read the same one.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The core was fixed at RTL freeze for 53% utilization of that netlist, counting cells
# with flops at their scan twin's area and macros over the core (doc/plan.rst).
export SCB_UTILIZATION   = 53
export SCB_CORE_WIDTH    = 599.400
export SCB_CORE_HEIGHT   = 137.970
export SCB_CORE_MARGIN   = 2.16
export SCB_CHANNEL_WIDTH = 24
export SCB_STRIP_WIDTH   = 20
export SCB_AXI_PIN_PITCH = 0.192
export SCB_MACRO_HALO    = 2

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = $(SCB_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(SCB_MACRO_HALO)
export SCB_MOUTH_DEPTH     = 5
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# POWER GRID
# Bumps of one rail stand SCB_BUMP_PITCH apart, and each pad covers SCB_BUMP_PAD of its M9 strap.
export SCB_BUMP_PITCH = 50
export SCB_BUMP_PAD   = 16

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export SCB_CORE_CHAINS   = 32
export SCB_FABRIC_CHAINS = 4
export SCB_CHAIN_MAX     = 1000

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Each port's input registers stand in the top SCB_PORT_REGISTER_DEPTH um under its pins
# during global placement (port_registers.tcl)
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/port_registers_release.tcl
export SCB_PORT_REGISTER_DEPTH = 5.4
export SCB_PORT_REGISTER_MARGIN = 2
# Each register is followed by this share of its width left free for the logic around it
export SCB_PORT_REGISTER_SPREAD = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The crossbar's logic fills its clusters to the target density, and at 0.60 their pins
# needed more than the tracks of 3.4 to 3.9% of the die, leaving 2 or 3 tracks of global
# route overflow. At 0.50 the clusters spread and the overflow is gone (runs/route-8.rst).
export PLACE_DENSITY          = 0.50

# CLOCK TREE
# Trunk buffers stand at most SCB_TRUNK_STEP um apart. SDC_FILE is unset by the time
# of the tree, so the constraints are passed again under a name of our own.
export SCB_TRUNK_STEP         = 80
export SCB_TRUNK_CELL         = BUFx16f_ASAP7_75t_L
export SCB_CTS_MAX_SKEW       = 30
export SCB_BALANCE_TOLERANCE  = 4
export SCB_BALANCE_ROUNDS     = 12
export SCB_BALANCE_STEP       = 20
export SCB_GATE_COPY_MIN      = 32
export SCB_GATE_DELAY_CELL    = BUFx4f_ASAP7_75t_L
export SCB_MACRO_CLOCK_CELL   = BUFx4f_ASAP7_75t_L
export SCB_EARLY_CLOCK_MACROS = fakeram7_256x256
# A gate that drives a macro clock pin alone, where SCB_MACRO_GATES is set. ICGx1 takes
# 180 ps at SS into the 25 fF pin, this one 53 ps.
export SCB_MACRO_GATE_CELL    = ICGx5_ASAP7_75t_L
export SCB_CONSTRAINTS        = $(LAYOUT_SDC)
# The core reset spine's inverters stand at most SCB_RESET_STEP um apart, and each
# drives the taps near it (reset_spine.tcl)
export SCB_RESET_STEP         = 100
export SCB_RESET_FIRST_CELL   = INVx6_ASAP7_75t_SL
export SCB_RESET_CELL         = INVx13_ASAP7_75t_SL
export SCB_RESET_TAP          = BUFx6f_ASAP7_75t_L
export SCB_RESET_PORT_INVERTER = INVx4_ASAP7_75t_SL
export SCB_RESET_PORT_BUFFER  = BUFx4f_ASAP7_75t_SL
export SCB_RESET_PORT_SPAN    = 37.5
export SCB_RESET_INVERTER     = INVx4_ASAP7_75t_SL
export SCB_TOOL_HOOKS         = $(abspath $(FLOW_DIR)/../tools/hooks)
# With SCB_SCAN_REORDER, which only B0's layout settings set, each chain is stitched again
# after the tree so that the flops of one clock leaf follow each other (scan_reorder.tcl)
export SCB_SCAN_REORDER      ?= 0

export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/wire_rc.tcl
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to 15 ps over the limit, because the session with both corners read
# an input port path 10 ps better than sign-off does with the fast corner alone.
export HOLD_SLACK_MARGIN      = 15

# GLOBAL ROUTE
# More rounds than the stock 30 for the last few overflowing edges after each repair
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/eco.tcl
export SCB_ECO_HOLD_MARGIN          = $(HOLD_SLACK_MARGIN)
# The routed repair aims 5 ps above the setup limit and takes any gain, because the flow's
# timer and sign-off's read the input paths a few ps apart, either way (runs/grid-1.rst)
export SCB_ECO_SETUP_MARGIN         = 5
export SCB_ECO_ALL_GAINS            = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
