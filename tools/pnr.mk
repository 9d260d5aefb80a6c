# PLACE AND ROUTE SETTINGS
PNR_EXE      ?= $(shell command -v laypnr)
PNR_THREADS  ?= 8
PNR_FLOW     ?= $(or $(FLOW_HOME),/opt/orfs/flow)
PNR_BUILD    ?= $(CURDIR)/build/pnr

# DFFHQx4 has no scan twin. The SDFH drives stay free, so that repair can size
# the port registers, but the falling-edge SDFL never replaces them.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_ASAP7*

TILE_NETLIST ?= build/syn/dpd_tile/synth.v
TILE_SDC     ?= constraints/dpd_tile.sdc
TOP_NETLIST  ?= build/syn/gannet_dpd/synth.v
TOP_SDC      ?= constraints/gannet_dpd.sdc

TILE_WORK    := $(PNR_BUILD)/dpd_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/dpd_tile/base
TOP_WORK     := $(PNR_BUILD)/gannet_dpd
TOP_RESULTS  := $(TOP_WORK)/results/asap7/gannet_dpd/base
TILE_VIEWS   := $(PNR_BUILD)/dpd_tile_views
TILE_HANDOFF := $(PNR_BUILD)/dpd_tile_final
# The tile views that the top is built on: the routed tile's hand-off views by
# default; TOP_TILE_VIEWS=$(TILE_VIEWS) takes the placed tile's estimates.
TOP_TILE_VIEWS ?= $(TILE_HANDOFF)
TILE_M6_BAND := $(shell sed -n 's/^export TILE_M6_BAND *= *//p' flow/dpd_tile/config.mk)

# The flow names 2_1_floorplan.sdc as an input with no rule of its own: it comes out of
# the first floorplan step. Under a parallel make that input is looked for before the
# step has run, so every target that starts from synthesis makes that step first, alone.
# One call of the flow for a level: $(1) level, $(2) work folder, $(3) netlist, $(4) SDC.
# The netlist and SDC are copied in by these rules, and -o keeps the flow
# from running its own synthesis over them. Since -o also hides their dates
# from the flow, a new netlist or SDC clears every later stage.
pnr_flow = $(MAKE) --no-print-directory -f $(PNR_FLOW)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(PNR_FLOW) WORK_HOME=$(2) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SDC_FILE=$(abspath $(4)) SDC_ORIGINAL=$(abspath $(4)) DONT_USE_CELLS='$(PNR_DONT_USE)' \
  PROJECT_DIR=$(CURDIR) TILE_VIEWS=$(TOP_TILE_VIEWS) \
  -o $(2)/results/asap7/$(1)/base/1_2_yosys.v \
  -o $(2)/results/asap7/$(1)/base/1_2_yosys.sdc

# Stages rerun from the one whose scripts or settings changed.
# $(1) results folder, $(2) level.
define pnr_restarts
$(1)/.from_floorplan: flow/$(2)/config.mk $(wildcard flow/$(2)/floorplan.tcl flow/$(2)/pins.tcl flow/$(2)/tile_rows.tcl) flow/common/scan_swap.tcl
	mkdir -p $(1)
	rm -f $(1)/2_*.odb $(1)/2_*.sdc $(1)/3_*
	touch $$@
$(1)/.from_pdn: flow/$(2)/pdn.tcl flow/common/check_supply.tcl $(wildcard flow/$(2)/pdn_post.tcl)
	mkdir -p $(1)
	rm -f $(1)/2_4_*.odb $(1)/2_floorplan.* $(1)/3_*
	touch $$@
$(1)/.from_place: flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/spares_release.tcl \
  $(wildcard flow/$(2)/spares.tcl flow/$(2)/global_place_post.tcl)
	mkdir -p $(1)
	rm -f $(1)/3_*
	touch $$@
$(1)/.from_resize: flow/common/repair_place.tcl $(wildcard flow/$(2)/repair_place.tcl)
	mkdir -p $(1)
	rm -f $(1)/3_4_* $(1)/3_5_* $(1)/3_place.*
	touch $$@
$(1)/.from_detail: flow/common/check_place.tcl flow/common/spares_listing.tcl
	mkdir -p $(1)
	rm -f $(1)/3_5_* $(1)/3_place.*
	touch $$@
endef
$(eval $(call pnr_restarts,$(TILE_RESULTS),dpd_tile))
$(eval $(call pnr_restarts,$(TOP_RESULTS),gannet_dpd))
TILE_RESTARTS := $(addprefix $(TILE_RESULTS)/.from_,floorplan pdn place resize detail)
TOP_RESTARTS := $(addprefix $(TOP_RESULTS)/.from_,floorplan pdn place resize detail)

