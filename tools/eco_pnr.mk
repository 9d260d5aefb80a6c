# ROUTED ECO OF THE ARBITRATION CHANGE
# The patched arbiters go into the base's routed top as a variant of its own (FLOW_VARIANT=eco) in
# the same work folder, so that the GDS merge finds the block LEFs as for the base. The base is read
# as it stands and never written. ECO_BASE_RESULTS and ECO_BASE_CHAINS take another base, such as a
# copy, and ECO_WORK another work folder.
ECO_BASE_RESULTS ?= $(TOP_RESULTS)
ECO_BASE_ODB     ?= $(ECO_BASE_RESULTS)/6_final.odb
ECO_BASE_SDC     ?= $(ECO_BASE_RESULTS)/6_final.sdc
ECO_BASE_DEF     ?= $(ECO_BASE_RESULTS)/6_final.def
ECO_BASE_CHAINS  ?= $(TOP_REPORTS)/scan_chains.rpt
ECO_WORK         ?= $(TOP_WORK)
ECO_RESULTS      := $(ECO_WORK)/results/asap7/gannet_dpd/eco
ECO_LOGS         := $(ECO_WORK)/logs/asap7/gannet_dpd/eco
ECO_REPORTS      := $(ECO_WORK)/reports/asap7/gannet_dpd/eco
ECO_OUT          ?= $(BUILD)/eco

# CONE SYNTHESIS
# The patched arbiter alone, with the mask module kept whole. The layout takes the mask module and
# the new register's next state.
ECO_MASK_MODULE := dpd_bank_eligible
ECO_REGISTER    := total_won
ECO_CONE        := $(ECO_OUT)/cone/cone.v

$(ECO_CONE): tools/eco_synth.tcl $(ECO_CHANGED)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_HOME=$(PNR_FLOW) gatesyn tools/eco_synth.tcl $(@D) $(ECO_MASK_MODULE) $(ECO_CHANGED) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/cell_usage.txt

# THE PATCHED TOP, SYNTHESIZED WHOLE
# The reference for the ECO's equivalence and the sign-off's eco variant.
ECO_SYN := $(ECO_OUT)/syn/gannet_dpd

# The synthesis script asks for eight threads; the run is held to ECO_CORES.
ECO_CORES ?= 0-3

$(ECO_SYN)/synth.v: tools/synth.tcl constraints/gannet_dpd.sdc $(ECO_DESIGN) $(ECO_RTL_FILES)
	taskset -c $(ECO_CORES) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-synth-run

eco-synth-run:
	$(call synthesize,gannet_dpd,$(ECO_SYN),,$(ECO_RTL_FILES))

.PHONY: eco-cone eco-synth eco-synth-run eco-arbiter eco-final eco-equiv eco-equiv-spares-bad eco-count eco-count-bad eco-frozen eco-frozen-bad

eco-cone: $(ECO_CONE)
eco-synth: $(ECO_SYN)/synth.v

# THE ECO STAGE
# One run of the router's shell: the edits, the routing of the changed nets, and the repair of the
# arbitration paths (eco_repair.tcl). Its result stands in for the flow's 5_route.odb of the variant,
# from which the flow's final report and GDS are made. The log must end with its summary.
ECO_STAGE      := $(ECO_RESULTS)/5_5_eco_arbiter.odb

# The mask's loads on the lanes' total flags left 51 pins over the slew limit. The routed slew stage
# follows the ECO with repeaters of its own kind: with the base's BUFx4 (RVT) it lost 104 ps of setup and
# its guard stopped it; BUFx12f (SLVT) kept 2.2 ps.
ECO_REPEATER_CELL ?= BUFx12f_ASAP7_75t_SL
ECO_TCL        := $(addprefix flow/gannet_dpd/,eco_arbiter.tcl eco_logic.tcl eco_netlist.tcl eco_layout.tcl eco_repair.tcl)
ECO_SWAP_LIMIT  ?= 75
ECO_HOLD_LIMIT  ?= 30
ECO_HOLD_MARGIN ?= 0
# The base's own hold cells are of this master.
ECO_HOLD_CELL   ?= HB1xp67_ASAP7_75t_R

