# SYNTHESIS, EQUIVALENCE AND EARLY SIGN-OFF
SYN_BUILD := build/syn
EQ_BUILD  := build/eq

rtl_of = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call rtl_of,designs/dpd_tile.json)
TOP_RTL  := $(call rtl_of,design.json)

.PHONY: synth-tile synth-top synth-tile-pipes equiv-tile early-tile early-top synth-top-frozen-bad splice-bad \
        equiv-top equiv-top-bad

# One synthesis run: $(1) level, $(2) output folder, $(3) parameter words, $(4) sources, $(5) a command
# that the run goes under, such as taskset.
# The folder is emptied first, so that a failed run leaves no older netlist behind.
# A constraint that synthesis could not run or that matched nothing fails the run, and so does an SLVT
# share above 35% of the cells.
synthesize = rm -rf $(2) && mkdir -p $(2) && \
  { $(5) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; } && \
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
# The top's netlist is release 1.2's with the cones that the RTL changed since then spliced in. The
# arbitration ECO is tuned to release 1.2's netlist: on a whole synthesis of changed RTL every cone was
# rebuilt, and the ECO took 399 cells against 274 and missed setup by 33 ps. Release 1.2's netlist is
# rebuilt from the RTL of its commit and must match it to the byte.
TOP_FROZEN_COMMIT := 01596b9
TOP_FROZEN_SHA256 := b32e38f8ba5823a1efb33b462cb73d8e15dd6dcba69e61931024a6f94756d5b1
TOP_FROZEN        := $(SYN_BUILD)/gannet_dpd_frozen
TOP_FROZEN_RTL    := $(SYN_BUILD)/gannet_dpd_frozen_rtl
TOP_WHOLE         := $(SYN_BUILD)/gannet_dpd_whole
TOP_SYN           := $(SYN_BUILD)/gannet_dpd

# The synthesis script asks for eight threads; the top's runs are held to TOP_CORES.
TOP_CORES ?= 0-3