.PHONY: pnr-check-tools tile-floorplan tile-place tile-abstract tile-pnr-ci tile-place-netlist \
        tile-cts tile-grt tile-route tile-final tile-views \
        top-floorplan top-place top-cts top-grt top-route top-eco top-eco-guard-bad top-eco-slack-guard-bad top-eco-swap-bad top-final check-floorplan-bad check-merge-bad pnr-clean

pnr-check-tools:
	@test -n "$(PNR_EXE)" -a -x "$(PNR_EXE)" || { echo "laypnr not found"; exit 1; }
	@test -f $(PNR_FLOW)/Makefile || { echo "flow scripts not found in $(PNR_FLOW)"; exit 1; }

# TILE
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) | pnr-check-tools
	@test -f $(TILE_NETLIST) || { echo "tile netlist $(TILE_NETLIST) missing"; exit 1; }
	mkdir -p $(TILE_RESULTS)
	rm -f $(TILE_RESULTS)/1_synth.* $(TILE_RESULTS)/[2-6]_*
	cp $(TILE_NETLIST) $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_SDC)
	mkdir -p $(TILE_RESULTS)
	rm -f $(TILE_RESULTS)/1_synth.* $(TILE_RESULTS)/[2-6]_*
	cp $(TILE_SDC) $@

tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc $(TILE_RESTARTS)
	$(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) $(TILE_RESULTS)/2_1_floorplan.odb
	$(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) floorplan

tile-place: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc $(TILE_RESTARTS)
	$(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) $(TILE_RESULTS)/2_1_floorplan.odb
	$(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) place
	python3 scripts/check_floorplan.py dpd_tile $(TILE_RESULTS)/3_place.def

# CI runs this one: the tile through placement and its checks.
tile-pnr-ci: check-floorplan-bad check-merge-bad tile-place

# The placed tile's netlist, which the equivalence proof in CI takes.
$(TILE_RESULTS)/3_place.v: $(TILE_RESULTS)/3_place.odb | pnr-check-tools
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(TILE_WORK)/write_place_netlist.tcl
	$(PNR_EXE) -exit $(TILE_WORK)/write_place_netlist.tcl > $(TILE_WORK)/write_place_netlist.log 2>&1 \
	  || { tail -20 $(TILE_WORK)/write_place_netlist.log; exit 1; }
	test -s $@

tile-place-netlist: $(TILE_RESULTS)/3_place.v

