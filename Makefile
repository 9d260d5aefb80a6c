# Gannet-DPD build and check targets. Every result is rebuilt from committed files into build/.

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON      ?= python3
JOBS        ?= 8
BUILD       := build
FLOW_HOME   ?= /opt/orfs/flow

.PHONY: lib-corners lib-corners-bad signoff signoff-metal signoff-coverage own-checks picture all ci ci-function ci-flow reset-ports-check model-check cases sim sim-4state-base sim-4state-eco sim-4state-metal signoff-function signoff-mutants early floorplan-check \
        reset-ports-check signoff clean

all: ci

# CONTINUOUS INTEGRATION
# Two branches run side by side: the function checks through the sign-off, and the tile's
# flow through placement with the checks that hang on it.
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-flow

# The four-state runs of the three revisions go side by side, on two threads each, and then the bench's
# bad cases.
# The patched copies and the memory models are made first: the ECO's and the metal revision's runs would
# otherwise both write build/eco at once, and all three would write the same model file at once.
ci-function: model-check docs docs-bad lib-corners-bad power-table-bad hold-buffers-bad clock-arrivals-bad eco-equiv-spares-bad
	$(MAKE) --no-print-directory eco-rtl metal-rtl sim-models
	$(MAKE) --no-print-directory -j 3 --output-sync=target sim-4state-base sim-4state-eco sim-4state-metal
	$(MAKE) --no-print-directory sim-4state-bad
	$(MAKE) --no-print-directory signoff-function signoff-mutants signoff-coverage

sim-4state-base sim-4state-eco sim-4state-metal: sim-4state-%:
	$(MAKE) --no-print-directory sim-4state REV=$* POPPY_THREADS=2

ci-flow:
	$(MAKE) --no-print-directory synth-tile synth-top
	$(MAKE) --no-print-directory synth-top-frozen-bad splice-bad equiv-top equiv-top-bad
	$(MAKE) --no-print-directory tile-pnr-ci
	$(MAKE) --no-print-directory tile-place-netlist
	$(MAKE) --no-print-directory equiv-tile EQ_NETLIST=$(TILE_PLACE_NETLIST)
	$(MAKE) --no-print-directory early-tile early-top
	$(MAKE) --no-print-directory reset-ports-check

# DOCUMENTS
# Every committed reStructuredText file but the bad case is read by docutils, which fails the check on a warning or an
# error (a malformed table, a short title underline, a broken reference). The bad case has a malformed
# table, and the check must report it.
RST_FILES = $(filter-out tests/cases/docs_bad.rst,$(shell git ls-files '*.rst'))
DOCUTILS  = $(PYTHON) -m docutils --halt=2 --report=2 --exit-status=2
docs:
	@test -n "$(RST_FILES)" || { echo "docs: no document found"; exit 1; }
	@set -e; for f in $(RST_FILES); do $(DOCUTILS) $$f /dev/null; done; echo "docs: $(words $(RST_FILES)) documents read, no warning"
docs-bad:
	@mkdir -p $(BUILD)
	@if $(DOCUTILS) tests/cases/docs_bad.rst /dev/null > $(BUILD)/docs_bad.log 2>&1; then \
	  echo "docs-bad: the bad case passed"; exit 1; fi
	@grep -q 'Malformed table' $(BUILD)/docs_bad.log || { cat $(BUILD)/docs_bad.log; echo "docs-bad: no table error reported"; exit 1; }
	@echo "docs-bad: the bad case fails as it must"

# TIMING VIEWS BY CORNER
# Every delay arc of a level's slow, typical and fast Liberty views must be slower at slow than at typical
# and at typical than at fast: a view written with another corner's libraries loaded fails. make
# lib-corners reads the hand-off views of REV (tile and top); the bad case has a fast view with the slow
# delays, and the check must report it.
LIB_CORNERS_DIR ?= $(BUILD)/handoff/$(REV)
lib-corners:
	@set -e; for level in dpd_tile gannet_dpd; do \
	  echo "$$level ($(LIB_CORNERS_DIR)):"; \
	  $(PYTHON) scripts/check_lib_corners.py $(addprefix $(LIB_CORNERS_DIR)/$${level},_slow.lib _typical.lib _fast.lib); \
	done
