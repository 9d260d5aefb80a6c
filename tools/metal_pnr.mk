# METAL-ONLY ECO OF THE STATUS REGISTER
# The metal revision goes into the ECO revision's routed top as a variant of its own
# (FLOW_VARIANT=metal) in the same work folder, so that the GDS merge finds the block LEFs as for
# the base. The ECO revision is read as it stands and never written. METAL_CHANGE names the edit
# script: the status change by default, or flow/gannet_dpd/metal_standin.tcl, which proves the
# routing on a base without the status islands and changes no function.
METAL_BASE_RESULTS ?= $(ECO_RESULTS)
METAL_BASE_CHAINS  ?= $(ECO_REPORTS)/scan_chains.rpt
METAL_VARIANT      ?= metal
METAL_RESULTS      := $(ECO_WORK)/results/asap7/gannet_dpd/$(METAL_VARIANT)
METAL_LOGS         := $(ECO_WORK)/logs/asap7/gannet_dpd/$(METAL_VARIANT)
METAL_REPORTS      := $(ECO_WORK)/reports/asap7/gannet_dpd/$(METAL_VARIANT)
METAL_CHANGE       ?= flow/gannet_dpd/metal_status.tcl

# Changed nets route on M2 to M5 only; M6 and above keep every shape.
METAL_HELD_LAYER ?= M6
METAL_TOP_LAYER  ?= M5

# THE METAL REVISION, SYNTHESIZED WHOLE
# The reference for the metal stage's equivalence and the sign-off's metal variant.
METAL_SYN := $(METAL_BUILD)/syn/gannet_dpd

$(METAL_SYN)/synth.v: tools/synth.tcl constraints/gannet_dpd.sdc $(METAL_DESIGN) $(METAL_RTL_FILES)
	taskset -c $(ECO_CORES) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-synth-run

metal-synth-run:
	$(call synthesize,gannet_dpd,$(METAL_SYN),,$(METAL_RTL_FILES))

.PHONY: metal-synth metal-synth-run metal-stage metal-final metal-equiv metal-frozen-bad

metal-synth: $(METAL_SYN)/synth.v

# THE METAL STAGE
# Three sessions of the router's shell: the edits by odb (metal_edit.tcl with METAL_CHANGE), the
# changed nets routed in a scratch session from the edited DEF with every other net held as
# special wires (metal_route.tcl), and the routes spliced into the edited DEF (metal_splice.tcl),
# whose database stands in for the flow's 5_route.odb of the variant. Each log must end with its
# summary.
METAL_STAGE := $(METAL_RESULTS)/5_route.odb
METAL_TCL   := $(addprefix flow/gannet_dpd/,metal_edit.tcl metal_route.tcl metal_splice.tcl)