# The tile's abstract for the top: a LEF, and a Liberty view of the placed tile
# for each corner, each written in a session of its own.
tile-abstract: $(TILE_RESULTS)/3_place.odb
	mkdir -p $(TILE_VIEWS)
	grep -v '^ *set_driving_cell' $(TILE_SDC) > $(TILE_VIEWS)/dpd_tile_views.sdc
	set -e; for corner in slow fast; do \
	  libs=$$($(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) \
	    print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*LIB_FILES: //p'); \
	  test -n "$$libs"; \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_SOURCE=3_place VIEWS_DIR=$(TILE_VIEWS) \
	  VIEW_SDC=$(TILE_VIEWS)/dpd_tile_views.sdc RESULTS_DIR=$(TILE_RESULTS) \
	  PLATFORM_DIR=$(PNR_FLOW)/platforms/asap7 TILE_M6_BAND=$(TILE_M6_BAND) \
	  $(PNR_EXE) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/dpd_tile/abstract.tcl \
	    > $(TILE_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(TILE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	test -s $(TILE_VIEWS)/dpd_tile.lef -a -s $(TILE_VIEWS)/dpd_tile_slow.lib -a -s $(TILE_VIEWS)/dpd_tile_fast.lib
	python3 scripts/check_floorplan.py dpd_tile --abstract $(TILE_VIEWS)/dpd_tile.lef

# TILE, CLOCK TREE TO HAND-OFF
# The later hooks are no prerequisites of the flow's own rules either, so a
# changed hook clears its own stage, and the flow redoes the stages after it.
TILE_LOGS    := $(TILE_WORK)/logs/asap7/dpd_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/dpd_tile/base

$(TILE_RESULTS)/.from_cts: flow/common/cts_memories.tcl flow/common/cts_post.tcl flow/common/cts_repair.tcl flow/dpd_tile/cts_post.tcl
	mkdir -p $(TILE_RESULTS)
	rm -f $(TILE_RESULTS)/4_*
	touch $@
$(TILE_RESULTS)/.from_report: flow/common/final_report.tcl flow/common/spares_listing.tcl
	mkdir -p $(TILE_RESULTS)
	rm -f $(TILE_LOGS)/6_report.log $(TILE_RESULTS)/6_final.*
	touch $@
TILE_LATE_RESTARTS := $(addprefix $(TILE_RESULTS)/.from_,cts report)

tile-cts: tile-place $(TILE_LATE_RESTARTS)
	$(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) cts

# Global routing alone, where overflow and timing are judged before the long
# detailed route. The flow's global route stops on any overflow.
tile-grt: tile-cts
	$(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) grt

# Detailed route with antenna repair, then filler cells. The router ends with
# violations left rather than fail, and its last report is empty only when
# none are left. A layout with violations still goes on to GDS and sign-off,
# whose drc check judges it; the count is printed here.
TILE_ROUTE_DRC := $(TILE_REPORTS)/5_route_drc.rpt

tile-route: tile-grt
	$(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) route
	test -f $(TILE_ROUTE_DRC) || { echo "router report $(TILE_ROUTE_DRC) missing"; exit 1; }
	@echo "router violations left: $$(grep -c '^violation type' $(TILE_ROUTE_DRC))"

# The GDS merge reads the blocks' LEF by paths that it counts from the DEF's
# folder. A block whose LEF it misses becomes a dummy macro of no size, and its
# mirrored copies are then drawn one block height off their place, with only a
# warning (t17: u_tile_2 and u_tile_3). The merge log must exist and hold no
# such warning.
check_merge = test -s $(1) || { echo "GDS merge log $(1) missing"; exit 1; }; \
  ! grep -E 'Macro not found in LEF|creating dummy macro' $(1) || \
  { echo "GDS merge: a block had no LEF, so its mirrored copies are misplaced ($(1))"; exit 1; }

# Final report with extraction, the merged GDS, and the DEF and GDS that the sign-off reads.
tile-final: tile-route
	$(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) finish
	test -s $(TILE_RESULTS)/6_final.def -a -s $(TILE_RESULTS)/6_final.gds -a -s $(TILE_RESULTS)/6_final.v
	$(call check_merge,$(TILE_LOGS)/6_1_merge.log)
	cp $(TILE_RESULTS)/6_final.def $(TILE_WORK)/final.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/final.gds

# The routed tile for the top: LEF abstract, a Liberty view for each corner and
# for the typical corner that the sign-off times power at, each in a session of
# its own, and the netlist, parasitics and constraints.
# abstract.tcl writes the LEF in its slow session, and the Liberty of placement
# estimates that it writes beside it is then replaced by the routed one.
tile-views: tile-final
	rm -rf $(TILE_HANDOFF) && mkdir -p $(TILE_HANDOFF)
	grep -v '^ *set_driving_cell' $(TILE_SDC) > $(TILE_HANDOFF)/dpd_tile_views.sdc
	set -e; for step in abstract:slow views:slow views:fast views:typical; do \
	  script=$${step%:*}; corner=$${step#*:}; \
	  case $$corner in \
	    slow) lists="SLOW_LIB_FILES" ;; fast) lists="FAST_LIB_FILES" ;; \
	    typical) lists="TC_NLDM_LIB_FILES ADDITIONAL_LIBS" ;; \
	  esac; \
	  libs=; for list in $$lists; do \
	    libs="$$libs $$($(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) \
	      print-$$list | sed -n 's/^[A-Z_]*: //p')"; \
	  done; \
	  test -n "$$(echo $$libs)"; \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEWS_DIR=$(TILE_HANDOFF) \
	  VIEW_SDC=$(TILE_HANDOFF)/dpd_tile_views.sdc RESULTS_DIR=$(TILE_RESULTS) \
	  PLATFORM_DIR=$(PNR_FLOW)/platforms/asap7 TILE_M6_BAND=$(TILE_M6_BAND) \
	  $(PNR_EXE) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/dpd_tile/$$script.tcl \
	    > $(TILE_HANDOFF)/$${script}_$$corner.log 2>&1 || { tail -20 $(TILE_HANDOFF)/$${script}_$$corner.log; exit 1; }; \
	done
	cp $(TILE_RESULTS)/6_final.v $(TILE_HANDOFF)/dpd_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_HANDOFF)/dpd_tile.spef
	set -e; libs="$$($(call pnr_flow,dpd_tile,$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC)) print-SLOW_LIB_FILES \
	  | sed -n 's/^[A-Z_]*: //p')"; \
	for mode in func shift capture; do \
	  VIEW_LIBS="$$libs" VIEW_MODE=$$mode VIEW_MODE_SDC=$(abspath $(TILE_SDC)) VIEWS_DIR=$(TILE_HANDOFF) \
	  RESULTS_DIR=$(TILE_RESULTS) $(PNR_EXE) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/dpd_tile/views.tcl \
	    > $(TILE_HANDOFF)/sdc_$$mode.log 2>&1 || { tail -20 $(TILE_HANDOFF)/sdc_$$mode.log; exit 1; }; \
	  test -s $(TILE_HANDOFF)/dpd_tile_$$mode.sdc; \
	done
	cp $(TILE_RESULTS)/6_final.gds $(TILE_HANDOFF)/dpd_tile.gds
	test -s $(TILE_HANDOFF)/dpd_tile.lef -a -s $(TILE_HANDOFF)/dpd_tile_slow.lib -a -s $(TILE_HANDOFF)/dpd_tile_fast.lib \
	  -a -s $(TILE_HANDOFF)/dpd_tile_typical.lib
	python3 scripts/check_floorplan.py dpd_tile --abstract $(TILE_HANDOFF)/dpd_tile.lef