lib-corners-bad:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_lib_corners.py $(addprefix tests/cases/lib_corners_bad/,slow.lib typical.lib fast.lib) \
	  > $(BUILD)/lib_corners_bad.log 2>&1; then echo "lib-corners-bad: the bad case passed"; exit 1; fi
	@grep -q 'out of order' $(BUILD)/lib_corners_bad.log || { cat $(BUILD)/lib_corners_bad.log; \
	  echo "lib-corners-bad: no arc reported out of order"; exit 1; }
	@echo "lib-corners-bad: the bad case fails as it must"

# REFERENCE MODEL AND CASES
model-check:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# BENCH SOURCES
# The kit's fakeram models OR each write into the old word; a run-time copy writes the data instead.
# The probes bind into the design and stand outside design.json, since the sign-off's bench reads the
# ports only. REV=eco defines DPD_REV_ECO, which gives the bench and the probes the ECO's rule and figures.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
KIT_MODELS  := $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_DIR     := $(BUILD)/sim
RTL_FILES   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
TB_PROBES   := tb/gannet_dpd_probes.sv
TB_MODELS   := rtl/models/dpd_fakeregfile_128x64_model.v $(SIM_DIR)/models/fakeram_256x128.v \
               $(SIM_DIR)/models/fakeram_256x64.v
REV_SUFFIX  := $(if $(filter-out base,$(REV)),-$(REV))
REV_DEFINES := $(if $(filter eco,$(REV)),DPD_REV_ECO)$(if $(filter metal,$(REV)),DPD_REV_ECO DPD_REV_METAL)