$(ECO_STAGE): $(ECO_BASE_ODB) $(ECO_BASE_SDC) $(ECO_BASE_CHAINS) $(ECO_CONE) $(ECO_TCL) flow/gannet_dpd/eco_slew.tcl flow/gannet_dpd/config.mk
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_LOGS)/5_* $(ECO_LOGS)/6_* $(ECO_REPORTS)/*
	cp $(ECO_BASE_ODB) $(ECO_RESULTS)/5_eco_base.odb
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_eco_base.sdc
	ECO_CONE=$(abspath $(ECO_CONE)) ECO_MASK_MODULE=$(ECO_MASK_MODULE) ECO_REGISTER=$(ECO_REGISTER) \
	  ECO_BASE_CHAINS=$(abspath $(ECO_BASE_CHAINS)) ECO_SWAP_LIMIT=$(ECO_SWAP_LIMIT) \
	  ECO_HOLD_LIMIT=$(ECO_HOLD_LIMIT) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	  $(call pnr_flow,gannet_dpd,$(ECO_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/gannet_dpd/eco_arbiter.tcl RUN_LOG_NAME_STEM=5_5_eco_arbiter > /dev/null
	grep -q 'FLW-0999' $(ECO_LOGS)/5_5_eco_arbiter.log || { tail -20 $(ECO_LOGS)/5_5_eco_arbiter.log; exit 1; }
	test -s $@
	cp $(ECO_RESULTS)/5_eco_base.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_INPUT=5_5_eco_arbiter.odb ECO_OUTPUT=5_6_eco_slew.odb \
	  $(call pnr_flow,gannet_dpd,$(ECO_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/gannet_dpd/eco_slew.tcl RUN_LOG_NAME_STEM=5_6_eco_slew \
	  ECO_REPEATER_CELL=$(ECO_REPEATER_CELL) ECO_ROUTE_DRC=$(ECO_REPORTS)/5_5_eco_arbiter_drc.rpt > /dev/null
	grep -q 'FLW-0967' $(ECO_LOGS)/5_6_eco_slew.log || { tail -20 $(ECO_LOGS)/5_6_eco_slew.log; exit 1; }
	grep -E 'FLW-09(6[0-9]|7[0-2])' $(ECO_LOGS)/5_6_eco_slew.log
	cp $(ECO_RESULTS)/5_6_eco_slew.odb $(ECO_RESULTS)/5_route.odb
	grep -E 'FLW-09(5[5-9]|8[5-9]|9[0-9])' $(ECO_LOGS)/5_5_eco_arbiter.log

eco-arbiter: $(ECO_STAGE)

# Final report with extraction, and the merged GDS, of the variant.
eco-final: $(ECO_STAGE)
	$(call pnr_flow,gannet_dpd,$(ECO_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=eco do-finish
	$(call pnr_flow,gannet_dpd,$(ECO_WORK),$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=eco do-gds
	test -s $(ECO_RESULTS)/6_final.def -a -s $(ECO_RESULTS)/6_final.gds -a -s $(ECO_RESULTS)/6_final.v
	$(call check_merge,$(ECO_LOGS)/6_1_merge.log)

# CELL COUNT
# Cells added, removed, resized or moved at the top, from the base's DEF and the variant's. It fails
# above ECO_CELL_LIMIT. eco-count-bad passes only when the check fails on 301 moved cells, passes at
# the limit, and fails on a missing DEF.
ECO_CELL_LIMIT ?= 300

eco-count: $(ECO_RESULTS)/6_final.def $(ECO_BASE_DEF)
	$(PYTHON) scripts/eco_cell_count.py $(ECO_BASE_DEF) $(ECO_RESULTS)/6_final.def --limit $(ECO_CELL_LIMIT) \
	  --names $(ECO_REPORTS)/eco_cells.txt | tee $(ECO_REPORTS)/eco_cell_count.txt

eco-count-bad:
	mkdir -p $(ECO_OUT)
	! $(PYTHON) scripts/eco_cell_count.py tests/cases/eco_count_base.def tests/cases/eco_count_moved.def \
	  --limit $(ECO_CELL_LIMIT) > $(ECO_OUT)/count_moved.txt
	grep -q '^FAIL eco cell count: 301 cells' $(ECO_OUT)/count_moved.txt
	$(PYTHON) scripts/eco_cell_count.py tests/cases/eco_count_base.def tests/cases/eco_count_edge.def \
	  --limit $(ECO_CELL_LIMIT) > $(ECO_OUT)/count_edge.txt
	! $(PYTHON) scripts/eco_cell_count.py tests/cases/eco_count_base.def $(ECO_OUT)/no_such.def > $(ECO_OUT)/count_missing.txt
	grep -q '^FAIL eco cell count: .*missing' $(ECO_OUT)/count_missing.txt
	@echo "cell count fails on 301 moved cells and on a missing DEF, and passes at the limit, as expected"

# FROZEN EXCEPTIONS
# The ECO revision's [frozen] table, written from the cell count's listing of this run, so that it names
# the cells of the base it is run on (signoff/eco.toml includes it). eco-frozen-bad passes only when a
# moved cell without a resize gets no exception and an unreadable listing fails.
ECO_FROZEN := $(ECO_OUT)/frozen.toml

eco-frozen: eco-count
	mkdir -p $(ECO_OUT)
	$(PYTHON) scripts/eco_frozen.py $(ECO_REPORTS)/eco_cells.txt $(BUILD)/pnr/gannet_dpd/final.def -o $(ECO_FROZEN)

eco-frozen-bad:
	mkdir -p $(ECO_OUT)
	$(PYTHON) scripts/eco_frozen.py tests/cases/eco_frozen_listing.txt base.def -o $(ECO_OUT)/frozen_case.toml
	grep -q '^except = \["u_arb_\*.total_won\*", "spare_\*", "_100_"\]$$' $(ECO_OUT)/frozen_case.toml
	! $(PYTHON) scripts/eco_frozen.py tests/cases/eco_frozen_bad_listing.txt base.def -o $(ECO_OUT)/frozen_bad.toml
	@echo "frozen exceptions leave out a cell moved without a resize and fail on an unread listing, as expected"

# EQUIVALENCE
# The variant's final netlist against the patched RTL, with the tile as a black box, scan_en held low
# and the scan outputs taken off both sides, as for the tile. Both clocks are listed.
ECO_EQ ?= $(ECO_OUT)/eq

eco-equiv: $(ECO_SYN)/synth.v $(ECO_RESULTS)/6_final.v
	rm -rf $(ECO_EQ) && mkdir -p $(ECO_EQ)/ref
	gatesyn ref --top gannet_dpd $$(sed 's/^/--lib /' $(ECO_SYN)/libs.txt) --blackbox dpd_tile \
	  --remove-port scan_out --findings $(ECO_EQ)/ref/findings.txt -o $(ECO_EQ)/ref/ref.v $(ECO_RTL_FILES) \
	  > $(ECO_EQ)/ref/ref.log 2>&1 || { cat $(ECO_EQ)/ref/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/job.py --top gannet_dpd --netlist $(ECO_RESULTS)/6_final.v --reference $(ECO_EQ)/ref/ref.v \
	  --stages $(ECO_SYN)/stages --work $(ECO_EQ) --lib-list $(ECO_SYN)/libs.txt \
	  --clock clk --clock apb_pclk --constant scan_en=0 --remove-port scan_out --wall $(EQ_WALL) --threads 4 \
	  --spare-flops '$(EQ_SPARE_FLOPS)'
	cd "$$(realpath $(ECO_EQ))" && status=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	  { grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; } && exit $$status

# The spare flops that the change leaves unused have no partner in the RTL and start free, which left
# the proof undecided on the first base with chained spares (e12). Held at scan_en = 0 they load the
# TIELO on D at their first edge, so the job puts their steady QN in their place, after checking that D
# is on a TIELO and that QN reaches scan inputs alone. The bad cases break each of those two.
EQ_SPARE_FLOPS ?= spare_\S+

eco-equiv-spares-bad:
	mkdir -p $(ECO_OUT)/eq_spares
	set -e; for case in spare_drives_logic:'reaches pins other than SI' spare_d_not_tied:'no TIELO output'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON) tools/eqcheck/job.py --top gannet_dpd --netlist tests/cases/eq_spares/$$name.v \
	      --reference tests/cases/eq_spares/ref.v --work $(ECO_OUT)/eq_spares/$$name --lib-list /dev/null \
	      --clock clk --spare-flops '$(EQ_SPARE_FLOPS)' > $(ECO_OUT)/eq_spares/$$name.log 2>&1; then \
	    echo "$$name: the spare flop check passed its bad case"; exit 1; fi; \
	  grep -q "$$message" $(ECO_OUT)/eq_spares/$$name.log || { cat $(ECO_OUT)/eq_spares/$$name.log; exit 1; }; \
	  echo "$$name: refused ($$message)"; \
	done