# TOP
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) | pnr-check-tools
	@test -f $(TOP_NETLIST) || { echo "top netlist $(TOP_NETLIST) missing"; exit 1; }
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cp $(TOP_NETLIST) $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cp $(TOP_SDC) $@

TOP_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESTARTS) \
              $(TOP_TILE_VIEWS)/dpd_tile.lef $(TOP_TILE_VIEWS)/dpd_tile_slow.lib $(TOP_TILE_VIEWS)/dpd_tile_fast.lib

# Missing tile views are built; standing ones are taken as they are, so that a
# tile run under way is not disturbed by the top's.
$(TILE_VIEWS)/dpd_tile.lef $(TILE_VIEWS)/dpd_tile_slow.lib $(TILE_VIEWS)/dpd_tile_fast.lib:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-place tile-abstract
$(TILE_HANDOFF)/dpd_tile.lef $(TILE_HANDOFF)/dpd_tile_slow.lib $(TILE_HANDOFF)/dpd_tile_fast.lib:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-views

top-floorplan: $(TOP_INPUTS)
	$(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) $(TOP_RESULTS)/2_1_floorplan.odb
	$(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) floorplan

top-place: $(TOP_INPUTS)
	$(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) $(TOP_RESULTS)/2_1_floorplan.odb
	$(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) place
	python3 scripts/check_floorplan.py gannet_dpd $(TOP_RESULTS)/3_place.def \
	  --lef $(TOP_TILE_VIEWS)/dpd_tile.lef

# TOP, CLOCK TREE TO GDS
TOP_LOGS    := $(TOP_WORK)/logs/asap7/gannet_dpd/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/gannet_dpd/base

$(TOP_RESULTS)/.from_cts: flow/common/cts_memories.tcl flow/common/cts_post.tcl flow/common/cts_repair.tcl flow/gannet_dpd/cts_post.tcl
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/4_*
	touch $@
$(TOP_RESULTS)/.from_report: flow/common/final_report.tcl flow/common/spares_listing.tcl
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_LOGS)/6_report.log $(TOP_RESULTS)/6_final.*
	touch $@
$(TOP_RESULTS)/.from_route: tools/hooks/route_repair.tcl tools/hooks/route_close.tcl
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	touch $@
TOP_LATE_RESTARTS := $(addprefix $(TOP_RESULTS)/.from_,cts route report)

top-cts: top-place $(TOP_LATE_RESTARTS)
	$(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) cts

top-grt: top-cts
	$(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) grt

TOP_ROUTE_DRC := $(TOP_REPORTS)/5_route_drc.rpt

top-route: top-grt
	$(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) route
	test -f $(TOP_ROUTE_DRC) || { echo "router report $(TOP_ROUTE_DRC) missing"; exit 1; }
	@echo "router violations left: $$(grep -c '^violation type' $(TOP_ROUTE_DRC))"

# Routed ECO: repeaters on the nets still over the slew limit, on the routed
# database (5_3_fillcell.odb), which stays as it was. Its result stands in for
# the flow's 5_route.odb, so the final report and GDS are made from it.
TOP_ECO := $(TOP_RESULTS)/5_4_eco.odb

