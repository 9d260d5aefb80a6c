# SCAN SHIFT THROUGH THE ROUTED NETLISTS (Verilator)
# Every chain is traced in the netlist, held to the stitch report, then shifted in a two-state
# simulation with the platform's cell models. Results go to build/netsim.
NETSIM_DIR          := $(BUILD)/netsim
NETSIM_SEED         ?= 1
NETSIM_JOBS         ?= 2
NETSIM_TILE_NETLIST ?= $(BUILD)/pnr/dpd_tile/results/asap7/dpd_tile/base/6_final.v
NETSIM_TILE_CHAINS  ?= $(BUILD)/pnr/dpd_tile/reports/asap7/dpd_tile/base/scan_chains.rpt
NETSIM_TOP_NETLIST  ?= $(BUILD)/pnr/gannet_dpd/results/asap7/gannet_dpd/base/6_final.v
NETSIM_TOP_CHAINS   ?= $(BUILD)/pnr/gannet_dpd/reports/asap7/gannet_dpd/base/scan_chains.rpt
NETSIM_CELL_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_CELL_FILES   := $(addprefix $(NETSIM_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                         asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                         asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
NETSIM_MACROS       := $(SIM_DIR)/models/fakeram_256x128.v $(SIM_DIR)/models/fakeram_256x64.v \
                       rtl/models/dpd_fakeregfile_128x64_model.v
NETSIM_CUT_CASE     := tests/cases/netlist_scan_cut.args
NETSIM_TILE_BASES   := --base u_tile_0=0 --base u_tile_1=8 --base u_tile_2=16 --base u_tile_3=24

.PHONY: scan-shift-tile scan-shift-top netsim-always

# CELL MODELS
# The kit models RVT only. The LVT and SLVT cells share its functions, so a run-time copy renames them.
$(NETSIM_DIR)/models/asap7_cells.v: $(NETSIM_CELL_FILES)
	mkdir -p $(@D)
	cat $^ > $@.rvt
	{ cat $@.rvt; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.rvt; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $@.rvt; } > $@.tmp
	rm $@.rvt
	mv $@.tmp $@

# Verilator updates the kit's flop table with a blocking assignment, so in a chain each flop
# would see its neighbour's new value. The flops take an edge-triggered state in this copy instead.
$(NETSIM_DIR)/models/asap7_cells_2state.v: $(NETSIM_DIR)/models/asap7_cells.v
	sed 's/^\(\s*\)altos_dff (/\1cell_state u_state (/' $< > $@.tmp
	grep -q 'cell_state u_state' $@.tmp
	! grep -q '^\s*altos_dff (' $@.tmp
	mv $@.tmp $@

# INPUTS
# The stamps are rewritten only when a netlist or report changes, and fail when one is missing.
netsim_inputs = mkdir -p $(@D) && \
  for file in $(1); do test -s $$file || { echo "netlist check input $$file is missing"; exit 1; }; done && \
  sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(NETSIM_DIR)/tile/inputs.sha: netsim-always
	@$(call netsim_inputs,$(NETSIM_TILE_NETLIST) $(NETSIM_TILE_CHAINS))

$(NETSIM_DIR)/top/inputs.sha: netsim-always
	@$(call netsim_inputs,$(NETSIM_TOP_NETLIST) $(NETSIM_TOP_CHAINS) $(NETSIM_TILE_NETLIST) $(NETSIM_TILE_CHAINS))

# CHAIN PARAMETERS
NETSIM_TRACE := $(PYTHON) scripts/netlist_checks.py
NETSIM_MODEL_ARGS = --cells $(NETSIM_DIR)/models/asap7_cells.v $(addprefix --cells ,$(NETSIM_MACROS))

$(NETSIM_DIR)/tile/chains.svh: $(NETSIM_DIR)/tile/inputs.sha scripts/netlist_checks.py \
                               $(NETSIM_DIR)/models/asap7_cells.v $(NETSIM_MACROS)
	$(NETSIM_TRACE) chains --top dpd_tile --netlist $(NETSIM_TILE_NETLIST) $(NETSIM_MODEL_ARGS) \
	  --report dpd_tile=$(NETSIM_TILE_CHAINS) --table $(@D)/chains.tsv --svh $@.tmp > $(@D)/chains.log \
	  || { cat $(@D)/chains.log; exit 1; }
	mv $@.tmp $@

$(NETSIM_DIR)/top/chains.svh: $(NETSIM_DIR)/top/inputs.sha scripts/netlist_checks.py \
                              $(NETSIM_DIR)/models/asap7_cells.v $(NETSIM_MACROS)
	$(NETSIM_TRACE) chains --top gannet_dpd --netlist $(NETSIM_TOP_NETLIST) --netlist $(NETSIM_TILE_NETLIST) \
	  $(NETSIM_MODEL_ARGS) --report gannet_dpd=$(NETSIM_TOP_CHAINS) --report dpd_tile=$(NETSIM_TILE_CHAINS) \
	  $(NETSIM_TILE_BASES) --clocks clk,apb_pclk --table $(@D)/chains.tsv --svh $@.tmp > $(@D)/chains.log \
	  || { cat $(@D)/chains.log; exit 1; }
	mv $@.tmp $@

# BENCH BUILD
# $(1) folder, $(2) folder of chains.svh, $(3) defines, $(4) netlists.
# Verilator's scoped dataflow pass took seven minutes over four tiles and is turned off. The pass
# after inlining already drops every path that the held scan_en leaves dead, so the model stays small.
NETSIM_BENCH := tb/netlist/scan_shift_tb.sv tb/netlist/cell_state.v
netsim_build = mkdir -p $(1) && \
  verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --threads 1 -j $(NETSIM_JOBS) -fno-dfg-scoped -MAKEFLAGS OPT_FAST=-O0 --Mdir $(1)/obj -o scan_shift --top-module scan_shift_tb \
    -I$(2) $(3) tb/netlist/scan_shift_tb.sv $(4) $(NETSIM_DIR)/models/asap7_cells_2state.v tb/netlist/cell_state.v \
    $(NETSIM_MACROS) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# One run: $(1) folder. The log keeps the simulator's exit status on its last line.
netsim_run = status=0; timeout 300 $(1)/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+$(NETSIM_SEED) \
  +seed=$(NETSIM_SEED) > $(1)/shift.tmp 2>&1 || status=$$?; echo "exit $$status" >> $(1)/shift.tmp

# BAD CASE: ONE TILE CHAIN CUT
# A copy of the tile netlist has one SI pin tied off. The tracer must refuse it, and the bench, built
# with the intact netlist's parameters, must fail that chain and pass the others.
$(NETSIM_DIR)/tile_cut/6_final.v: $(NETSIM_DIR)/tile/chains.svh $(NETSIM_CUT_CASE)
	mkdir -p $(@D)
	$(NETSIM_TRACE) cut --top dpd_tile --netlist $(NETSIM_TILE_NETLIST) $(NETSIM_MODEL_ARGS) \
	  $$(cat $(NETSIM_CUT_CASE)) --out $@.tmp
	mv $@.tmp $@

$(NETSIM_DIR)/tile_cut/verdict.txt: $(NETSIM_DIR)/tile_cut/6_final.v $(NETSIM_BENCH) \
                                    $(NETSIM_DIR)/models/asap7_cells_2state.v $(NETSIM_MACROS)
	chain=$$(sed -n 's/.*--chain \([0-9]*\).*/\1/p' $(NETSIM_CUT_CASE)); test -n "$$chain"; \
	$(NETSIM_TRACE) chains --top dpd_tile --netlist $< $(NETSIM_MODEL_ARGS) --report dpd_tile=$(NETSIM_TILE_CHAINS) \
	  --table $(@D)/chains.tsv --svh $(@D)/chains.svh > $(@D)/chains.log \
	  && { echo "the tracer passed a cut chain"; exit 1; }; \
	grep -q "^FAIL dpd_tile chain $$chain: tied to" $(@D)/chains.log || { cat $(@D)/chains.log; exit 1; }; \
	test "$$(grep -c '^FAIL' $(@D)/chains.log)" = 1 || { cat $(@D)/chains.log; exit 1; }
	$(call netsim_build,$(@D),$(NETSIM_DIR)/tile,,$<)
	$(call netsim_run,$(@D))
	chain=$$(sed -n 's/.*--chain \([0-9]*\).*/\1/p' $(NETSIM_CUT_CASE)); \
	chains=$$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' $(NETSIM_DIR)/tile/chains.svh); \
	grep -q "^exit 0$$" $(@D)/shift.tmp && { echo "the shift bench passed a cut chain"; exit 1; }; \
	grep -q "^CHAIN $$chain FAIL" $(@D)/shift.tmp || { tail -20 $(@D)/shift.tmp; exit 1; }; \
	test "$$(grep -c '^CHAIN [0-9]* PASS' $(@D)/shift.tmp)" = $$((chains - 1)) || { tail -20 $(@D)/shift.tmp; exit 1; }; \
	{ echo "cut case: $$(head -1 $(@D)/chains.log)"; grep "^CHAIN $$chain FAIL" $(@D)/shift.tmp; } > $@
	mv $(@D)/shift.tmp $(@D)/shift.log

# TILE
$(NETSIM_DIR)/tile/shift.log: $(NETSIM_DIR)/tile/chains.svh $(NETSIM_BENCH) $(NETSIM_DIR)/models/asap7_cells_2state.v \
                              $(NETSIM_MACROS) | $(NETSIM_DIR)/tile_cut/verdict.txt
	$(call netsim_build,$(@D),$(@D),,$(NETSIM_TILE_NETLIST))
	$(call netsim_run,$(@D))
	grep -q '^exit 0$$' $(@D)/shift.tmp && grep -q '^SCAN SHIFT PASS' $(@D)/shift.tmp \
	  || { grep -E '^(CHAIN|SCAN|%Error)' $(@D)/shift.tmp; tail -3 $(@D)/shift.tmp; exit 1; }
	mv $(@D)/shift.tmp $@

scan-shift-tile: $(NETSIM_DIR)/tile/inputs.sha $(NETSIM_DIR)/tile/shift.log
	@cat $(NETSIM_DIR)/tile_cut/verdict.txt
	@cat $(NETSIM_DIR)/tile/chains.log
	@grep -E '^(CHAIN|SCAN)' $(NETSIM_DIR)/tile/shift.log

# TOP
# The top netlist holds the tiles as black boxes, so the tile netlist is read beside it.
$(NETSIM_DIR)/top/shift.log: $(NETSIM_DIR)/top/chains.svh $(NETSIM_BENCH) $(NETSIM_DIR)/models/asap7_cells_2state.v \
                             $(NETSIM_MACROS) | $(NETSIM_DIR)/tile_cut/verdict.txt
	$(call netsim_build,$(@D),$(@D),-DSCAN_TOP,$(NETSIM_TOP_NETLIST) $(NETSIM_TILE_NETLIST))
	$(call netsim_run,$(@D))
	grep -q '^exit 0$$' $(@D)/shift.tmp && grep -q '^SCAN SHIFT PASS' $(@D)/shift.tmp \
	  || { grep -E '^(CHAIN|SCAN|%Error)' $(@D)/shift.tmp; tail -3 $(@D)/shift.tmp; exit 1; }
	mv $(@D)/shift.tmp $@

scan-shift-top: $(NETSIM_DIR)/top/inputs.sha $(NETSIM_DIR)/top/shift.log
	@cat $(NETSIM_DIR)/tile_cut/verdict.txt
	@cat $(NETSIM_DIR)/top/chains.log
	@grep -E '^(CHAIN|SCAN)' $(NETSIM_DIR)/top/shift.log

# SCAN CAPTURE THROUGH THE ROUTED NETLISTS (Verilator)
# Each pattern loads a random state through the chains with scan_en and test_mode high, applies one
# capture edge of clk and apb_pclk together with scan_en low, and unloads. A second run of a bench built
# from the same netlist presets every flop to the loaded state, bypassing the chains, and clocks once
# with scan_en low. The unloaded state must equal its result flop by flop. Even patterns capture with test_mode low, as
# in the functional mode of the constraints, and odd ones with it high, so with the reset bypass on.
# The primary inputs hold one random value a pattern through load, capture and unload, with rst_n low in
# one pattern of four and apb_presetn low in another. The macros are replaced by models whose read data
# hold one random word a pattern, so neither their contents nor their timing are exercised. Flops on no
# chain (synchronizers, spares) are compared as read directly. The simulation is two-state and has no
# delays. Both runs simulate one netlist, so the check covers the order and inversions of every chain,
# the change of scan_en around the capture edge and the state that no chain reaches. A fault in the
# capture logic itself shows in both runs alike and is not found here. CAPTURE_ECO_NETLIST names the
# top netlist of an ECO revision for scan-capture-eco. A tile build takes about 2 minutes, the top's 5.
CAPTURE_TILE_NETLIST ?= $(NETSIM_TILE_NETLIST)
CAPTURE_TILE_CHAINS  ?= $(NETSIM_TILE_CHAINS)
CAPTURE_TOP_NETLIST  ?= $(NETSIM_TOP_NETLIST)
CAPTURE_TOP_CHAINS   ?= $(NETSIM_TOP_CHAINS)
CAPTURE_ECO_NETLIST  ?=
CAPTURE_PATTERNS     ?= 8
CAPTURE_JOBS         ?= 3
CAPTURE_BAD_CASE     := tests/cases/scan_capture_tied_d.args
CAPTURE_BENCH        := tb/netlist/scan_capture_tb.sv tb/netlist/scan_capture_state.v tb/netlist/scan_capture_macros.v \
                        tb/netlist/scan_capture.cpp
CAPTURE_MACRO_ARGS   := --macro fakeram_256x128 --macro fakeram_256x64 --macro fakeregfile_128x64

.PHONY: scan-capture-tile scan-capture-top scan-capture-eco scan-capture-bad

# BENCH BUILD AND RUNS
# $(1) folder, $(2) folder of chains.svh, $(3) defines, $(4) netlists.
capture_build = mkdir -p $(1) && \
  verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --threads 1 -j $(CAPTURE_JOBS) -fno-dfg-scoped -MAKEFLAGS OPT_FAST=-O0 --Mdir $(1)/obj -o scan_capture \
    --top-module scan_capture_tb -I$(2) $(3) tb/netlist/scan_capture_tb.sv $(4) \
    $(NETSIM_DIR)/models/asap7_cells_2state.v tb/netlist/scan_capture_state.v tb/netlist/scan_capture_macros.v \
    tb/netlist/scan_capture.cpp > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# $(1) binary, $(2) flop table, $(3) state file written, $(4) name of the run, $(5) scan state read (reference run).
# The log ends with the simulator's exit status.
capture_run = status=0; timeout 600 $(1) +verilator+rand+reset+2 +verilator+seed+$(NETSIM_SEED) +seed=$(NETSIM_SEED) \
  +patterns=$(CAPTURE_PATTERNS) +table=$(2) +out=$(3) $(if $(5),+scan=$(5)) > $(3:.state=.log) 2>&1 || status=$$?; \
  echo "exit $$status" >> $(3:.state=.log); \
  grep -q '^exit 0$$' $(3:.state=.log) && grep -q '^SCAN CAPTURE $(4) RUN DONE' $(3:.state=.log) \
    || { grep -E '^(FAIL|SCAN|%Error)' $(3:.state=.log); tail -3 $(3:.state=.log); exit 1; }

capture_verdict = $(NETSIM_TRACE) capture-verdict --name '$(1)' --map $(2)/flops.tsv --table $(2)/chains.tsv \
  --scan $(3)/scan.state --reference $(3)/reference.state --seed $(NETSIM_SEED) --out $(3)/result.txt

# One level: $(1) folder name, $(2) top module, $(3) its netlist, $(4) the tile netlist at the top, $(5) stitch
# reports with their module, $(6) chains arguments, $(7) defines.
define capture_level
$(NETSIM_DIR)/$(1)/inputs.sha: netsim-always
	@test -n "$(strip $(3))" || { echo "no netlist given for scan capture $(1)"; exit 1; }
	@$$(call netsim_inputs,$(3) $(4) $(foreach report,$(5),$(lastword $(subst =, ,$(report)))))

$(NETSIM_DIR)/$(1)/flops.tsv: $(NETSIM_DIR)/$(1)/inputs.sha scripts/netlist_checks.py \
                              $(NETSIM_DIR)/models/asap7_cells.v $(NETSIM_MACROS)
	$(NETSIM_TRACE) chains --top $(2) $(addprefix --netlist ,$(3) $(4)) $(NETSIM_MODEL_ARGS) \
	  $(addprefix --report ,$(5)) $(6) --table $$(@D)/chains.tsv --svh $$(@D)/chains.svh > $$(@D)/chains.log \
	  || { cat $$(@D)/chains.log; exit 1; }
	$(NETSIM_TRACE) flops --top $(2) $(addprefix --netlist ,$(3) $(4)) $(NETSIM_MODEL_ARGS) $(CAPTURE_MACRO_ARGS) \
	  --out $$@.tmp > $$(@D)/flops.log || { cat $$(@D)/flops.log; exit 1; }
	mv $$@.tmp $$@

$(NETSIM_DIR)/$(1)/obj/scan_capture: $(NETSIM_DIR)/$(1)/flops.tsv $(CAPTURE_BENCH) $(NETSIM_DIR)/models/asap7_cells_2state.v
	$$(call capture_build,$$(NETSIM_DIR)/$(1),$$(NETSIM_DIR)/$(1),$(7),$(3) $(4))

$(NETSIM_DIR)/$(1)/verdict.txt: $(NETSIM_DIR)/$(1)/obj/scan_capture | $(NETSIM_DIR)/capture_bad/verdict.txt
	rm -f $$@ $$(@D)/result.txt
	$$(call capture_run,$$<,$$(@D)/flops.tsv,$$(@D)/scan.state,SCAN)
	$$(call capture_run,$$<,$$(@D)/flops.tsv,$$(@D)/reference.state,REFERENCE,$$(@D)/scan.state)
	$$(call capture_verdict,$(2),$$(@D),$$(@D)) > /dev/null || { grep -E '^(CHAIN [0-9]+ FAIL|NO CHAIN FAIL|MISMATCH|SCAN)' $$(@D)/result.txt; exit 1; }
	cp $$(@D)/result.txt $$@
endef

TILE_CAPTURE_REPORTS := dpd_tile=$(CAPTURE_TILE_CHAINS)
TOP_CAPTURE_REPORTS  := gannet_dpd=$(CAPTURE_TOP_CHAINS) dpd_tile=$(CAPTURE_TILE_CHAINS)
TOP_CAPTURE_CHAINS   := $(NETSIM_TILE_BASES) --clocks clk,apb_pclk

$(eval $(call capture_level,capture_tile,dpd_tile,$(CAPTURE_TILE_NETLIST),,$(TILE_CAPTURE_REPORTS),,))
$(eval $(call capture_level,capture_top,gannet_dpd,$(CAPTURE_TOP_NETLIST),$(CAPTURE_TILE_NETLIST),$(TOP_CAPTURE_REPORTS),$(TOP_CAPTURE_CHAINS),-DSCAN_TOP))
$(eval $(call capture_level,capture_eco,gannet_dpd,$(CAPTURE_ECO_NETLIST),$(CAPTURE_TILE_NETLIST),$(TOP_CAPTURE_REPORTS),$(TOP_CAPTURE_CHAINS),-DSCAN_TOP))

# BAD CASE: ONE TILE FLOP WITH ITS D PIN TIED
# The broken copy runs the scan side with the intact netlist's flop table. Its reference run is the intact
# netlist's bench, since a reference built from the copy would share the fault. The verdict must fail that
# one flop's chain and no other, and name no other flop.
$(NETSIM_DIR)/capture_bad/6_final.v: $(NETSIM_DIR)/capture_tile/flops.tsv $(CAPTURE_BAD_CASE)
	mkdir -p $(@D)
	$(NETSIM_TRACE) tie --top dpd_tile --netlist $(CAPTURE_TILE_NETLIST) $(NETSIM_MODEL_ARGS) \
	  $$(cat $(CAPTURE_BAD_CASE)) --out $@.tmp > $(@D)/tie.txt || { cat $(@D)/tie.txt; exit 1; }
	mv $@.tmp $@

$(NETSIM_DIR)/capture_bad/obj/scan_capture: $(NETSIM_DIR)/capture_bad/6_final.v $(CAPTURE_BENCH) \
                                            $(NETSIM_DIR)/models/asap7_cells_2state.v
	$(call capture_build,$(NETSIM_DIR)/capture_bad,$(NETSIM_DIR)/capture_tile,,$<)

$(NETSIM_DIR)/capture_bad/verdict.txt: $(NETSIM_DIR)/capture_bad/obj/scan_capture $(NETSIM_DIR)/capture_tile/obj/scan_capture
	rm -f $@ $(@D)/result.txt
	$(call capture_run,$<,$(NETSIM_DIR)/capture_tile/flops.tsv,$(@D)/scan.state,SCAN)
	$(call capture_run,$(NETSIM_DIR)/capture_tile/obj/scan_capture,$(NETSIM_DIR)/capture_tile/flops.tsv,$(@D)/reference.state,REFERENCE,$(@D)/scan.state)
	$(call capture_verdict,dpd_tile with one D pin tied,$(NETSIM_DIR)/capture_tile,$(@D)) > /dev/null \
	  && { echo "the capture check passed a tied D pin"; exit 1; } || true
	chain=$$(sed -n 's/.*--chain \([0-9]*\).*/\1/p' $(CAPTURE_BAD_CASE)); test -n "$$chain"; \
	flop=$$(sed -n 's/.*(\(.*\)) tied to.*/\1/p' $(@D)/tie.txt); test -n "$$flop"; \
	chains=$$(grep -c '^CHAIN [0-9]* ' $(@D)/result.txt); \
	grep -q "^CHAIN $$chain FAIL" $(@D)/result.txt || { cat $(@D)/result.txt; exit 1; }; \
	test "$$(grep -c '^CHAIN [0-9]* PASS' $(@D)/result.txt)" = $$((chains - 1)) || { cat $(@D)/result.txt; exit 1; }; \
	grep -q '^MISMATCH' $(@D)/result.txt || { cat $(@D)/result.txt; exit 1; }; \
	! grep '^MISMATCH' $(@D)/result.txt | grep -vF " $$flop (" || { cat $(@D)/result.txt; exit 1; }; \
	{ echo "tied-D case: $$(cat $(@D)/tie.txt)"; grep -E "^CHAIN $$chain FAIL|^SCAN CAPTURE" $(@D)/result.txt; } > $@

scan-capture-bad: $(NETSIM_DIR)/capture_tile/inputs.sha $(NETSIM_DIR)/capture_bad/verdict.txt
	@cat $(NETSIM_DIR)/capture_bad/verdict.txt

scan-capture-tile: $(NETSIM_DIR)/capture_tile/inputs.sha $(NETSIM_DIR)/capture_tile/verdict.txt
	@cat $(NETSIM_DIR)/capture_bad/verdict.txt
	@cat $(NETSIM_DIR)/capture_tile/verdict.txt

scan-capture-top: $(NETSIM_DIR)/capture_top/inputs.sha $(NETSIM_DIR)/capture_top/verdict.txt
	@cat $(NETSIM_DIR)/capture_bad/verdict.txt
	@cat $(NETSIM_DIR)/capture_top/verdict.txt

scan-capture-eco: $(NETSIM_DIR)/capture_eco/inputs.sha $(NETSIM_DIR)/capture_eco/verdict.txt
	@cat $(NETSIM_DIR)/capture_bad/verdict.txt
	@cat $(NETSIM_DIR)/capture_eco/verdict.txt
