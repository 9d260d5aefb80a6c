comma := ,

# REVISIONS
# REV picks the revision that a target builds: base is the frozen RTL, eco the patched copy, and metal
# the eco copy with the sticky status patch on top.
REV ?= base
ifeq ($(filter base eco metal,$(REV)),)
$(error REV is base, eco or metal, not '$(REV)')
endif

ECO_BUILD     := $(BUILD)/eco
ECO_RTL       := $(ECO_BUILD)/rtl
ECO_PATCH     := eco/dpd_bank_arbiter.patch
ECO_MODULES   := eco/dpd_bank_eligible.sv
ECO_DESIGN    := $(ECO_BUILD)/design.json
ECO_CHANGED   := $(ECO_RTL)/dpd_bank_eligible.sv $(ECO_RTL)/dpd_bank_arbiter.sv $(ECO_RTL)/gannet_dpd.sv
ECO_RTL_FILES := $(patsubst rtl/gannet_dpd.sv,$(ECO_RTL)/gannet_dpd.sv,\
                 $(patsubst rtl/dpd_bank_arbiter.sv,$(ECO_RTL)/dpd_bank_eligible.sv $(ECO_RTL)/dpd_bank_arbiter.sv,$(RTL_FILES)))

# METAL REVISION
# The second patch applies to the ECO revision's copy and changes only the files it names.
METAL_BUILD     := $(BUILD)/metal
METAL_RTL       := $(METAL_BUILD)/rtl
METAL_PATCH     := eco/dpd_status_sticky.patch
METAL_DESIGN    := $(METAL_BUILD)/design.json
METAL_NAMES     := gannet_dpd dpd_apb_regs dpd_cdc dpd_pass_ctrl
METAL_CHANGED   := $(foreach name,$(METAL_NAMES),$(METAL_RTL)/$(name).sv)
METAL_RTL_FILES := $(foreach file,$(ECO_RTL_FILES),\
                   $(if $(filter $(METAL_NAMES),$(basename $(notdir $(file)))),$(METAL_RTL)/$(notdir $(file)),$(file)))

REV_RTL_FILES := $(if $(filter metal,$(REV)),$(METAL_RTL_FILES),$(if $(filter eco,$(REV)),$(ECO_RTL_FILES),$(RTL_FILES)))
REV_DESIGN    := $(if $(filter metal,$(REV)),$(METAL_DESIGN),$(if $(filter eco,$(REV)),$(ECO_DESIGN),design.json))

.PHONY: eco-rtl metal-rtl check-eco-patch-bad

# PATCHED COPY
# A hunk that lands at an offset or with fuzz means the frozen file is not the one the patch was
# written against, so it fails like a rejected hunk.
apply_eco_patch = rm -rf $(2)/rtl $(2)/patch.log && mkdir -p $(2) && cp -r $(or $(3),rtl) $(2)/rtl && \
  { patch -d $(2) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(1) > $(2)/patch.log 2>&1 \
    || { cat $(2)/patch.log; echo "$(1): does not apply"; exit 1; }; } && \
  { ! grep -Ei 'offset|fuzz|reject|hunk .*failed' $(2)/patch.log || { echo "$(1): does not apply cleanly"; exit 1; }; }

# The kit's models carry specify blocks and a timescale, which the frozen files do not.
lint_top = verilator --lint-only -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module gannet_dpd $(1) \
  rtl/models/dpd_fakeregfile_128x64_model.v $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v \
  $(KIT_MODELS) > $(2)/lint_top.log 2>&1 || { cat $(2)/lint_top.log; exit 1; }

# The revision's design description: design.json with its own sources and the bench's defines.
write_design = $(PYTHON) -c 'import json, sys; \
  design = json.load(open("design.json")); \
  design["files"] = sys.argv[2:]; \
  design["bench"]["defines"] = sys.argv[1].split(","); \
  json.dump(design, open("$@.part", "w"), indent=2); \
  open("$@.part", "a").write("\n")' $(1) $(2) && mv $@.part $@

$(ECO_DESIGN): design.json $(RTL_FILES) $(ECO_PATCH) $(ECO_MODULES) eco/eco.mk
	rm -f $@
	$(call apply_eco_patch,$(ECO_PATCH),$(ECO_BUILD))
	cp $(ECO_MODULES) $(ECO_RTL)/
	verilator --lint-only -Wall --top-module dpd_bank_arbiter $(ECO_RTL)/dpd_bank_eligible.sv $(ECO_RTL)/dpd_bank_arbiter.sv > $(ECO_BUILD)/lint_arbiter.log 2>&1 \
	  || { cat $(ECO_BUILD)/lint_arbiter.log; exit 1; }

	$(call lint_top,$(ECO_RTL_FILES),$(ECO_BUILD))

	$(call write_design,DPD_REV_ECO,$(ECO_RTL_FILES))
	touch $(ECO_CHANGED)

$(ECO_CHANGED): $(ECO_DESIGN)
	test -f $@

eco-rtl: $(ECO_DESIGN)

$(METAL_DESIGN): $(ECO_DESIGN) $(METAL_PATCH) eco/eco.mk
	rm -f $@
	$(call apply_eco_patch,$(METAL_PATCH),$(METAL_BUILD)/base,$(ECO_RTL))
	rm -rf $(METAL_RTL) && mkdir -p $(METAL_RTL)
	cp $(addprefix $(METAL_BUILD)/base/rtl/,$(addsuffix .sv,$(METAL_NAMES))) $(METAL_RTL)/
	$(call lint_top,$(METAL_RTL_FILES),$(METAL_BUILD))
	$(call write_design,DPD_REV_ECO$(comma)DPD_REV_METAL,$(METAL_RTL_FILES))
	touch $(METAL_CHANGED)

$(METAL_CHANGED): $(METAL_DESIGN)
	test -f $@

metal-rtl: $(METAL_DESIGN)

# The bad case is the patch with its last hunk moved three lines down. It must be refused.
check-eco-patch-bad:
	if ( $(call apply_eco_patch,eco/bad/dpd_bank_arbiter_offset.patch,$(ECO_BUILD)/bad) ); then \
	  echo "the patch check passed its bad case"; exit 1; fi
	grep -qi offset $(ECO_BUILD)/bad/patch.log
	echo "the patch check refused its bad case"