$(TOP_ECO): $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_ROUTE_DRC) flow/gannet_dpd/eco_slew.tcl flow/gannet_dpd/config.mk
	rm -f $(TOP_RESULTS)/6_* $(TOP_LOGS)/6_*
	$(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/gannet_dpd/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco.odb \
	  ECO_ROUTE_DRC=$(TOP_ROUTE_DRC) > /dev/null
	grep -q 'FLW-0967' $(TOP_LOGS)/5_4_eco.log || { tail -20 $(TOP_LOGS)/5_4_eco.log; exit 1; }
	test -s $@
	cp $@ $(TOP_RESULTS)/5_route.odb
	grep -E 'FLW-09(6[0-7])' $(TOP_LOGS)/5_4_eco.log

top-eco: top-route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_ECO)

# The guard's bad case: repeaters on the nets of the 500 pins with the most slew, whatever their slew
# on this layout (a fixed 200 ps target found no pin on t45), and a 0.2 um bound on their moves in
# legalization must stop the stage (FLW-0969) before it routes. Its reports and
# database go to a folder of their own, and the routed database stays as it was.
TOP_ECO_BAD := $(TOP_WORK)/eco_guard_bad

top-eco-guard-bad: $(TOP_RESULTS)/5_3_fillcell.odb
	rm -rf $(TOP_ECO_BAD) $(TOP_RESULTS)/5_4_eco_guard_bad.odb && mkdir -p $(TOP_ECO_BAD)
	! $(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/gannet_dpd/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_guard_bad ECO_ROUTE_DRC=$(TOP_ROUTE_DRC) \
	  ECO_SLEW_PINS=500 ECO_MAX_DISPLACEMENT=0.2 ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_guard_bad.odb \
	  REPORTS_DIR=$(TOP_ECO_BAD) > $(TOP_ECO_BAD)/make.log 2>&1
	grep -E 'FLW-09(60|68|69|74)' $(TOP_LOGS)/5_4_eco_guard_bad.log
	grep -q 'FLW-0969' $(TOP_LOGS)/5_4_eco_guard_bad.log
	test ! -e $(TOP_RESULTS)/5_4_eco_guard_bad.odb

# The slack guard's bad case: repeaters on the nets of the 500 pins with the most slew, and with a delay
# cell as the repeater and no bound on their moves, the first round must lose setup slack below zero and
# the guard must stop the stage (FLW-0972) before it writes a database. A fixed 110 ps target took 458
# pins on t34 and 14,849 on t40, where the stage's routing stopped before the guard was reached.
TOP_ECO_SLACK_BAD := $(TOP_WORK)/eco_slack_guard_bad

top-eco-slack-guard-bad: $(TOP_RESULTS)/5_3_fillcell.odb
	rm -rf $(TOP_ECO_SLACK_BAD) $(TOP_RESULTS)/5_4_eco_slack_guard_bad.odb && mkdir -p $(TOP_ECO_SLACK_BAD)
	! $(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/gannet_dpd/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slack_guard_bad ECO_ROUTE_DRC=$(TOP_ROUTE_DRC) \
	  ECO_SLEW_PINS=500 ECO_MAX_DISPLACEMENT=1000 ECO_REPEATER_CELL=HB4xp67_ASAP7_75t_R \
	  ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_slack_guard_bad.odb \
	  REPORTS_DIR=$(TOP_ECO_SLACK_BAD) > $(TOP_ECO_SLACK_BAD)/make.log 2>&1
	grep -E 'FLW-09(60|62|70|71|72|74)' $(TOP_LOGS)/5_4_eco_slack_guard_bad.log
	grep -q 'FLW-0972' $(TOP_LOGS)/5_4_eco_slack_guard_bad.log
	test ! -e $(TOP_RESULTS)/5_4_eco_slack_guard_bad.odb

# The flat timing swaps' bad case: a named cell given with a master that it does not have must stop the
# stage (FLW-0982) before it writes a database.
TOP_ECO_SWAP_BAD := $(TOP_WORK)/eco_swap_bad

top-eco-swap-bad: $(TOP_RESULTS)/5_3_fillcell.odb
	rm -rf $(TOP_ECO_SWAP_BAD) $(TOP_RESULTS)/5_4_eco_swap_bad.odb && mkdir -p $(TOP_ECO_SWAP_BAD)
	! $(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/gannet_dpd/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_swap_bad ECO_ROUTE_DRC=$(TOP_ROUTE_DRC) \
	  ECO_FLAT_SWAPS="rebuffer2496:BUFx4_ASAP7_75t_R:BUFx4_ASAP7_75t_SL" \
	  ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_swap_bad.odb \
	  REPORTS_DIR=$(TOP_ECO_SWAP_BAD) > $(TOP_ECO_SWAP_BAD)/make.log 2>&1
	grep -E 'FLW-098[1-6]' $(TOP_LOGS)/5_4_eco_swap_bad.log
	grep -q 'FLW-0982' $(TOP_LOGS)/5_4_eco_swap_bad.log
	test ! -e $(TOP_RESULTS)/5_4_eco_swap_bad.odb

# Final report, the GDS merged with the tile's and the DEF and GDS that the sign-off reads.
top-final: top-eco
	$(call pnr_flow,gannet_dpd,$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC)) finish
	test -s $(TOP_RESULTS)/6_final.def -a -s $(TOP_RESULTS)/6_final.gds -a -s $(TOP_RESULTS)/6_final.v
	$(call check_merge,$(TOP_LOGS)/6_1_merge.log)
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds

# The floorplan check must fail on its bad cases, each for the reasons listed: a tile, its abstract, and a
# top whose u_bank_3 stands with an M5 track through its pins (placed t25 with the bank put back 4 nm) and
# whose spare flop takes a gated clock.
BAD_FLOORPLAN_FAILS := utilization keep-outs "pin sides" "pin spacing" "clock at middle" "west record macro" \
                       "M6 band" "M6 band blockage" "flops scanned" "chains traced" "chains complete" \
                       "clock gate test enables"
BAD_ABSTRACT_FAILS  := "abstract M6 tracks" "abstract M6 band" "abstract obstructions" "abstract supply pins"
# A top whose spare flops are off the chains or have D on a TIEHI, with a register far from every island,
# a register island short of its mix near u_apb_regs and one apb_pclk spare flop in the APB chain.
BAD_SPARES_FAILS    := "spare flops in chains" "spare flop D tied low" "spare reach" "register island" \
                       "APB spare flops in chain"

# The merge check must fail on a log whose block had no LEF, and on a missing log.
check-merge-bad:
	! ( $(call check_merge,tests/cases/merge_no_block_lef.log) )
	! ( $(call check_merge,$(PNR_BUILD)/no_such_merge.log) )
	@echo "merge check fails on its bad cases as expected"

check-floorplan-bad:
	mkdir -p $(PNR_BUILD)
	! python3 scripts/check_floorplan.py dpd_tile tests/cases/dpd_tile_bad_floorplan.def \
	  > $(PNR_BUILD)/bad_floorplan.txt
	! python3 scripts/check_floorplan.py dpd_tile --abstract tests/cases/dpd_tile_bad_abstract.lef \
	  > $(PNR_BUILD)/bad_abstract.txt
	for item in $(BAD_FLOORPLAN_FAILS); do \
	  grep -q "^FAIL $$item:" $(PNR_BUILD)/bad_floorplan.txt || { echo "bad floorplan passed $$item"; exit 1; }; \
	done
	for item in $(BAD_ABSTRACT_FAILS); do \
	  grep -q "^FAIL $$item:" $(PNR_BUILD)/bad_abstract.txt || { echo "bad abstract passed $$item"; exit 1; }; \
	done
	! python3 scripts/check_floorplan.py gannet_dpd tests/cases/gannet_dpd_bank_on_track.def \
	  --lef tests/cases/dpd_tile_bad_abstract.lef > $(PNR_BUILD)/bad_banks.txt
	grep -q "^FAIL bank pins off M5 tracks:.*u_bank_3" $(PNR_BUILD)/bad_banks.txt || { echo "bad bank place passed"; exit 1; }
	grep -q "^FAIL spare flop clocks:.*spare_3_16_SDFHx1" $(PNR_BUILD)/bad_banks.txt || { echo "gated spare flop passed"; exit 1; }
	! python3 scripts/check_floorplan.py gannet_dpd tests/cases/gannet_dpd_bad_spares.def > $(PNR_BUILD)/bad_spares.txt
	for item in $(BAD_SPARES_FAILS); do \
	  grep -q "^FAIL $$item:" $(PNR_BUILD)/bad_spares.txt || { echo "bad spares passed $$item"; exit 1; }; \
	done
	@echo "floorplan check fails on its bad cases as expected"

pnr-clean:
	rm -rf $(TILE_WORK) $(TOP_WORK) $(TILE_VIEWS) $(TILE_HANDOFF)
