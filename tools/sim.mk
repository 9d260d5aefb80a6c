# THE BENCH IN THE FOUR-STATE SIMULATOR (Poppy)
# Every run of tb/runs.txt, with the same sources and run-time memory models as `make sim`.
# A run passes when the simulator exits 0 and the bench's last verdict is BENCH PASS.
POPPY_DIR     := $(BUILD)/poppy
POPPY_THREADS ?= 2

.PHONY: sim-4state
$(POPPY_DIR)/files.f: $(RTL_FILES) $(TB_FILES) rtl/models/dpd_fakeregfile_128x64_model.v \
                      $(SIM_DIR)/models/fakeram_256x128.v $(SIM_DIR)/models/fakeram_256x64.v
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) rtl/models/dpd_fakeregfile_128x64_model.v \
	  $(SIM_DIR)/models/fakeram_256x128.v $(SIM_DIR)/models/fakeram_256x64.v \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TB_FILES) > $@

sim-4state: $(POPPY_DIR)/files.f
	@command -v poppy >/dev/null || { echo "poppy not found"; exit 1; }
	mkdir -p $(POPPY_DIR)/logs
	failed=0; while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  status=0; timeout 300 poppy sim -f $(POPPY_DIR)/files.f --top gannet_dpd_tb --threads $(POPPY_THREADS) \
	    $$args +period_ns=0.9375 > $(POPPY_DIR)/logs/$$name.log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POPPY_DIR)/logs/$$name.log | tail -1); \
	  echo "$$name: exit $$status, $${verdict:-no verdict} $$(grep '^FIGURE' $(POPPY_DIR)/logs/$$name.log | tr '\n' ' ')"; \
	  [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < tb/runs.txt; [ $$failed = 0 ]
