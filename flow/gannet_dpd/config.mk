export PLATFORM        = asap7
export DESIGN_NAME     = gannet_dpd
export DESIGN_NICKNAME = gannet_dpd

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_FLOW_DIR := $(abspath $(TOP_FLOW_DIR)/../common)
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
# Two rows of two 152.01 x 116.91 tiles with an 11.664 um channel in each row,
# 5.184 um to the west and east edges, a 70.2 um spine between the rows, and
# about 2.7 um to the south and north edges. Each row of tiles is placed where
# an M6 track of the top crosses the middle of its pins (floorplan.tcl), which
# puts the south row up to one M6 pitch (0.064 um) above TOP_TILE_MARGIN_Y and
# the north row up to one pitch above the spine. Width: 2 x 152.01 + 11.664 +
# 2 x 5.184 = 326.052 um; height: 2.7 + 2 x 116.91 + 70.2 + 2 x 0.064 + 2.7 =
# 309.548 um, rounded up to 309.69 so that the core holds whole rows. Standard
# cell rows are kept in the spine only. A spine of 45.36 um overflowed global
# routing in its horizontal layers (run r2t1: up to 356%, 8.8% of the die over
# capacity), since the eight lane buses, the record broadcast and the drain
# all run along it; 70.2 um gives it 55% more horizontal tracks.
export DIE_AREA  = 0 0 326.052 309.69
export CORE_AREA = 1.08 1.08 324.972 308.61
export TOP_TILE_MARGIN_X = 5.184
export TOP_TILE_MARGIN_Y = 2.7
export TOP_TILE_CHANNEL  = 11.664
export TOP_SPINE_HEIGHT  = 70.2
export TOP_BANK_CHANNEL  = 16.2
export TOP_BANK_GAP      = 10.8
export TOP_CENTRE_GAP    = 21.6
export TOP_FREE_STRIP    = 2.7

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# Rows keep 2.16 um from the sides of the banks, whose 212 pins stand in a
# 0.1 um strip on one side: at 1.08 um the first bank's pin column was left
# with 500 of the top's 691 routing violations, on M4 beside its supply pins.
export MACRO_ROWS_HALO_X   = 2.16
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
# Repair at placement keeps 20% of each slew limit in hand: weak drivers on
# 100 to 240 um of spine wire came out up to 404 ps at the sign-off against
# 320 (t17).
export SLEW_MARGIN                   = 20
export TNS_END_PERCENT               = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL               = $(COMMON_FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_FLOW_DIR)/check_place.tcl

# SPARE CELLS
# Islands stand on a grid of about 40 um over the spine, 323.9 x 70.2 um: 8 by
# 2 points, 40.5 by 35.1 um apart. Points on a bank or its keep-out move above
# or below the banks, since a point keeps 6 um from every keep-out, which also
# keeps islands out of the channels between banks, and 10 um from the west and
# east edges, where the ports are. Their flops are on clk. One group stands
# beside each bank arbiter (instances u_arb_0 to u_arb_7), one beside the APB
# registers and one beside the crossing's core side and the pass control.
export SPARE_TCL        = $(COMMON_FLOW_DIR)/spares.tcl $(TOP_FLOW_DIR)/spares.tcl
export SPARE_PITCH      = 40
export SPARE_CLEARANCE  = 6
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
# A TIELO ties at most 40 pins. Over the placement repair's fanout bound of
# 48, the repair put the flops' D pins, the only loads free to move, behind a
# buffer (the arbiter groups of 95 pins and the register island of 145).
export SPARE_TIE_LOADS  = 40
export SPARE_ROOM       = 0.5
export SPARE_PORT_BAND  = 10
export SPARE_PORT_EDGES = left right
export SPARE_CLOCK      = clk
export SPARE_ANCHOR     = u_arb_
export SPARE_GROUPS     = 8

