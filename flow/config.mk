FLOW_DIR := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))

# DESIGN
export DESIGN_NAME     = scb_slice
export DESIGN_NICKNAME = scb_slice
export PLATFORM        = asap7
export SDC_FILE        = $(LAYOUT_SDC)
export ASAP7_USE_VT   ?= RVT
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
# cells (flops at their scan twin's area) and macros over the core
export SCB_UTILIZATION    = 53
# um of rows above the macro row
export SCB_BAND_HEIGHT    = 40
# um from die to core, a multiple of the row height and of the M4 pitch
export SCB_CORE_MARGIN    = 2.16
# um between the two data SRAMs of a bank
export SCB_CHANNEL_WIDTH  = 24
# um between the small-macro columns of a pair
export SCB_STRIP_WIDTH    = 20
# um between the two pairs
export SCB_AXI_GAP_MIN    = 30
# um, four M5 tracks
export SCB_AXI_PIN_PITCH  = 0.192
# um of cut rows around every macro
export SCB_MACRO_HALO     = 2

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = $(SCB_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(SCB_MACRO_HALO)
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# POWER GRID
# um between bumps of one rail
export SCB_BUMP_PITCH     = 50
# um, pad size along the M9 strap
export SCB_BUMP_PAD       = 16

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