frozen_sources = $$($(PYTHON) -c 'import json, sys; \
  print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1))

# A netlist that is not release 1.2's is moved aside, so that no later make takes it as built.
check_frozen = { echo "$(TOP_FROZEN_SHA256)  $(1)" | sha256sum --check --status || \
  { mv $(1) $(1).rejected; echo "$(1): sha256 $$(sha256sum $(1).rejected | cut -c1-16)..., not release 1.2's $(TOP_FROZEN_SHA256)"; exit 1; }; }

$(TOP_FROZEN)/synth.v: tools/synth.tcl constraints/gannet_dpd.sdc
	git cat-file -e $(TOP_FROZEN_COMMIT)^{commit} 2>/dev/null || \
	  { echo "synth-top: commit $(TOP_FROZEN_COMMIT) (release 1.2) is not in this clone; fetch its full history"; exit 1; }
	rm -rf $(TOP_FROZEN_RTL) && mkdir -p $(TOP_FROZEN_RTL)
	git archive $(TOP_FROZEN_COMMIT) design.json rtl | tar -x -C $(TOP_FROZEN_RTL)
	$(call synthesize,gannet_dpd,$(TOP_FROZEN),,$(call frozen_sources,$(TOP_FROZEN_RTL)),taskset -c $(TOP_CORES))
	$(call check_frozen,$@)

$(TOP_WHOLE)/synth.v: tools/synth.tcl constraints/gannet_dpd.sdc design.json $(TOP_RTL)
	$(call synthesize,gannet_dpd,$(TOP_WHOLE),,$(TOP_RTL),taskset -c $(TOP_CORES))

# The register record and the library list are the frozen run's, which hold for the spliced netlist
# once both runs agree on them (register names without the suffix that synthesis gives them). The
# frozen run's reports of timing and cell usage stay in its own folder, since they don't hold for the splice.
register_sources = sed -E 's/\$$_[A-Z0-9_]+_\t/\t/' $(1)

# Registers that the RTL added since release 1.2, which the splice brings in whole: the commit handshake's
# state around resets, the synchronizers that carry the APB side's acknowledge and the APB reset into the
# core, the step base that a retaken commit restarts from, and the flag that has the next pass load the
# defaults after a core reset. A name covers every bit of a vector.
TOP_ADDED_REGISTERS := u_cdc.commit_armed u_cdc.commit_queued u_cdc.commit_retake \
                       u_cdc.u_commit_echo_sync.stage1 u_cdc.u_commit_echo_sync.stage2 \
                       u_cdc.u_apb_rst_sync.stage1 u_cdc.u_apb_rst_sync.stage2 \
                       u_cdc.commit_settle u_cdc.rst_last u_distributor.step_base u_distributor.defaults_due
empty :=
space := $(empty) $(empty)
added_rows = '^($(subst $(space),|,$(subst .,\.,$(strip $(TOP_ADDED_REGISTERS)))))(\[[0-9]+\])?\t'
added_row = '^$(subst .,\.,$(1))(\[[0-9]+\])?\t'

$(TOP_SYN)/synth.v: $(TOP_FROZEN)/synth.v $(TOP_WHOLE)/synth.v scripts/netlist_splice.py
	rm -rf $(@D) && mkdir -p $(@D)
	cmp -s $(TOP_FROZEN)/libs.txt $(TOP_WHOLE)/libs.txt || { echo "synth-top: the two runs read different libraries"; exit 1; }
	cmp -s <($(call register_sources,$(TOP_FROZEN)/registers.tsv)) \
	  <($(call register_sources,$(TOP_WHOLE)/registers.tsv) | grep -v -P $(added_rows)) || \
	  { echo "synth-top: the register records of the two runs differ beyond the added registers"; exit 1; }
	$(foreach name,$(TOP_ADDED_REGISTERS),grep -q -P $(call added_row,$(name)) $(TOP_WHOLE)/registers.tsv || \
	  { echo "synth-top: the added register $(name) is not in the new run's record"; exit 1; };)
	$(PYTHON) scripts/netlist_splice.py --frozen $(TOP_FROZEN)/synth.v --frozen-counts $(TOP_FROZEN)/counts.tsv \
	  --new $(TOP_WHOLE)/synth.v --lib-list $(TOP_FROZEN)/libs.txt --output $@.part --counts $(@D)/counts.tsv \
	  $(addprefix --add-register ,$(TOP_ADDED_REGISTERS)) > $(@D)/splice.txt || { cat $(@D)/splice.txt; exit 1; }
	cp $(TOP_FROZEN)/libs.txt $(@D)/
	{ cat $(TOP_FROZEN)/registers.tsv; grep -P $(added_rows) $(TOP_WHOLE)/registers.tsv; } > $(@D)/registers.tsv
	cat $(@D)/splice.txt $(@D)/counts.tsv
	mv $@.part $@

synth-top: $(TOP_SYN)/synth.v

# The frozen check must refuse release 1.2's netlist with one cell of another master.
TOP_FROZEN_BAD := $(SYN_BUILD)/gannet_dpd_frozen_bad

synth-top-frozen-bad: $(TOP_FROZEN)/synth.v
	rm -rf $(TOP_FROZEN_BAD) && mkdir -p $(TOP_FROZEN_BAD)
	sed '0,/INVx1_ASAP7_75t_R/s//INVx2_ASAP7_75t_R/' $(TOP_FROZEN)/synth.v > $(TOP_FROZEN_BAD)/synth.v
	! cmp -s $(TOP_FROZEN)/synth.v $(TOP_FROZEN_BAD)/synth.v
	if ( $(call check_frozen,$(TOP_FROZEN_BAD)/synth.v) ) > $(TOP_FROZEN_BAD)/check.log 2>&1; then \
	  echo "synth-top-frozen-bad: the changed netlist passed as release 1.2's"; exit 1; fi
	grep -q "not release 1.2's" $(TOP_FROZEN_BAD)/check.log && test -f $(TOP_FROZEN_BAD)/synth.v.rejected
	@echo "synth-top-frozen-bad: the frozen check refused a netlist with one cell changed, as it must"

# The splice must fail on an unread line, a register that the frozen netlist lacks and no list names (twice),
# a leaf that it does not drive and a listed register that the new netlist does not add, and pass a small
# change of one cone and a listed added register.
SPLICE_CASES := tests/cases/netlist_splice
SPLICE_BAD   := $(SYN_BUILD)/splice_cases
splice_case = $(PYTHON) scripts/netlist_splice.py --frozen $(SPLICE_CASES)/frozen.v \
  --frozen-counts $(SPLICE_CASES)/frozen_counts.tsv --new $(SPLICE_CASES)/new_$(1).v --lib-list $(SPLICE_BAD)/libs.txt \
  --output $(SPLICE_BAD)/$(or $(3),$(1)).v --counts $(SPLICE_BAD)/$(or $(3),$(1)).tsv $(2) > $(SPLICE_BAD)/$(or $(3),$(1)).log 2>&1

splice-bad:
	rm -rf $(SPLICE_BAD) && mkdir -p $(SPLICE_BAD)
	ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{INVBUF,SEQ,SIMPLE}_RVT_SS_nldm_*.lib* > $(SPLICE_BAD)/libs.txt
	set -e; for entry in unreadable:'cannot read' extra_register:'registers of the new netlist not in the frozen one' \
	    unmatched_leaf:'reads cell:u_block/q.0., which the frozen netlist lacks'; do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  if $(call splice_case,$$name); then echo "splice-bad: the $$name case passed"; exit 1; fi; \
	  grep -q "^FAIL netlist splice: .*$$message" $(SPLICE_BAD)/$$name.log || \
	    { cat $(SPLICE_BAD)/$$name.log; echo "splice-bad: the $$name case failed for another reason"; exit 1; }; \
	  test ! -e $(SPLICE_BAD)/$$name.v; \
	done
	if $(call splice_case,extra_register,--add-register other,named_elsewhere); then \
	  echo "splice-bad: an added register that the list does not name passed"; exit 1; fi
	grep -q "^FAIL netlist splice: registers of the new netlist not in the frozen one" $(SPLICE_BAD)/named_elsewhere.log
	if $(call splice_case,extra_register,--add-register third --add-register fourth,listed_absent); then \
	  echo "splice-bad: a listed register that the new netlist lacks passed"; exit 1; fi
	grep -q "^FAIL netlist splice: --add-register fourth: no register that the new netlist adds" $(SPLICE_BAD)/listed_absent.log
	$(call splice_case,good) || { cat $(SPLICE_BAD)/good.log; exit 1; }
	grep -q '^pins re-coned: 1$$' $(SPLICE_BAD)/good.log && grep -q '^  OR2x2_ASAP7_75t_R 1$$' $(SPLICE_BAD)/good.log
	$(call splice_case,extra_register,--add-register third,added_register) || { cat $(SPLICE_BAD)/added_register.log; exit 1; }
	grep -q '^registers added: 1$$' $(SPLICE_BAD)/added_register.log && grep -q '^cells spliced: 6$$' $(SPLICE_BAD)/added_register.log
	@echo "splice-bad: the splice failed its five bad cases and passed the good one and a listed added register, as it must"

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

# The top against its RTL, as the ECO revision's: the tiles are black boxes, both clocks are listed and
# the frozen run's stages are the hints. The control rule is dropped, since the registers are free
# and the top has two clocks.
TOP_EQ_NETLIST ?= $(TOP_SYN)/synth.v
TOP_EQ_WORK    ?= $(EQ_BUILD)/gannet_dpd/$(notdir $(patsubst %/,%,$(dir $(TOP_EQ_NETLIST))))

top_equivalence = rm -rf $(2) && mkdir -p $(2)/ref && \
  { gatesyn ref --top gannet_dpd $$(sed 's/^/--lib /' $(TOP_SYN)/libs.txt) --blackbox dpd_tile \
      --remove-port scan_out --findings $(2)/ref/findings.txt -o $(2)/ref/ref.v $(TOP_RTL) \
      > $(2)/ref/ref.log 2>&1 || { cat $(2)/ref/ref.log; exit 1; }; } && \
  $(PYTHON) tools/eqcheck/job.py --top gannet_dpd --netlist $(1) --reference $(2)/ref/ref.v \
    --stages $(TOP_FROZEN)/stages --work $(2) --lib-list $(TOP_SYN)/libs.txt --clock clk --clock apb_pclk \
    --constant scan_en=0 --remove-port scan_out --no-control-rule --wall $(EQ_WALL) --threads 4 && \
  cd "$$(realpath $(2))" && status=0 && \
  { taskset -c $(TOP_CORES) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
  { grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; }

equiv-top: $(TOP_SYN)/synth.v
	test -f $(TOP_EQ_NETLIST)
	$(call top_equivalence,$(TOP_EQ_NETLIST),$(TOP_EQ_WORK)) && exit $$status

# A splice that keeps error_q's old cone must be found different (exit 1, not an open proof).
TOP_EQ_BAD := $(SYN_BUILD)/gannet_dpd_bad

equiv-top-bad: $(TOP_SYN)/synth.v
	rm -rf $(TOP_EQ_BAD) && mkdir -p $(TOP_EQ_BAD)
	$(PYTHON) scripts/netlist_splice.py --frozen $(TOP_FROZEN)/synth.v --frozen-counts $(TOP_FROZEN)/counts.tsv \
	  --new $(TOP_WHOLE)/synth.v --lib-list $(TOP_FROZEN)/libs.txt --output $(TOP_EQ_BAD)/synth.v \
	  --counts $(TOP_EQ_BAD)/counts.tsv $(addprefix --add-register ,$(TOP_ADDED_REGISTERS)) \
	  $$(cat tests/cases/netlist_splice/keep_old.args) > $(TOP_EQ_BAD)/splice.txt \
	  || { cat $(TOP_EQ_BAD)/splice.txt; exit 1; }
	grep -q 'error_q/D.0.  kept old' $(TOP_EQ_BAD)/splice.txt
	$(call top_equivalence,$(TOP_EQ_BAD)/synth.v,$(EQ_BUILD)/gannet_dpd/bad) && \
	  if [ $$status != 1 ]; then echo "equiv-top-bad: exit $$status, where the bad splice must be found different"; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_BUILD)/gannet_dpd/bad/eqcheck.out
	@echo "equiv-top-bad: the splice that keeps error_q's old cone was found different, as it must"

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