# CLOCK TREE
# Times in ps. The bank register files' clock pins go onto the register tree
# (cts_memories.tcl, cts_post.tcl). The tiles stay sinks of the tree, which
# balances their clock pins by the insertion delay of the tile's views, so that
# the four tile branches match. Timing is repaired in the hook on the built tree.
# Leaves take 30 registers at most and aim at 40 ps on the tree builder's
# estimate. The APB leaves came out at up to 90 ps of slew at TT against 60
# (t17), and at 67.8 ps with these settings (t20), because their buffers were
# legalized out of the spine's regions, 40 to 50 um from their registers. With
# the regions released after global placement (global_place_post.tcl) the
# worst clock pin is at 27.6 ps (t22).
export CTS_MEMORY_MASTERS     = fakeregfile_*
export PRE_CTS_TCL            = $(COMMON_FLOW_DIR)/cts_memories.tcl
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_L -max_skew 30 -max_slew 40 \
                                -sink_clustering_size 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl

# Hold is repaired at both corners against the flow's 16 ps of hold
# uncertainty, 8 ps over the sign-off's for the difference between estimated
# and extracted wires (see the constraints). A margin just under zero turns
# off the repair's own padding of narrowly met endpoints.
export HOLD_SLACK_MARGIN = -0.1

# GLOBAL ROUTE
# The repair that follows global routing buffered 31,751 nets with 40,410
# buffers, most of them long nets into and over the tiles whose edges it
# sharpened against coupling, and global routing then overflowed across 30%
# of the die. The repairs at placement and on the built tree stand.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
# Nets named in the router's violations are routed again in rounds while
# their count falls. Timing is then repaired on extracted wires (the routed
# top missed setup by 98 ps and hold by 75 ps with no repair after global
# routing), with margins for the difference to the sign-off's extraction.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/route_close.tcl
export ROUTE_REPAIR_ROUNDS   = 6
export ROUTE_TIMING_ROUNDS   = 3
# The sign-off's extraction found one path 7.5 ps short where the flow's own
# left +10.2 ps (out_ready to u_drain.pending, t17): setup is repaired to 15 ps.
export ROUTE_SETUP_MARGIN    = 15
export ROUTE_HOLD_MARGIN     = -0.1

# ROUTED ECO
# Nets still over the slew limit on extracted wires get repeaters
# (eco_slew.tcl). The target keeps 30 ps in hand: the flow's extraction read
# the worst of them 8% above the sign-off's (t18).
export ECO_SLEW_TARGET = 290
# A new or resized cell that legalization moves further than 10 um stops the
# stage before it routes, and a round that leaves a negative worst slack more
# than 1 ps below its start fails it.
export ECO_REPEATER_CELL    = BUFx4_ASAP7_75t_R
export ECO_MAX_DISPLACEMENT = 10
export ECO_SLACK_TOLERANCE  = 1
# The arbitration ECO repairs its grant paths to 10 ps over the constraint:
# repaired to zero on the release 1.1 base (t25), it left 0.0 ps, and the
# routed slew stage's repeaters then took 2.2 ps and its guard stopped it.
export ECO_SETUP_MARGIN     = 10
# Flat timing of t47 (own check, both levels with the tiles' extracted wires) missed where the tiles'
# registers move the mean clock arrival of the port budgets: out_valid's setup at SS by 1.7 ps, on the
# core reset's closing of the port through two RVT buffers, and the capture mode's hold at FF by 0.03
# ps, on scan_en through an SLVT buffer into 17 SE pins of the distributor. The two buffers go to SLVT
# and the one to RVT, and the scan_en port buffer to RVT, which adds hold on every scan_en path; the
# capture mode's setup on them is over 800 ps.
export ECO_FLAT_SWAPS = rebuffer2496:BUFx2_ASAP7_75t_R:BUFx2_ASAP7_75t_SL \
                        load_slew14718:BUFx3_ASAP7_75t_R:BUFx3_ASAP7_75t_SL \
                        rebuffer5523:BUFx4_ASAP7_75t_SL:BUFx4_ASAP7_75t_R \
                        input716:BUFx12f_ASAP7_75t_SL:BUFx12f_ASAP7_75t_R

# FINAL REPORT AND GDS
# The tile's GDS is merged in; the register files have no layout of their own.
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_report.tcl
export ADDITIONAL_GDS        = $(TILE_VIEWS)/dpd_tile.gds
export GDS_ALLOW_EMPTY       = fake.*
