# CONTROL OUTPUTS AFTER RESET, FOUR-STATE, ON THE ROUTED NETLISTS (Poppy)
# The netlist starts from X with the kit's cell models, timing off. After the resets every control
# output must be known. Paths and cell models come from scripts/netlist_checks.mk.
ifndef NETSIM_DIR
$(error tools/netlist_x.mk needs scripts/netlist_checks.mk included before it)
endif

NETLIST_X_THREADS ?= 2
NETLIST_X_FLOAT   := tests/cases/netlist_x_float.args
NETLIST_X_NORESET := tests/cases/netlist_x_noreset.args

.PHONY: netlist-x-tile netlist-x-top

# One run: $(1) folder, $(2) name, $(3) netlists, $(4) extra words. The log ends with the exit status.
netlist_x_run = mkdir -p $(1) && \
  printf '%s\n' tb/netlist/reset_x_tb.sv $(3) $(NETSIM_DIR)/models/asap7_cells.v $(NETSIM_MACROS) > $(1)/$(2).f && \
  { command -v poppy > /dev/null || { echo "poppy not found"; exit 1; }; } && \
  status=0 && { timeout 600 poppy sim -f $(1)/$(2).f --top reset_x_tb -nospecify --seed $(NETSIM_SEED) \
    --threads $(NETLIST_X_THREADS) $(4) > $(1)/$(2).log 2>&1 || status=$$?; } && \
  echo "exit $$status" >> $(1)/$(2).log

netlist_x_pass = grep -q '^exit 0$$' $(1) && grep -q '^RESET X PASS' $(1) || { tail -8 $(1); exit 1; }
netlist_x_fail = ! grep -q '^exit 0$$' $(1) && grep -q 'RESET X FAIL' $(1) && grep -q '^UNKNOWN' $(1) \
  || { echo "bad case passed: $(1)"; tail -8 $(1); exit 1; }

NETLIST_X_SOURCES := tb/netlist/reset_x_tb.sv $(NETSIM_DIR)/models/asap7_cells.v $(NETSIM_MACROS)

$(NETSIM_DIR)/x_tile/inputs.sha: netsim-always
	@$(call netsim_inputs,$(NETSIM_TILE_NETLIST))

$(NETSIM_DIR)/x_top/inputs.sha: netsim-always
	@$(call netsim_inputs,$(NETSIM_TOP_NETLIST) $(NETSIM_TILE_NETLIST))

# TILE
# Bad cases: the driver of one control output left undriven, and a start with no reset.
$(NETSIM_DIR)/x_tile/float.v: $(NETSIM_DIR)/x_tile/inputs.sha $(NETLIST_X_FLOAT) scripts/netlist_checks.py \
                              $(NETSIM_DIR)/models/asap7_cells.v $(NETSIM_MACROS)
	mkdir -p $(@D)
	$(NETSIM_TRACE) float --top dpd_tile --netlist $(NETSIM_TILE_NETLIST) $(NETSIM_MODEL_ARGS) \
	  $$(cat $(NETLIST_X_FLOAT)) --out $@.tmp > $(@D)/float.txt
	mv $@.tmp $@

$(NETSIM_DIR)/x_tile/verdict.txt: $(NETSIM_DIR)/x_tile/inputs.sha $(NETSIM_DIR)/x_tile/float.v $(NETLIST_X_SOURCES) \
                                  $(NETLIST_X_NORESET)
	$(call netlist_x_run,$(@D),float,$(NETSIM_DIR)/x_tile/float.v,)
	$(call netlist_x_fail,$(@D)/float.log)
	$(call netlist_x_run,$(@D),noreset,$(NETSIM_TILE_NETLIST),$$(cat $(NETLIST_X_NORESET)))
	$(call netlist_x_fail,$(@D)/noreset.log)
	$(call netlist_x_run,$(@D),tile,$(NETSIM_TILE_NETLIST),)
	$(call netlist_x_pass,$(@D)/tile.log)
	{ echo "float case: $$(cat $(@D)/float.txt), $$(grep -m1 'RESET X FAIL' $(@D)/float.log | sed 's/.*RESET X FAIL //')"; \
	  echo "no-reset case: $$(grep -m1 'RESET X FAIL' $(@D)/noreset.log | sed 's/.*RESET X FAIL //')"; \
	  grep '^RESET X PASS' $(@D)/tile.log; } > $@

netlist-x-tile: $(NETSIM_DIR)/x_tile/inputs.sha $(NETSIM_DIR)/x_tile/verdict.txt
	@cat $(NETSIM_DIR)/x_tile/verdict.txt

# TOP
# The top netlist holds the tiles as black boxes, so the tile netlist is read beside it.
$(NETSIM_DIR)/x_top/verdict.txt: $(NETSIM_DIR)/x_top/inputs.sha $(NETLIST_X_SOURCES) $(NETLIST_X_NORESET) \
                                 | $(NETSIM_DIR)/x_tile/verdict.txt
	$(call netlist_x_run,$(@D),noreset,$(NETSIM_TOP_NETLIST) $(NETSIM_TILE_NETLIST),+define+X_TOP $$(cat $(NETLIST_X_NORESET)))
	$(call netlist_x_fail,$(@D)/noreset.log)
	$(call netlist_x_run,$(@D),top,$(NETSIM_TOP_NETLIST) $(NETSIM_TILE_NETLIST),+define+X_TOP)
	$(call netlist_x_pass,$(@D)/top.log)
	{ echo "no-reset case: $$(grep -m1 'RESET X FAIL' $(@D)/noreset.log | sed 's/.*RESET X FAIL //')"; \
	  grep '^RESET X PASS' $(@D)/top.log; } > $@

netlist-x-top: $(NETSIM_DIR)/x_top/inputs.sha $(NETSIM_DIR)/x_top/verdict.txt
	@cat $(NETSIM_DIR)/x_top/verdict.txt
