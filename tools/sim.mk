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
	  $(KIT_MODELS) $(TB_FILES) $(TB_PROBES) > $@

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

# BAD CASES OF THE BENCH'S OWN CHECKS
# Each line of tb/bad/cases.txt gives a fault (a patch on a copy of the revision's RTL, or none), the
# revision of the RTL and of the bench's rule, whether the probes are built in, a run and a message. The run must
# fail and print the message. The metal revision's copy holds only the files that its patch changes, so a
# fault on it patches one of those.
BAD_DIR := $(BUILD)/poppy-bad

.PHONY: sim-4state-bad
sim-4state-bad: $(TB_FILES) $(TB_PROBES) $(TB_MODELS) $(ECO_DESIGN) $(METAL_DESIGN)
	@command -v poppy >/dev/null || { echo "poppy not found"; exit 1; }
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	failed=0; number=0; while read -r fault rtl rule probes run message; do \
	  number=$$((number + 1)); dir=$(BAD_DIR)/$$number-$$fault; mkdir -p $$dir; \
	  case $$rtl in \
	    base)  files="$(RTL_FILES)"; source=rtl; moved="s|^rtl/|$$dir/rtl/|";; \
	    eco)   files="$(ECO_RTL_FILES)"; source=$(ECO_RTL); moved="s|^rtl/|$$dir/rtl/|; s|^$(ECO_RTL)/|$$dir/rtl/|";; \
	    metal) files="$(METAL_RTL_FILES)"; source=$(METAL_RTL); moved="s|^$(METAL_RTL)/|$$dir/rtl/|";; \
	    *)     echo "$$fault: no revision $$rtl"; exit 1;; \
	  esac; \
	  if [ $$fault != - ]; then \
	    cp -r $$source $$dir/rtl; \
	    patch -d $$dir -p1 --forward --batch --fuzz=0 < tb/bad/$$fault.patch > $$dir/patch.log 2>&1 \
	      || { cat $$dir/patch.log; exit 1; }; \
	    files=$$(printf '%s\n' $$files | sed "$$moved"); \
	  fi; \
	  { [ $$rule = eco ] && echo -DDPD_REV_ECO; [ $$rule = metal ] && printf '%s\n' -DDPD_REV_ECO -DDPD_REV_METAL; \
	    printf '%s\n' $$files $(TB_MODELS) \
	      $(KIT_MODELS) $(TB_FILES); \
	    [ $$probes = yes ] && echo $(TB_PROBES); true; } > $$dir/files.f; \
	  status=0; timeout 300 poppy sim -f $$dir/files.f --top gannet_dpd_tb --threads $(POPPY_THREADS) \
	    $$run +period_ns=0.9375 > $$dir/run.log 2>&1 || status=$$?; \
	  where="$$fault, $$rtl RTL, $$rule rule, probes $$probes, $$run"; \
	  if [ $$status = 0 ] || grep -q '^BENCH PASS' $$dir/run.log; then echo "$$where: passed"; failed=1; \
	  elif ! grep -qF -- "$$message" $$dir/run.log; then echo "$$where: failed without '$$message'"; failed=1; \
	  else echo "$$where: failed with '$$message'"; fi; \
	done < <(grep -v '^#' tb/bad/cases.txt); [ $$failed = 0 ]
