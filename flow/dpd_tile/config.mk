export PLATFORM        = asap7
export DESIGN_NAME     = dpd_tile
export DESIGN_NICKNAME = dpd_tile

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(TILE_FLOW_DIR)/../common)
PROJECT_DIR ?= $(abspath $(TILE_FLOW_DIR)/../..)

# INPUTS
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dpd_tile.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES AND CORNERS
# LVT first, so that flops, clock buffers, taps and fill come from it.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The first synthesis gives 7,885 um2 of cells (LEF area, 53,720 cells) and the
# macros 3,511 um2 (two 16.72 x 84.0, one 16.72 x 42.0). Release 1.0 laid the
# tile out at 50% (die 174.258 x 134.46); routed, it held about 7,150 um2 of
# cells, 47% of its 22,769 um2 core. This outline takes the same cells and
# macros at about 62% (the specification's Floorplan section): a core of
# 2,775 sites by 425 rows, 149.85 x 114.75 um = 17,195 um2, and with the
# 1.08 um margin a die of 152.01 x 116.91 um (1.30:1, 17,772 um2). Its width
# is set by the port edge: 309 pins ten M5 tracks (0.48 um) apart span
# 147.84 um of the 152.01.
export DIE_AREA  = 0 0 152.01 116.91
export CORE_AREA = 1.08 1.08 150.93 115.83

# The third of the die along the port edge carries no M6 of the tile. It
# starts 0.5 um below two thirds of the height (77.94 um), so that the top
# keeps a third of the M6 tracks after spacing to the tile's last wire.
export TILE_M6_BAND = 77.44

export MACRO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(TILE_FLOW_DIR)/pins.tcl
export PDN_TCL             = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TILE_FLOW_DIR)/pdn_post.tcl

# SCAN
# Flops inside dpd_sync instances keep their plain masters. Chains are given
# as clock root and scan port numbers.
export SCAN_EXCLUDE = *_sync.*
export SCAN_CHAINS  = clk:0-7

# PINS AND ROUTING
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
# Pins stand ten M5 tracks apart. At four, the top reached every pin from one
# M6 track across the pin row, and the landings of neighbouring pins broke the
# M6 end-of-line rules (535 of the top's 1,160 violations); at eight, 159 such
# violations were left.
# The clock pin is placed first, at the middle (75.996 um on the M5 tracks), and
# the placer does not space the others from it: its slots within ten tracks
# either side are excluded.
export PLACE_PINS_ARGS   = -min_distance 10 -min_distance_in_tracks -exclude top:75.517-76.475
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY                 = 0.60
export TNS_END_PERCENT               = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(COMMON_FLOW_DIR)/spares_release.tcl
export POST_RESIZE_TCL               = $(COMMON_FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_FLOW_DIR)/check_place.tcl

# SPARE CELLS
# Islands stand on a grid of about 40 um over the rows, 149.85 x 114.75 um:
# 4 by 3 points, 37.46 by 38.25 um apart, so that no cell is more than half a
# diagonal (26.9 um) from its point. A point keeps 6 um from the macros'
# keep-outs and 10 um from the port edge, where the port buffers gather. Each
# island's flops take the clock leaf of its nearest register, gated or not.
export SPARE_TCL        = $(COMMON_FLOW_DIR)/spares.tcl
export SPARE_PITCH      = 40
export SPARE_CLEARANCE  = 6
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
# A TIELO ties at most 40 pins, under the placement repair's fanout bound.
export SPARE_TIE_LOADS  = 40
export SPARE_PORT_BAND  = 10
export SPARE_PORT_EDGES = top
export SPARE_CLOCK      = nearest

# CLOCK TREE
# Times here are in ps, as in the platform's libraries. The tree is built of
# BUFx12 alone, with skew bounded, since the builder otherwise spends skew on
# timing. Timing is repaired in the hook, once the constraints have been read
# again against the built tree.
export CTS_MEMORY_MASTERS     = fakeram_*
export PRE_CTS_TCL            = $(COMMON_FLOW_DIR)/cts_memories.tcl
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_L -max_skew 30 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/cts_post.tcl

# Hold is repaired at both corners to 10 ps over the constraint, for the
# difference between estimated and extracted wires.
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 15 ps over the constraint. With none, r10 ended its
# flow at -2.9 ps (sign-off read +5.3), and its timing view, written from the
# flow's extraction, gave the clock pin a minimum period 2.9 ps over the
# 937.5 ps period, which the top's sign-off failed at SS (t27).
export SETUP_SLACK_MARGIN = 15

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_report.tcl
