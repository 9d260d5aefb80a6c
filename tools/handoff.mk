# HAND-OFF VIEWS
# The revision is REV (base, eco or metal). The top's views come from its final
# database, and the tile's are the hand-off views that the top was built on.
HANDOFF_THREADS ?= 4
HANDOFF_ODB_base ?= $(TOP_WORK)/results/asap7/gannet_dpd/base/6_final.odb
HANDOFF_ODB_eco  ?= $(TOP_WORK)/results/asap7/gannet_dpd/eco/6_final.odb
HANDOFF_ODB_metal ?= $(TOP_WORK)/results/asap7/gannet_dpd/metal/6_final.odb
HANDOFF_ODB     ?= $(HANDOFF_ODB_$(REV))
HANDOFF_GDS     ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_DIR     ?= $(CURDIR)/$(BUILD)/handoff/$(REV)
HANDOFF_WORK    ?= $(CURDIR)/$(BUILD)/handoff/$(REV).work
HANDOFF_TILE    := $(TOP_TILE_VIEWS)
HANDOFF_TILE_VIEWS := dpd_tile.gds dpd_tile.lef dpd_tile_slow.lib dpd_tile_fast.lib dpd_tile_typical.lib \
                      dpd_tile.v dpd_tile.spef dpd_tile_func.sdc dpd_tile_shift.sdc dpd_tile_capture.sdc

# One list of the flow's settings for the top, printed without running a stage.
handoff_list = $(call pnr_flow,gannet_dpd,$(HANDOFF_WORK)/flow,$(TOP_NETLIST),$(TOP_SDC)) \
  print-$(1) | sed -n 's/^[A-Z_]*: //p'

# The top must have been built on the tile views that go with it: none may be
# newer than its database. $(1) database, $(2) tile views folder.
check_fresh = for view in $(HANDOFF_TILE_VIEWS); do \
  test -s $(2)/$$view || { echo "tile view $(2)/$$view missing"; exit 1; }; \
  [ ! $(2)/$$view -nt $(1) ] || { echo "tile view $(2)/$$view is newer than $(1), which was not built on it"; exit 1; }; \
  done

# A session must load one corner alone, of the kit's cells and of the tile,
# since with several loaded the fast view takes the slow delays. $(1) corner,
# $(2) kit tag, $(3) library list.
check_corner = found=$$(echo $(3) | tr ' ' '\n' | grep -oE '_(SS|TT|FF)_nldm|dpd_tile_[a-z]+\.lib' | LC_ALL=C sort -u | tr '\n' ' '); \
  [ "$$found" = "_$(2)_nldm dpd_tile_$(1).lib " ] || \
  { echo "hand-off $(1) session would load: $$found"; exit 1; }

.PHONY: handoff handoff-manifest-bad handoff-inputs-bad

# The flow names no typical list for the top: it takes the kit's TT cells with
# the macro libraries, and the tile's typical view in place of its slow one.
handoff: | pnr-check-tools
	@test -n "$(HANDOFF_ODB)" || { echo "no final database named for $(REV)"; exit 1; }
	@test -s $(HANDOFF_ODB) || { echo "no final database $(HANDOFF_ODB) for $(REV)"; exit 1; }
	@test -s $(HANDOFF_GDS) || { echo "no final GDS $(HANDOFF_GDS) for $(REV)"; exit 1; }
	@$(call check_fresh,$(HANDOFF_ODB),$(HANDOFF_TILE))
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/flow
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $(HANDOFF_WORK)/timing.sdc
	set -e; for corner in slow fast typical; do \
	  case $$corner in \
	    slow) tag=SS; libs=$$($(call handoff_list,SLOW_LIB_FILES)) ;; \
	    fast) tag=FF; libs=$$($(call handoff_list,FAST_LIB_FILES)) ;; \
	    typical) tag=TT; libs="$$($(call handoff_list,TC_NLDM_LIB_FILES)) \
	      $$($(call handoff_list,ADDITIONAL_LIBS) | sed 's|/dpd_tile_slow\.lib|/dpd_tile_typical.lib|')" ;; \
	  esac; \
	  $(call check_corner,$${corner},$${tag},$$libs); \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_ODB=$(abspath $(HANDOFF_ODB)) VIEWS_DIR=$(HANDOFF_DIR) \
	  VIEW_TIMING_SDC=$(HANDOFF_WORK)/timing.sdc RCX_RULES=$(PNR_FLOW)/platforms/asap7/rcx_patterns.rules \
	  $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit $(CURDIR)/flow/gannet_dpd/views.tcl \
	    > $(HANDOFF_WORK)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	  [ $$corner != slow ] || echo "$$libs" > $(HANDOFF_WORK)/slow_libs.txt; \
	done
	set -e; for mode in func shift capture; do \
	  VIEW_LIBS="$$(cat $(HANDOFF_WORK)/slow_libs.txt)" VIEW_MODE=$$mode VIEW_ODB=$(abspath $(HANDOFF_ODB)) \
	  VIEWS_DIR=$(HANDOFF_DIR) VIEW_SPEF=$(HANDOFF_DIR)/gannet_dpd_slow.spef VIEW_SDC=$(abspath $(TOP_SDC)) \
	  $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit $(CURDIR)/flow/gannet_dpd/views.tcl \
	    > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gannet_dpd.gds
	for view in $(HANDOFF_TILE_VIEWS); do cp $(HANDOFF_TILE)/$$view $(HANDOFF_DIR)/; done
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)
	@echo "hand-off views of $(REV) in $(HANDOFF_DIR)"

# The manifest must fail on a folder with a missing, an empty and a
# mistaken view, and name each of them.
handoff-manifest-bad:
	mkdir -p $(BUILD)/handoff
	rm -rf $(BUILD)/handoff/bad_manifest && cp -r tests/cases/handoff_bad $(BUILD)/handoff/bad_manifest
	! $(PYTHON) scripts/handoff_manifest.py $(BUILD)/handoff/bad_manifest > $(BUILD)/handoff/bad_manifest.txt 2>&1
	grep -q '^FAIL missing: dpd_tile.spef$$' $(BUILD)/handoff/bad_manifest.txt
	grep -q '^FAIL empty: gannet_dpd_fast.lib$$' $(BUILD)/handoff/bad_manifest.txt
	grep -q '^FAIL not a GDS: gannet_dpd.gds$$' $(BUILD)/handoff/bad_manifest.txt
	test ! -e $(BUILD)/handoff/bad_manifest/MANIFEST.tsv
	@echo "hand-off manifest fails on its bad case as expected"

# The input guards must refuse a library list that mixes corners, one whose
# tile view is of another corner, and a tile view newer than the database.
handoff-inputs-bad:
	! ( $(call check_corner,fast,FF,$$(cat tests/cases/handoff_mixed_corners.txt)) )
	! ( $(call check_corner,typical,TT,$$(cat tests/cases/handoff_typical_slow_tile.txt)) )
	rm -rf $(BUILD)/handoff/bad_stale && mkdir -p $(BUILD)/handoff/bad_stale
	for view in $(HANDOFF_TILE_VIEWS); do echo view > $(BUILD)/handoff/bad_stale/$$view; done
	touch -d '1 hour ago' $(BUILD)/handoff/bad_stale/6_final.odb $(BUILD)/handoff/bad_stale/dpd_tile*
	touch $(BUILD)/handoff/bad_stale/dpd_tile_fast.lib
	! ( $(call check_fresh,$(BUILD)/handoff/bad_stale/6_final.odb,$(BUILD)/handoff/bad_stale) )
	@echo "hand-off input guards fail on their bad cases as expected"
