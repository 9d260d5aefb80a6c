export PLATFORM        = asap7
export DESIGN_NAME     = gannet_dpd
export DESIGN_NICKNAME = gannet_dpd

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(TOP_FLOW_DIR)/../common)
PROJECT_DIR ?= $(abspath $(TOP_FLOW_DIR)/../..)
TILE_VIEWS ?= $(PROJECT_DIR)/build/pnr/dpd_tile_views

# INPUTS
# The tile comes as its abstract: a LEF and a Liberty view for each corner.
export SDC_FILE ?= $(PROJECT_DIR)/constraints/gannet_dpd.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(TILE_VIEWS)/dpd_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(TILE_VIEWS)/dpd_tile_slow.lib

# LIBRARIES AND CORNERS
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(TILE_VIEWS)/dpd_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(TILE_VIEWS)/dpd_tile_fast.lib

# FLOORPLAN
# Two rows of two 174.258 x 134.46 tiles with an 11.664 um channel in each row,
# 5.184 um to the west and east edges, a 45.36 um spine between the rows and
# 2.7 um to the south and north edges: 370.548 x 319.68 um. Standard cell rows
# are kept in the spine only.
export DIE_AREA  = 0 0 370.548 319.68
export CORE_AREA = 1.08 1.08 369.468 318.6
export TOP_TILE_MARGIN_X = 5.184
export TOP_TILE_MARGIN_Y = 2.7
export TOP_TILE_CHANNEL  = 11.664
export TOP_SPINE_HEIGHT  = 45.36
export TOP_BANK_CHANNEL  = 16.2
export TOP_BANK_GAP      = 10.8
export TOP_CENTRE_GAP    = 21.6
export TOP_FREE_STRIP    = 2.7
export TILE_M6_BAND      = 89.14

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(COMMON_FLOW_DIR)/check_supply.tcl

# SCAN
# Flops inside the two dpd_reset_sync and the dpd_sync instances keep their
# plain masters. Scan ports 0 to 31 belong to the tiles' own chains.
export SCAN_EXCLUDE = *u_core_reset.* *u_apb_reset.* *_sync.*
export SCAN_CHAINS  = clk:32-38 apb_pclk:39

# PINS AND ROUTING
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M5
export PLACE_PINS_ARGS   = -min_distance 4 -min_distance_in_tracks
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY                 = 0.60
export TNS_END_PERCENT               = 100
export HOLD_SLACK_MARGIN             = 0.010
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW_DIR)/spares.tcl
export POST_RESIZE_TCL               = $(COMMON_FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_FLOW_DIR)/check_place.tcl

# SPARE CELLS
# One group beside each bank arbiter (instances u_arb_0 to u_arb_7).
export SPARE_ANCHOR = u_arb_
export SPARE_GROUPS = 8

# GDS
export GDS_ALLOW_EMPTY = fake.*
