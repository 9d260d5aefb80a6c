# HOLD BUFFERS BY CAUSE
HOLD_BUFFERS          := $(PYTHON) scripts/hold_buffers.py
HOLD_BUFFERS_CASES    := $(BUILD)/hold_buffers
HOLD_BUFFERS_BAD      := tests/cases/hold_buffers_bad
HOLD_BUFFERS_TILE_LEF ?= $(BUILD)/pnr/dpd_tile_final/dpd_tile.lef
HOLD_BUFFERS_TSV      ?= $(basename $(OUT)).tsv

.PHONY: hold-buffers hold-buffers-bad

# The top's DEF places the tiles, whose pins come from the tile's abstract.
hold-buffers:
	@test -n "$(LEVEL)" && test -n "$(DEF)" && test -n "$(OUT)" \
	  || { echo "FAIL hold-buffers: give LEVEL=<dpd_tile or gannet_dpd> DEF=<routed DEF> OUT=<file>"; exit 1; }
	@mkdir -p $(dir $(OUT)) $(dir $(HOLD_BUFFERS_TSV))
	@$(if $(FLOW_HOME),FLOW_HOME=$(FLOW_HOME)) $(HOLD_BUFFERS) $(LEVEL) $(DEF) \
	  $(if $(filter gannet_dpd,$(LEVEL)),--lef $(HOLD_BUFFERS_TILE_LEF)) --tsv $(HOLD_BUFFERS_TSV) > $(OUT).tmp \
	  || { cat $(OUT).tmp; rm -f $(OUT).tmp; exit 1; }
	@mv $(OUT).tmp $(OUT)
	@sed -n '/^SECTION classes/,/^total/p' $(OUT)

# Each bad case must fail for its own reason: a hold buffer with no driver, a chain that loops and a
# master that no LEF holds. The first case with its buffer driven must then pass, as others.
hold-buffers-bad:
	@mkdir -p $(HOLD_BUFFERS_CASES)
	@set -e; for entry in no_driver:'hold1.*no driver' loop:'hold1: the chain loops' unknown_master:'unknown master.*BUFx2_ASAP7_75t_Q'; do \
	  name=$${entry%%:*}; message=$${entry#*:}; log=$(HOLD_BUFFERS_CASES)/$$name.log; \
	  if $(HOLD_BUFFERS) dpd_tile $(HOLD_BUFFERS_BAD)/$$name.def > $$log 2>&1; then \
	    echo "hold-buffers-bad: the $$name case passed"; exit 1; fi; \
	  grep -q "^FAIL .*$$message" $$log || { cat $$log; echo "hold-buffers-bad: the $$name case failed for another reason"; exit 1; }; \
	done
	@rm -f $(HOLD_BUFFERS_CASES)/absent.def
	@if $(HOLD_BUFFERS) dpd_tile $(HOLD_BUFFERS_CASES)/absent.def > $(HOLD_BUFFERS_CASES)/absent.log 2>&1; then \
	  echo "hold-buffers-bad: a missing DEF passed"; exit 1; fi
	@grep -q '^FAIL .*absent.def: unreadable' $(HOLD_BUFFERS_CASES)/absent.log \
	  || { cat $(HOLD_BUFFERS_CASES)/absent.log; echo "hold-buffers-bad: a missing DEF failed for another reason"; exit 1; }
	@sed -e 's/- open_input ( hold1 A )/- open_input ( launch QN ) ( hold1 A )/' -e 's/( launch QN ) ( launch D )/( capture QN ) ( launch D )/' \
	  $(HOLD_BUFFERS_BAD)/no_driver.def > $(HOLD_BUFFERS_CASES)/driven.def
	@$(HOLD_BUFFERS) dpd_tile $(HOLD_BUFFERS_CASES)/driven.def > $(HOLD_BUFFERS_CASES)/driven.log 2>&1 \
	  || { cat $(HOLD_BUFFERS_CASES)/driven.log; echo "hold-buffers-bad: the driven case failed"; exit 1; }
	@grep -Eq '^others +1 ' $(HOLD_BUFFERS_CASES)/driven.log && grep -q '^END hold_buffers' $(HOLD_BUFFERS_CASES)/driven.log \
	  || { cat $(HOLD_BUFFERS_CASES)/driven.log; echo "hold-buffers-bad: the driven case is classed wrongly"; exit 1; }
	@echo "hold-buffers-bad: the bad cases fail as they must and the driven case passes"
