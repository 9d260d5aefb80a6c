# THE BENCH IN THE FOUR-STATE SIMULATOR (Poppy)
# Every run of tb/runs.txt on the revision that REV picks, with the same sources, probes and run-time
# memory models as `make sim`, in build/poppy or build/poppy-eco. A run passes when the simulator exits 0
# and the bench's last verdict is BENCH PASS.
POPPY_DIR     := $(BUILD)/poppy$(REV_SUFFIX)
POPPY_THREADS ?= 2

.PHONY: sim-4state
$(POPPY_DIR)/files.f: $(REV_RTL_FILES) $(TB_FILES) $(TB_PROBES) $(TB_MODELS)
	mkdir -p $(@D)
	printf '%s\n' $(addprefix -D,$(REV_DEFINES)) $(REV_RTL_FILES) $(TB_MODELS) \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TB_FILES) $(TB_PROBES) > $@

sim-4state: $(POPPY_DIR)/files.f
	@command -v poppy >/dev/null || { echo "poppy not found"; exit 1; }
	mkdir -p $(POPPY_DIR)/logs
	failed=0; while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  status=0; timeout 300 poppy sim -f $(POPPY_DIR)/files.f --top gannet_dpd_tb --threads $(POPPY_THREADS) \
	    $$args +period_ns=0.9375 > $(POPPY_DIR)/logs/$$name.log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POPPY_DIR)/logs/$$name.log | tail -1); \
	  echo "$(REV) $$name: exit $$status, $${verdict:-no verdict} $$(grep '^FIGURE' $(POPPY_DIR)/logs/$$name.log | tr '\n' ' ')"; \
	  [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < tb/runs.txt; [ $$failed = 0 ]