$(SIM_DIR)/models/%.v: $(KIT_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.part
	grep -q '<= wd_in;' $@.part
	mv $@.part $@

.PHONY: sim-models
sim-models: $(SIM_DIR)/models/fakeram_256x128.v $(SIM_DIR)/models/fakeram_256x64.v

include scripts/netlist_checks.mk
include tools/netlist_x.mk

# FUNCTION: DESIGN, BENCH AND MUTANTS THROUGH THE SIGN-OFF
# The tile's bench runs in both revisions, so the ECO revision's patched copy must stand first.
signoff-function: eco-rtl
	signoff run signoff/gannet_dpd.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/function-top
	signoff run signoff/dpd_tile.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/function-tile

signoff-mutants:
	signoff run signoff/gannet_dpd.toml -j 4 --only mutants --out $(BUILD)/signoff/mutants-top

signoff-coverage:
	signoff run signoff/gannet_dpd.toml -j 4 --only coverage --out $(BUILD)/signoff/coverage-top

# WHOLE SIGN-OFF
# Both levels from synthesis to GDS, then the sign-off command on each level, the
# bench runs whose pass time the own checks read, and the own checks. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= 4

signoff:
	$(MAKE) --no-print-directory synth-tile synth-top eco-rtl
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-final
	failed=; \
	signoff run signoff/dpd_tile.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/tile-full || failed="$$failed dpd_tile"; \
	signoff run signoff/gannet_dpd.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/top-full || failed="$$failed gannet_dpd"; \
	$(MAKE) --no-print-directory sim || failed="$$failed sim"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory top-eco-slack-guard-bad top-eco-swap-bad || failed="$$failed eco-guard-bad"; \
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory scan-capture-tile scan-capture-top || failed="$$failed scan-capture"; \
	$(MAKE) --no-print-directory netlist-x-tile netlist-x-top || failed="$$failed netlist-x"; \
	$(MAKE) --no-print-directory handoff REV=base || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory lib-corners REV=base || failed="$$failed lib-corners"; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed eco"; \
	$(MAKE) --no-print-directory signoff-metal || failed="$$failed metal"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# ECO REVISION
# The arbitration ECO on the base's routed top (make signoff builds the base first): the patched RTL and
# its synthesis, the ECO stage, its cell count and equivalence, the sign-off command on the eco variant,
# the bench in that revision, scan shift and capture on its netlist, and its hand-off views.
ECO_TOP_NETLIST := $(BUILD)/pnr/gannet_dpd/results/asap7/gannet_dpd/eco/6_final.v
ECO_TOP_CHAINS  := $(BUILD)/pnr/gannet_dpd/reports/asap7/gannet_dpd/eco/scan_chains.rpt

.PHONY: signoff-eco
signoff-eco:
	$(MAKE) --no-print-directory eco-rtl eco-synth
	$(MAKE) --no-print-directory eco-final
	failed=; \
	$(MAKE) --no-print-directory eco-count eco-count-bad eco-frozen eco-frozen-bad || failed="$$failed eco-count"; \
	$(MAKE) --no-print-directory eco-equiv || failed="$$failed eco-equiv"; \
	signoff run signoff/gannet_dpd.toml -D variant=eco -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/eco-full \
	  || failed="$$failed gannet_dpd-eco"; \
	$(MAKE) --no-print-directory sim REV=eco || failed="$$failed sim-eco"; \
	$(MAKE) --no-print-directory scan-shift-top NETSIM_DIR=$(BUILD)/netsim-eco NETSIM_TOP_NETLIST=$(ECO_TOP_NETLIST) \
	  NETSIM_TOP_CHAINS=$(ECO_TOP_CHAINS) || failed="$$failed scan-shift-eco"; \
	$(MAKE) --no-print-directory scan-capture-eco CAPTURE_ECO_NETLIST=$(ECO_TOP_NETLIST) CAPTURE_TOP_CHAINS=$(ECO_TOP_CHAINS) \
	  || failed="$$failed scan-capture-eco"; \
	$(MAKE) --no-print-directory handoff REV=eco || failed="$$failed handoff-eco"; \
	$(MAKE) --no-print-directory lib-corners REV=eco || failed="$$failed lib-corners-eco"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi

# METAL REVISION
# The metal-only change on the ECO revision's routed top (make signoff builds that first): the patched
# RTL and its synthesis, the metal stage, its equivalence and frozen bad cases, the sign-off command on
# the metal variant, the bench in that revision, scan shift and capture on its netlist, and its views.
METAL_TOP_NETLIST := $(BUILD)/pnr/gannet_dpd/results/asap7/gannet_dpd/metal/6_final.v
METAL_TOP_CHAINS  := $(ECO_TOP_CHAINS)

.PHONY: signoff-metal
signoff-metal:
	$(MAKE) --no-print-directory metal-rtl metal-synth
	$(MAKE) --no-print-directory metal-final
	failed=; \
	$(MAKE) --no-print-directory metal-equiv || failed="$$failed metal-equiv"; \
	$(MAKE) --no-print-directory metal-frozen-bad || failed="$$failed metal-frozen-bad"; \
	signoff run signoff/gannet_dpd.toml -D variant=metal -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/metal-full \
	  || failed="$$failed gannet_dpd-metal"; \
	$(MAKE) --no-print-directory sim REV=metal || failed="$$failed sim-metal"; \
	$(MAKE) --no-print-directory scan-shift-top NETSIM_DIR=$(BUILD)/netsim-metal NETSIM_TOP_NETLIST=$(METAL_TOP_NETLIST) \
	  NETSIM_TOP_CHAINS=$(METAL_TOP_CHAINS) || failed="$$failed scan-shift-metal"; \
	$(MAKE) --no-print-directory scan-capture-eco NETSIM_DIR=$(BUILD)/netsim-metal CAPTURE_ECO_NETLIST=$(METAL_TOP_NETLIST) \
	  CAPTURE_TOP_CHAINS=$(METAL_TOP_CHAINS) || failed="$$failed scan-capture-metal"; \
	$(MAKE) --no-print-directory handoff REV=metal || failed="$$failed handoff-metal"; \
	$(MAKE) --no-print-directory lib-corners REV=metal || failed="$$failed lib-corners-metal"; \
	if [ -n "$$failed" ]; then echo "make signoff-metal: failed:$$failed"; exit 1; fi

TILE_PLACE_NETLIST := build/pnr/dpd_tile/results/asap7/dpd_tile/base/3_place.v

# TOOL-SPECIFIC STEPS: SYNTHESIS, EQUIVALENCE, PLACE AND ROUTE
include eco/eco.mk
include tools/synth.mk
include tools/sim.mk
include tools/pnr.mk
include tools/eco_pnr.mk
include tools/metal_pnr.mk
include tools/handoff.mk

# QUICK BENCH RUNS IN VERILATOR
# make sim runs every run of tb/runs.txt on the revision that REV picks, in build/sim or build/sim-eco.
SIM_REV_DIR := $(SIM_DIR)$(REV_SUFFIX)

$(SIM_REV_DIR)/obj/bench: $(REV_RTL_FILES) $(TB_FILES) $(TB_PROBES) $(TB_MODELS)
	mkdir -p $(SIM_REV_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) --Mdir $(SIM_REV_DIR)/obj \
	  $(addprefix -D,$(REV_DEFINES)) --top-module gannet_dpd_tb -o bench $(REV_RTL_FILES) $(TB_MODELS) \
	  $(KIT_MODELS) $(TB_FILES) $(TB_PROBES) \
	  > $(SIM_REV_DIR)/build.log 2>&1 || { tail -20 $(SIM_REV_DIR)/build.log; exit 1; }

sim: $(SIM_REV_DIR)/obj/bench
	mkdir -p $(SIM_REV_DIR)/logs
	failed=0; while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  timeout 120 $(SIM_REV_DIR)/obj/bench $$args +period_ns=0.9375 > $(SIM_REV_DIR)/logs/$$name.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_REV_DIR)/logs/$$name.log | tail -1); \
	  echo "$(REV) $$name: $${verdict:-no verdict} $$(grep '^FIGURE' $(SIM_REV_DIR)/logs/$$name.log | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < tb/runs.txt; [ $$failed = 0 ]

