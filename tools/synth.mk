# SYNTHESIS, EQUIVALENCE AND EARLY SIGN-OFF
SYN_BUILD := build/syn
EQ_BUILD  := build/eq

rtl_of = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call rtl_of,designs/dpd_tile.json)
TOP_RTL  := $(call rtl_of,design.json)

.PHONY: synth-tile synth-top synth-tile-pipes equiv-tile early-tile early-top

# One synthesis run: $(1) level, $(2) output folder, $(3) parameter words, $(4) sources.
# The folder is emptied first, so that a failed run leaves no older netlist behind.
# A constraint that synthesis could not run or that matched nothing fails the run, and so does an SLVT
# share above 35% of the cells.
synthesize = rm -rf $(2) && mkdir -p $(2) && \
  { gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; } && \
  { grep -E 'FLOW-04[0-4]' $(2)/synth.log || true; } && cat $(2)/counts.tsv && \
  { ! grep -E '\[SDC-[0-9]+\]' $(2)/synth.log || { echo "$(1): constraints not read as written"; rm -f $(2)/synth.v; exit 1; }; } && \
  { awk -F '\t' 'NR == 2 && $$7 > 35 { exit 1 }' $(2)/counts.tsv || { echo "$(1): SLVT above 35%"; rm -f $(2)/synth.v; exit 1; }; }

# TILE
$(SYN_BUILD)/dpd_tile/synth.v: tools/synth.tcl constraints/dpd_tile.sdc designs/dpd_tile.json $(TILE_RTL)
	$(call synthesize,dpd_tile,$(SYN_BUILD)/dpd_tile,,$(TILE_RTL))

synth-tile: $(SYN_BUILD)/dpd_tile/synth.v

# The pipeline count is overridden here alone, to size the tile. The netlists are not used further.
synth-tile-pipes:
	for pipes in 1 2 3; do \
	  $(call synthesize,dpd_tile,$(SYN_BUILD)/dpd_tile_pipes$$pipes,PIPES=$$pipes,$(TILE_RTL)) || exit 1; \
	done
	{ head -1 $(SYN_BUILD)/dpd_tile_pipes1/counts.tsv; \
	  for pipes in 1 2 3; do tail -1 $(SYN_BUILD)/dpd_tile_pipes$$pipes/counts.tsv; done; } > $(SYN_BUILD)/dpd_tile_pipes.tsv
	cat $(SYN_BUILD)/dpd_tile_pipes.tsv

# TOP
$(SYN_BUILD)/gannet_dpd/synth.v: tools/synth.tcl constraints/gannet_dpd.sdc design.json $(TOP_RTL)
	$(call synthesize,gannet_dpd,$(SYN_BUILD)/gannet_dpd,,$(TOP_RTL))

synth-top: $(SYN_BUILD)/gannet_dpd/synth.v

# EQUIVALENCE
# The checker refuses paths through symbolic links (build/ is one) and inputs in its own folder, so it
# runs in the real folder with its inputs copied one level below. The scan outputs are taken off the
# reference and off a copy of the netlist, and scan_en is held low, so only the functional mode is proved.
EQ_NETLIST ?= $(SYN_BUILD)/dpd_tile/synth.v
EQ_WORK    ?= $(EQ_BUILD)/dpd_tile/$(basename $(notdir $(EQ_NETLIST)))
EQ_WALL    ?= 3600
EQ_IGNORE  ?=

equiv-tile: $(SYN_BUILD)/dpd_tile/synth.v
	test -f $(EQ_NETLIST)
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/ref
	gatesyn ref --top dpd_tile $$(sed 's/^/--lib /' $(SYN_BUILD)/dpd_tile/libs.txt) \
	  --remove-port scan_out --findings $(EQ_WORK)/ref/findings.txt -o $(EQ_WORK)/ref/ref.v $(TILE_RTL) \
	  > $(EQ_WORK)/ref/ref.log 2>&1 || { cat $(EQ_WORK)/ref/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/job.py --top dpd_tile --netlist $(EQ_NETLIST) --reference $(EQ_WORK)/ref/ref.v \
	  --hints $(SYN_BUILD)/dpd_tile/hints --work $(EQ_WORK) --lib-list $(SYN_BUILD)/dpd_tile/libs.txt \
	  --clock clk --constant scan_en=0 --remove-port scan_out --wall $(EQ_WALL) \
	  $(addprefix --ignore-cell ,$(EQ_IGNORE))
	cd "$$(realpath $(EQ_WORK))" && status=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	  { grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; } && exit $$status

# EARLY SIGN-OFF
# The tile is judged on its placed DEF once place and route has written one, else on its netlist.
TILE_PLACED_DEF   ?= build/pnr/dpd_tile/results/asap7/dpd_tile/base/3_place.def
TILE_EARLY_INPUT  ?= $(or $(wildcard $(TILE_PLACED_DEF)),$(SYN_BUILD)/dpd_tile/synth.v)

TILE_SIGNOFF      ?= signoff/dpd_tile.toml
TOP_SIGNOFF       ?= signoff/gannet_dpd.toml

early-tile: $(SYN_BUILD)/dpd_tile/synth.v
	signoff run $(TILE_SIGNOFF) --early $(TILE_EARLY_INPUT)

early-top: $(SYN_BUILD)/gannet_dpd/synth.v
	signoff run $(TOP_SIGNOFF) --early $(SYN_BUILD)/gannet_dpd/synth.v
