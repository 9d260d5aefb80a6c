# REVISIONS
# REV picks the revision that a target builds: base is the frozen RTL, eco the patched copy.
REV ?= base
ifeq ($(filter base eco,$(REV)),)
$(error REV is base or eco, not '$(REV)')
endif

ECO_BUILD     := $(BUILD)/eco
ECO_RTL       := $(ECO_BUILD)/rtl
ECO_PATCH     := eco/dpd_bank_arbiter.patch
ECO_MODULES   := eco/dpd_bank_eligible.sv
ECO_DESIGN    := $(ECO_BUILD)/design.json
ECO_CHANGED   := $(ECO_RTL)/dpd_bank_eligible.sv $(ECO_RTL)/dpd_bank_arbiter.sv
ECO_RTL_FILES := $(patsubst rtl/dpd_bank_arbiter.sv,$(ECO_CHANGED),$(RTL_FILES))

REV_RTL_FILES := $(if $(filter eco,$(REV)),$(ECO_RTL_FILES),$(RTL_FILES))
REV_DESIGN    := $(if $(filter eco,$(REV)),$(ECO_DESIGN),design.json)

.PHONY: eco-rtl check-eco-patch-bad

# PATCHED COPY
# A hunk that lands at an offset or with fuzz means the frozen file is not the one the patch was
# written against, so it fails like a rejected hunk.
apply_eco_patch = rm -rf $(2)/rtl $(2)/patch.log && mkdir -p $(2) && cp -r rtl $(2)/rtl && \
  { patch -d $(2) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(1) > $(2)/patch.log 2>&1 \
    || { cat $(2)/patch.log; echo "$(1): does not apply"; exit 1; }; } && \
  { ! grep -Ei 'offset|fuzz|reject|hunk .*failed' $(2)/patch.log || { echo "$(1): does not apply cleanly"; exit 1; }; }

$(ECO_DESIGN): design.json $(RTL_FILES) $(ECO_PATCH) $(ECO_MODULES) eco/eco.mk
	rm -f $@
	$(call apply_eco_patch,$(ECO_PATCH),$(ECO_BUILD))
	cp $(ECO_MODULES) $(ECO_RTL)/
	verilator --lint-only -Wall --top-module dpd_bank_arbiter $(ECO_CHANGED) > $(ECO_BUILD)/lint_arbiter.log 2>&1 \
	  || { cat $(ECO_BUILD)/lint_arbiter.log; exit 1; }

	# The kit's models carry specify blocks and a timescale, which the frozen files do not.
	verilator --lint-only -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module gannet_dpd $(ECO_RTL_FILES) \
	  rtl/models/dpd_fakeregfile_128x64_model.v $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(ECO_BUILD)/lint_top.log 2>&1 \
	  || { cat $(ECO_BUILD)/lint_top.log; exit 1; }

	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  arbiter = design["files"].index("rtl/dpd_bank_arbiter.sv"); \
	  design["files"][arbiter:arbiter + 1] = sys.argv[1:]; \
	  design["bench"]["defines"] = ["DPD_REV_ECO"]; \
	  json.dump(design, open("$@.part", "w"), indent=2); \
	  open("$@.part", "a").write("\n")' $(ECO_CHANGED)
	mv $@.part $@
	touch $(ECO_CHANGED)

$(ECO_CHANGED): $(ECO_DESIGN)
	test -f $@

eco-rtl: $(ECO_DESIGN)

# The bad case is the patch with its last hunk moved three lines down. It must be refused.
check-eco-patch-bad:
	if ( $(call apply_eco_patch,eco/bad/dpd_bank_arbiter_offset.patch,$(ECO_BUILD)/bad) ); then \
	  echo "the patch check passed its bad case"; exit 1; fi
	grep -qi offset $(ECO_BUILD)/bad/patch.log
	echo "the patch check refused its bad case"