# RESET PORTS: no output is combinational from a reset pin (own check, with its bad case)
reset-ports-check: $(SYN_BUILD)/gannet_dpd/synth.v
	mkdir -p $(BUILD)/reset_ports
	cd $(BUILD)/reset_ports && NETLIST=$(CURDIR)/tests/cases/reset_ports_bad.v TOP=gannet_dpd \
	  sta -no_init -exit $(CURDIR)/scripts/check_reset_ports.tcl > bad.txt 2>&1 && \
	  { echo "reset port check passed its bad case"; exit 1; } || true
	grep -q '^FAIL rst_n reaches in_ready' $(BUILD)/reset_ports/bad.txt
	grep -q '^FAIL apb_presetn reaches apb_pready' $(BUILD)/reset_ports/bad.txt
	cd $(BUILD)/reset_ports && NETLIST=$(CURDIR)/$(SYN_BUILD)/gannet_dpd/synth.v TOP=gannet_dpd \
	  sta -no_init -exit $(CURDIR)/scripts/check_reset_ports.tcl > top.txt 2>&1 || { grep '^FAIL' top.txt; exit 1; }
	grep '^reset ports:' $(BUILD)/reset_ports/top.txt

clean:
	rm -rf $(BUILD)/*

# LAYOUT PICTURES FOR runs/ AND THE README
# PICTURE_DEF names the layout; the tile's abstract is read for the top.
PICTURE_DEF  ?= build/pnr/gannet_dpd/results/asap7/gannet_dpd/base/3_place.def
PICTURE_PNG  ?= runs/gannet_dpd_placed.png
PICTURE_LEFS ?= build/pnr/dpd_tile_views/dpd_tile.lef

.PHONY: picture
picture:
	test -s $(PICTURE_DEF)
	rm -f $(PICTURE_PNG)
	DEF=$(abspath $(PICTURE_DEF)) PNG=$(abspath $(PICTURE_PNG)) LEFS="$(abspath $(PICTURE_LEFS))" FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	test -s $(PICTURE_PNG)
include scripts/own_checks.mk
include scripts/power_table.mk
include scripts/hold_buffers.mk