metal_run = $(call pnr_flow,gannet_dpd,$(ECO_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=$(METAL_VARIANT) run \
  RUN_SCRIPT=$(CURDIR)/flow/gannet_dpd/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
  METAL_CHANGE=$(abspath $(METAL_CHANGE)) METAL_SHUT_IN=$(METAL_SHUT_IN) METAL_HELD_LAYER=$(METAL_HELD_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
  > /dev/null; grep -q '$(3)' $(METAL_LOGS)/$(2).log || { grep -E 'ERROR|Error' $(METAL_LOGS)/$(2).log | head; \
  tail -5 $(METAL_LOGS)/$(2).log; exit 1; }

# Rounds of edits and routing, each leaving out the spares whose pins the held wires shut in.
METAL_ROUNDS   ?= 8
# Calls of the detailed router within a round, while the violations fall.
METAL_ROUTE_CALLS ?= 4
METAL_SHUT_IN  := $(METAL_RESULTS)/5_8_metal_shut_in.txt
metal_run_route = $(call pnr_flow,gannet_dpd,$(ECO_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=$(METAL_VARIANT) run \
  RUN_SCRIPT=$(CURDIR)/flow/gannet_dpd/metal_route.tcl RUN_LOG_NAME_STEM=5_8_metal_route \
  METAL_SHUT_IN=$(METAL_SHUT_IN) METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_ROUTE_CALLS=$(METAL_ROUTE_CALLS) > /dev/null || true

$(METAL_STAGE): $(METAL_BASE_RESULTS)/6_final.odb $(METAL_BASE_RESULTS)/6_final.sdc $(METAL_CHANGE) $(METAL_TCL)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	rm -f $(METAL_RESULTS)/5_* $(METAL_RESULTS)/6_* $(METAL_LOGS)/5_* $(METAL_LOGS)/6_* $(METAL_REPORTS)/*
	cp $(METAL_BASE_RESULTS)/6_final.odb $(METAL_RESULTS)/5_metal_base.odb
	cp $(METAL_BASE_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_metal_base.sdc
	for round in $$(seq $(METAL_ROUNDS)); do \
	  $(call metal_run,metal_edit,5_7_metal_edit,FLW-0919); \
	  $(metal_run_route); \
	  if grep -q 'FLW-0939' $(METAL_LOGS)/5_8_metal_route.log; then break; fi; \
	  grep -q 'FLW-0934' $(METAL_LOGS)/5_8_metal_route.log || { grep -E 'ERROR|Error' $(METAL_LOGS)/5_8_metal_route.log | head; exit 1; }; \
	  grep 'FLW-0934' $(METAL_LOGS)/5_8_metal_route.log; \
	done
	grep -q 'FLW-0939' $(METAL_LOGS)/5_8_metal_route.log || { echo "metal stage: pins still shut in after $(METAL_ROUNDS) rounds"; exit 1; }
	$(call metal_run,metal_splice,5_9_metal_splice,FLW-0949)
	cp $(METAL_RESULTS)/5_metal_base.sdc $(METAL_RESULTS)/5_route.sdc
	grep -hE 'FLW-09(19|21|31|39|49)' $(METAL_LOGS)/5_7_metal_edit.log $(METAL_LOGS)/5_8_metal_route.log \
	  $(METAL_LOGS)/5_9_metal_splice.log
	test -s $@

metal-stage: $(METAL_STAGE)

# Final report with extraction, and the merged GDS, of the variant. The scan chains are the ECO
# revision's, since no flop changes.
metal-final: $(METAL_STAGE)
	$(call pnr_flow,gannet_dpd,$(ECO_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=$(METAL_VARIANT) do-finish
	$(call pnr_flow,gannet_dpd,$(ECO_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=$(METAL_VARIANT) do-gds
	test -s $(METAL_RESULTS)/6_final.def -a -s $(METAL_RESULTS)/6_final.gds -a -s $(METAL_RESULTS)/6_final.v \
	  -a -s $(METAL_RESULTS)/6_final.spef
	$(call check_merge,$(METAL_LOGS)/6_1_merge.log)
	cp $(METAL_BASE_CHAINS) $(METAL_REPORTS)/scan_chains.rpt
	cat $(METAL_REPORTS)/metal_change.rpt

# EQUIVALENCE
# The variant's final netlist against the metal RTL, set up as for the ECO revision.
METAL_EQ ?= $(METAL_BUILD)/eq

metal-equiv: $(METAL_SYN)/synth.v $(METAL_RESULTS)/6_final.v
	rm -rf $(METAL_EQ) && mkdir -p $(METAL_EQ)/ref
	gatesyn ref --top gannet_dpd $$(sed 's/^/--lib /' $(METAL_SYN)/libs.txt) --blackbox dpd_tile \
	  --remove-port scan_out --findings $(METAL_EQ)/ref/findings.txt -o $(METAL_EQ)/ref/ref.v $(METAL_RTL_FILES) \
	  > $(METAL_EQ)/ref/ref.log 2>&1 || { cat $(METAL_EQ)/ref/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/job.py --top gannet_dpd --netlist $(METAL_RESULTS)/6_final.v --reference $(METAL_EQ)/ref/ref.v \
	  --stages $(METAL_SYN)/stages --work $(METAL_EQ) --lib-list $(METAL_SYN)/libs.txt \
	  --clock clk --clock apb_pclk --constant scan_en=0 --remove-port scan_out --wall $(EQ_WALL) --threads 4 \
	  --spare-flops '$(EQ_SPARE_FLOPS)'
	cd "$$(realpath $(METAL_EQ))" && status=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	  { grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; } && exit $$status

# FROZEN TABLE, BAD CASES
# Two layouts made from the variant's final DEF: one cell moved by a site (metal_bad_moved), and one
# M6 wire of a net that the change leaves alone moved by a track (metal_bad_m6). The sign-off's
# frozen check of the metal variant must fail base_layers on the first and layer M6 on the second.
METAL_BAD := $(ECO_WORK)/results/asap7/gannet_dpd/metal_bad

metal-frozen-bad: $(METAL_RESULTS)/6_final.def $(METAL_DESIGN)
	set -e; for case in moved m6; do \
	  mkdir -p $(METAL_BAD)_$$case $(BUILD)/signoff; \
	  awk -f tests/cases/metal_frozen_$$case.awk $(METAL_RESULTS)/6_final.def > $(METAL_BAD)_$$case/6_final.def; \
	  ! signoff run signoff/gannet_dpd.toml -D variant=metal -D metal_variant=metal_bad_$$case --only frozen -v \
	    --out $(BUILD)/signoff/metal-frozen-$$case > $(BUILD)/signoff/metal-frozen-$$case.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR) +frozen|^ +(fail|pass) (base_layers|layer/M6)|^figures' $(BUILD)/signoff/metal-frozen-$$case.log; \
	done
	grep -q '^ *fail base_layers' $(BUILD)/signoff/metal-frozen-moved.log
	grep -q '^ *pass layer/M6' $(BUILD)/signoff/metal-frozen-moved.log
	grep -q '^ *fail layer/M6' $(BUILD)/signoff/metal-frozen-m6.log
	grep -q '^ *pass base_layers' $(BUILD)/signoff/metal-frozen-m6.log
	@echo "metal-frozen-bad: the frozen table fails a moved cell and a moved M6 wire, as it must"
