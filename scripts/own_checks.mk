# OWN CHECKS BEYOND THE SIGN-OFF
OWNCHECK         := $(BUILD)/owncheck
OWNCHECK_TILE    := $(BUILD)/pnr/dpd_tile/results/asap7/dpd_tile/base
OWNCHECK_TOP     := $(BUILD)/pnr/gannet_dpd/results/asap7/gannet_dpd/base
OWNCHECK_TILES   := u_tile_0 u_tile_1 u_tile_2 u_tile_3
OWNCHECK_TIMEOUT ?= 3600
OWNCHECK_JOBS    ?= 2

OWNCHECK_TILE_NETLIST ?= $(OWNCHECK_TILE)/6_final.v
OWNCHECK_TILE_SPEF    ?= $(OWNCHECK_TILE)/6_final.spef
OWNCHECK_TILE_DEF     ?= $(OWNCHECK_TILE)/6_final.def
OWNCHECK_TOP_NETLIST  ?= $(OWNCHECK_TOP)/6_final.v
OWNCHECK_TOP_SPEF     ?= $(OWNCHECK_TOP)/6_final.spef
OWNCHECK_TOP_DEF      ?= $(OWNCHECK_TOP)/6_final.def
OWNCHECK_WORKLOAD_LOG ?= $(BUILD)/sim/logs/test=workload.log

# sta runs one thread a session, and at most OWNCHECK_JOBS sessions run side by side.
OWNCHECK_STA := timeout $(OWNCHECK_TIMEOUT) sta -no_init -no_splash -threads 1 -exit

.PHONY: own-checks flat-timing port-clocks level-figures own-checks-bad

# The two timing checks each keep OWNCHECK_JOBS sessions busy, so they never run side by side.
own-checks: level-figures port-clocks flat-timing scan-paths scan-paths-bad grid-vias
.NOTPARALLEL: own-checks

# SHELL HELPERS
# require: fail, naming every missing file, before any session starts.
# complete: a report must exist, hold each section and end with its END line.
# figure: print one FIGURE of a report, failing on a missing or unreadable value.
define OWNCHECK_HELPERS
require() { check=$$1; shift; missing=""; for file; do test -s "$$file" || missing="$$missing $$file"; done; \
  test -z "$$missing" || { echo "FAIL $$check: missing input$$missing"; return 1; }; }; \
complete() { report=$$1; marker=$$2; shift 2; test -s "$$report" || { echo "FAIL $$report: no report"; return 1; }; \
  for section; do grep -q "^SECTION $$section\$$" "$$report" || { echo "FAIL $$report: no $$section section"; return 1; }; done; \
  grep -q "^END $$marker\$$" "$$report" || { echo "FAIL $$report: cut short before END $$marker"; return 1; }; }; \
figure() { value=$$(sed -n "s/^FIGURE $$2 //p" "$$1"); \
  [[ "$$value" =~ ^-?[0-9]+(\.[0-9]+)?$$ ]] || { echo "FAIL $$1: figure $$2 unreadable ('$$value')" >&2; return 1; }; \
  echo "$$value"; }
endef

# LIBRARIES
# The tile's flow settings name the standard cells of each corner (LVT, RVT and SLVT) and the tile's
# macros; the top adds its register file. The top's own list would add the tile's Liberty view.
$(OWNCHECK)/liberty_%.txt: flow/dpd_tile/config.mk
	mkdir -p $(@D)
	corner=$$(echo $* | sed 's/^ss$$/SLOW/; s/^ff$$/FAST/'); \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/dpd_tile/config.mk \
	  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/$(OWNCHECK)/flow print-$${corner}_LIB_FILES \
	  | sed -n 's/^[A-Z_]*LIB_FILES: //p' | tr ' ' '\n' | sed '/^$$/d' > $@.tmp
	echo $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib >> $@.tmp
	test $$(grep -c "_$$(echo $* | tr a-z A-Z)_nldm" $@.tmp) -eq 15 || { echo "unexpected libraries:"; cat $@.tmp; exit 1; }
	for file in $$(cat $@.tmp); do test -s $$file || { echo "missing library $$file"; exit 1; }; done
	mv $@.tmp $@

# FLAT TIMING
# Both levels' routed netlists, the top's SPEF and the tile's once for each copy, in each mode at SS
# and FF, one corner a session. A report passes when it is complete, every net with a load is
# annotated, every register is clocked and no setup or hold slack is negative.
FLAT_RUNS     := func_ss func_ff shift_ss shift_ff capture_ss capture_ff
FLAT_SECTIONS := inputs annotation slack setup_paths hold_paths
FLAT_INPUTS    = $(OWNCHECK_TILE_NETLIST) $(OWNCHECK_TILE_SPEF) $(OWNCHECK_TOP_NETLIST) $(OWNCHECK_TOP_SPEF)

FLAT_SESSION = mode=$${1%_*}; corner=$${1\#*_}; \
  MODE=$$mode CORNER=$$corner LIBERTY="$$(cat $(OWNCHECK)/liberty_$$corner.txt)" \
  NETLISTS="$(OWNCHECK_TILE_NETLIST) $(OWNCHECK_TOP_NETLIST)" DESIGN=gannet_dpd SPEF=$(OWNCHECK_TOP_SPEF) \
  BLOCK_SPEF=$(OWNCHECK_TILE_SPEF) BLOCK_INSTANCES="$(OWNCHECK_TILES)" BLOCK_SDC=constraints/dpd_tile.sdc \
  SDC=constraints/gannet_dpd.sdc REPORT=$(OWNCHECK)/flat/$$1.rpt \
  $(OWNCHECK_STA) scripts/flat_timing.tcl > $(OWNCHECK)/flat/$$1.log 2>&1 \
  || { echo "flat timing $$1 failed ($(OWNCHECK)/flat/$$1.log):"; grep -E "^(Error|FAIL)" $(OWNCHECK)/flat/$$1.log | head -5; exit 1; }

# $(1): reports to judge
define flat_judge
$(OWNCHECK_HELPERS); failed=0; \
printf '%-26s %13s %13s %13s %13s\n' report setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps; \
for report in $(1); do \
  complete $$report flat_timing $(FLAT_SECTIONS) || { failed=1; continue; }; \
  values=""; for name in setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated_drivers unclocked_registers; do \
    value=$$(figure $$report $$name) || { failed=1; continue 2; }; values="$$values $$value"; done; \
  set -- $$values; \
  printf '%-26s %13s %13s %13s %13s\n' $$(basename $$report) $$1 $$2 $$3 $$4; \
  awk -v setup=$$1 -v hold=$$3 'BEGIN { exit !(setup < 0 || hold < 0) }' \
    && { echo "FAIL $$report: negative slack (setup $$1 ps, hold $$3 ps)"; failed=1; }; \
  [ $$5 = 0 ] || { echo "FAIL $$report: $$5 drivers with loads and no parasitics"; failed=1; }; \
  [ $$6 = 0 ] || { echo "FAIL $$report: $$6 registers that no clock reaches"; failed=1; }; \
done; \
[ $$failed = 0 ]
endef

flat-timing: $(OWNCHECK)/liberty_ss.txt $(OWNCHECK)/liberty_ff.txt
	@$(OWNCHECK_HELPERS); require flat-timing $(FLAT_INPUTS) constraints/gannet_dpd.sdc constraints/dpd_tile.sdc
	mkdir -p $(OWNCHECK)/flat
	rm -f $(OWNCHECK)/flat/*.rpt $(OWNCHECK)/flat/*.log
	printf '%s\n' $(FLAT_RUNS) | xargs -P $(OWNCHECK_JOBS) -n 1 $(SHELL) -c '$(FLAT_SESSION)' session || true
	@$(call flat_judge,$(addprefix $(OWNCHECK)/flat/,$(addsuffix .rpt,$(FLAT_RUNS))))
	@echo "flat timing: worst paths in $(OWNCHECK)/flat/MODE_CORNER.rpt"

# CLOCK ARRIVALS
# A figure, not a check: the flat design of the flat timing, in the functional mode at FF and SS, with
# the clock's earliest arrival at every register and its summary by module, and the offset between the
# top's core registers and the tiles' registers (hold on paths from a tile into the top follows it). A
# summary fails on a missing, cut-short or unread arrival file; clock-arrivals-bad shows that it does.
CLOCK_ARRIVAL_RUNS := func_ff func_ss
CLOCK_ARRIVALS     := $(PYTHON) scripts/clock_arrivals.py

CLOCK_ARRIVAL_SESSION = mode=$${1%_*}; corner=$${1\#*_}; \
  MODE=$$mode CORNER=$$corner LIBERTY="$$(cat $(OWNCHECK)/liberty_$$corner.txt)" \
  NETLISTS="$(OWNCHECK_TILE_NETLIST) $(OWNCHECK_TOP_NETLIST)" DESIGN=gannet_dpd SPEF=$(OWNCHECK_TOP_SPEF) \
  BLOCK_SPEF=$(OWNCHECK_TILE_SPEF) BLOCK_INSTANCES="$(OWNCHECK_TILES)" BLOCK_SDC=constraints/dpd_tile.sdc \
  SDC=constraints/gannet_dpd.sdc ARRIVALS=$(OWNCHECK)/arrivals/$$1.tsv \
  $(OWNCHECK_STA) scripts/clock_arrivals.tcl > $(OWNCHECK)/arrivals/$$1.log 2>&1 \
  || { echo "clock arrivals $$1 failed ($(OWNCHECK)/arrivals/$$1.log):"; grep -E "^(Error|FAIL)" $(OWNCHECK)/arrivals/$$1.log | head -5; exit 1; }

.PHONY: clock-arrivals clock-arrivals-bad
clock-arrivals: $(OWNCHECK)/liberty_ss.txt $(OWNCHECK)/liberty_ff.txt
	@$(OWNCHECK_HELPERS); require clock-arrivals $(FLAT_INPUTS) constraints/gannet_dpd.sdc constraints/dpd_tile.sdc
	mkdir -p $(OWNCHECK)/arrivals
	rm -f $(OWNCHECK)/arrivals/*
	printf '%s\n' $(CLOCK_ARRIVAL_RUNS) | xargs -P $(OWNCHECK_JOBS) -n 1 $(SHELL) -c '$(CLOCK_ARRIVAL_SESSION)' session
	@set -e; for run in $(CLOCK_ARRIVAL_RUNS); do \
	  $(CLOCK_ARRIVALS) $(OWNCHECK)/arrivals/$$run.tsv > $(OWNCHECK)/arrivals/$$run.txt || { cat $(OWNCHECK)/arrivals/$$run.txt; exit 1; }; \
	  cat $(OWNCHECK)/arrivals/$$run.txt; done

# Each case must fail for its own reason: a line without an arrival, a file cut short before its end
# line, and a missing file. The good case, the first with its bad line taken out, must pass.
CLOCK_ARRIVALS_BAD := tests/cases/clock_arrivals_bad.tsv
clock-arrivals-bad:
	@mkdir -p $(BUILD)/clock_arrivals_bad
	@set -e; dir=$(BUILD)/clock_arrivals_bad; \
	  if $(CLOCK_ARRIVALS) $(CLOCK_ARRIVALS_BAD) > $$dir/unread.txt 2>&1; then echo "clock-arrivals-bad: the unread line passed"; exit 1; fi; \
	  grep -q '^FAIL clock-arrivals: .*:4: unread arrival' $$dir/unread.txt || { cat $$dir/unread.txt; echo "clock-arrivals-bad: the unread line failed for another reason"; exit 1; }; \
	  grep -v 'unknown$$' $(CLOCK_ARRIVALS_BAD) | sed 's/^# end 9 pins$$/# end 8 pins/' > $$dir/good.tsv; \
	  $(CLOCK_ARRIVALS) $$dir/good.tsv > $$dir/good.txt || { cat $$dir/good.txt; echo "clock-arrivals-bad: the good case failed"; exit 1; }; \
	  grep -q '^FIGURE tile_to_core_offset_ps 30.0$$' $$dir/good.txt || { cat $$dir/good.txt; echo "clock-arrivals-bad: the good case's offset is wrong"; exit 1; }; \
	  sed '$$d' $$dir/good.tsv > $$dir/cut.tsv; \
	  if $(CLOCK_ARRIVALS) $$dir/cut.tsv > $$dir/cut.txt 2>&1; then echo "clock-arrivals-bad: the cut file passed"; exit 1; fi; \
	  grep -q '^FAIL clock-arrivals: .*cut short' $$dir/cut.txt || { cat $$dir/cut.txt; echo "clock-arrivals-bad: the cut file failed for another reason"; exit 1; }; \
	  rm -f $$dir/absent.tsv; \
	  if $(CLOCK_ARRIVALS) $$dir/absent.tsv > $$dir/absent.txt 2>&1; then echo "clock-arrivals-bad: a missing file passed"; exit 1; fi; \
	  grep -q '^FAIL clock-arrivals: .*absent.tsv: unreadable' $$dir/absent.txt || { cat $$dir/absent.txt; echo "clock-arrivals-bad: a missing file failed for another reason"; exit 1; }
	@echo "clock-arrivals-bad: the bad cases fail as they must and the good case passes"

# SCAN PATHS ACROSS THE TILES
# The top's routed netlist with the tiles as their hand-off timing views, in shift and capture at SS and
# FF: a timed path into a tile's scan_in and out of its scan_out in both modes, and into its scan_en in
# capture (shift holds it). The bad case asks for a scan_en path in the functional mode, which holds
# scan_en, and must fail.
SCAN_PATH_RUNS    := shift_ss shift_ff capture_ss capture_ff
SCAN_PATH_SESSION  = mode=$${1%_*}; corner=$${1\#*_}; view=slow; [ $$corner != ff ] || view=fast; \
  MODE=$$mode CORNER=$$corner LIBERTY="$$(cat $(OWNCHECK)/liberty_$$corner.txt) $(TOP_TILE_VIEWS)/dpd_tile_$$view.lib" \
  NETLISTS="$(OWNCHECK_TOP_NETLIST)" DESIGN=gannet_dpd SPEF=$(OWNCHECK_TOP_SPEF) SDC=constraints/gannet_dpd.sdc \
  EXPECT="$$2" REPORT=$(OWNCHECK)/scan_paths/$$1.rpt $(OWNCHECK_STA) scripts/scan_paths.tcl > $(OWNCHECK)/scan_paths/$$1.log 2>&1

.PHONY: scan-paths scan-paths-bad
scan-paths: $(OWNCHECK)/liberty_ss.txt $(OWNCHECK)/liberty_ff.txt
	@$(OWNCHECK_HELPERS); require scan-paths $(OWNCHECK_TOP_NETLIST) $(OWNCHECK_TOP_SPEF) \
	  $(TOP_TILE_VIEWS)/dpd_tile_slow.lib $(TOP_TILE_VIEWS)/dpd_tile_fast.lib
	mkdir -p $(OWNCHECK)/scan_paths
	rm -f $(OWNCHECK)/scan_paths/*
	failed=0; for run in $(SCAN_PATH_RUNS); do \
	  expect="$$(case $$run in capture*) echo scan_in scan_out scan_en ;; *) echo scan_in scan_out ;; esac)"; \
	  $(SHELL) -c '$(SCAN_PATH_SESSION)' session $$run "$$expect" || failed=1; \
	  test -s $(OWNCHECK)/scan_paths/$$run.rpt || { echo "FAIL $$run: no report"; failed=1; continue; }; \
	  cat $(OWNCHECK)/scan_paths/$$run.rpt; \
	done; [ $$failed = 0 ]

scan-paths-bad: $(OWNCHECK)/liberty_ss.txt
	mkdir -p $(OWNCHECK)/scan_paths
	! $(SHELL) -c '$(SCAN_PATH_SESSION)' session func_ss scan_en
	grep -q '^FAIL scan_en max: no timed path' $(OWNCHECK)/scan_paths/func_ss.rpt
	@echo "scan paths fail where the mode holds scan_en, as expected"

# PORT CLOCKS
# The tile alone names its port registers. The flat top then measures its own port registers and those
# of every tile copy, at SS and FF in the functional mode. Only a missing input or an incomplete run fails.
CLOCK_SECTIONS := registers summary reference tree
CLOCK_INPUTS    = $(OWNCHECK_TILE_NETLIST) $(OWNCHECK_TILE_SPEF) $(OWNCHECK_TOP_NETLIST) $(OWNCHECK_TOP_SPEF)

CLOCK_SESSION = corner=$$1; LIBERTY="$$(cat $(OWNCHECK)/liberty_$$corner.txt)"; export LIBERTY MODE=func CORNER=$$corner; \
  NETLISTS=$(OWNCHECK_TILE_NETLIST) DESIGN=dpd_tile SPEF=$(OWNCHECK_TILE_SPEF) SDC=constraints/dpd_tile.sdc \
  REPORT=$(OWNCHECK)/clocks/tile_$$corner.rpt REGISTERS=$(OWNCHECK)/clocks/tile_registers_$$corner.txt \
  $(OWNCHECK_STA) scripts/port_clocks.tcl > $(OWNCHECK)/clocks/tile_$$corner.log 2>&1 \
  || { echo "port clocks of the tile at $$corner failed:"; grep -E "^(Error|FAIL)" $(OWNCHECK)/clocks/tile_$$corner.log | head -5; exit 1; }; \
  NETLISTS="$(OWNCHECK_TILE_NETLIST) $(OWNCHECK_TOP_NETLIST)" DESIGN=gannet_dpd SPEF=$(OWNCHECK_TOP_SPEF) \
  BLOCK_SPEF=$(OWNCHECK_TILE_SPEF) BLOCK_INSTANCES="$(OWNCHECK_TILES)" BLOCK_SDC=constraints/dpd_tile.sdc \
  BLOCK_REGISTERS=$(OWNCHECK)/clocks/tile_registers_$$corner.txt SDC=constraints/gannet_dpd.sdc \
  REPORT=$(OWNCHECK)/clocks/flat_$$corner.rpt \
  $(OWNCHECK_STA) scripts/port_clocks.tcl > $(OWNCHECK)/clocks/flat_$$corner.log 2>&1 \
  || { echo "port clocks of the flat top at $$corner failed:"; grep -E "^(Error|FAIL)" $(OWNCHECK)/clocks/flat_$$corner.log | head -5; exit 1; }

# $(1): reports to judge
define clock_judge
$(OWNCHECK_HELPERS); failed=0; \
for report in $(1); do \
  complete $$report port_clocks $(CLOCK_SECTIONS) || { failed=1; continue; }; \
  echo; head -1 $$report; sed -n '/^SECTION summary/,/^SECTION reference/p' $$report | sed '1d;$$d;/^$$/d'; \
  sed -n '/^SECTION reference/,/^END/p' $$report | sed '1d;$$d;/^$$/d;/^SECTION tree/d'; \
done; \
[ $$failed = 0 ]
endef

port-clocks: $(OWNCHECK)/liberty_ss.txt $(OWNCHECK)/liberty_ff.txt
	@$(OWNCHECK_HELPERS); require port-clocks $(CLOCK_INPUTS) constraints/gannet_dpd.sdc constraints/dpd_tile.sdc
	mkdir -p $(OWNCHECK)/clocks
	rm -f $(OWNCHECK)/clocks/*
	printf '%s\n' ss ff | xargs -P $(OWNCHECK_JOBS) -n 1 $(SHELL) -c '$(CLOCK_SESSION)' session || true
	@$(call clock_judge,$(foreach corner,ss ff,$(OWNCHECK)/clocks/tile_$(corner).rpt $(OWNCHECK)/clocks/flat_$(corner).rpt))
	@echo "port clocks: every register in $(OWNCHECK)/clocks/*.rpt"

# LEVEL FIGURES
level-figures:
	$(PYTHON) scripts/level_figures.py --tile-netlist $(OWNCHECK_TILE_NETLIST) --top-netlist $(OWNCHECK_TOP_NETLIST) \
	  --tile-def $(OWNCHECK_TILE_DEF) --top-def $(OWNCHECK_TOP_DEF) --workload-log $(OWNCHECK_WORKLOAD_LOG)

# BAD CASES
# Each check must fail on its bad inputs, for the reason named.
OWNCHECK_BAD := $(OWNCHECK)/bad

own-checks-bad: $(OWNCHECK)/liberty_ss.txt
	rm -rf $(OWNCHECK_BAD) && mkdir -p $(OWNCHECK_BAD)
	@echo "flat timing and port clocks: a missing SPEF stops the run before any session"
	@! ( $(OWNCHECK_HELPERS); require flat-timing $(OWNCHECK_TILE_NETLIST) tests/cases/owncheck_missing.spef ) \
	  > $(OWNCHECK_BAD)/flat_missing.txt
	grep -q '^FAIL flat-timing: missing input.* tests/cases/owncheck_missing.spef' $(OWNCHECK_BAD)/flat_missing.txt
	! env LIBERTY="$$(cat $(OWNCHECK)/liberty_ss.txt)" NETLISTS=$(OWNCHECK_TILE_NETLIST) DESIGN=dpd_tile \
	  SPEF=tests/cases/owncheck_missing.spef SDC=constraints/dpd_tile.sdc MODE=func CORNER=ss \
	  REPORT=$(OWNCHECK_BAD)/flat.rpt $(OWNCHECK_STA) scripts/flat_timing.tcl > $(OWNCHECK_BAD)/flat_session.txt 2>&1
	grep -q '^FAIL missing input: .*tests/cases/owncheck_missing.spef' $(OWNCHECK_BAD)/flat_session.txt
	! env LIBERTY="$$(cat $(OWNCHECK)/liberty_ss.txt)" NETLISTS=$(OWNCHECK_TILE_NETLIST) DESIGN=dpd_tile \
	  SPEF=tests/cases/owncheck_missing.spef SDC=constraints/dpd_tile.sdc MODE=func CORNER=ss \
	  REPORT=$(OWNCHECK_BAD)/clocks.rpt $(OWNCHECK_STA) scripts/port_clocks.tcl > $(OWNCHECK_BAD)/clocks_session.txt 2>&1
	grep -q '^FAIL missing input: .*tests/cases/owncheck_missing.spef' $(OWNCHECK_BAD)/clocks_session.txt
	@echo "flat timing: a report without its hold paths, and one with negative slack"
	@! ( $(call flat_judge,tests/cases/owncheck_flat_cut.rpt) ) > $(OWNCHECK_BAD)/flat_cut.txt 2>&1
	grep -q 'owncheck_flat_cut.rpt: no hold_paths section' $(OWNCHECK_BAD)/flat_cut.txt
	@! ( $(call flat_judge,tests/cases/owncheck_flat_violated.rpt) ) > $(OWNCHECK_BAD)/flat_violated.txt 2>&1
	grep -q 'owncheck_flat_violated.rpt: negative slack (setup -12.40 ps' $(OWNCHECK_BAD)/flat_violated.txt
	@echo "port clocks: a report cut short in its register table"
	@! ( $(call clock_judge,tests/cases/owncheck_clocks_cut.rpt) ) > $(OWNCHECK_BAD)/clocks_cut.txt 2>&1
	grep -q 'owncheck_clocks_cut.rpt: no summary section' $(OWNCHECK_BAD)/clocks_cut.txt
	@echo "level figures: too many SLVT cells, a full tile, a missing top layout and a slow pass"
	! $(PYTHON) scripts/level_figures.py --tile-netlist tests/cases/owncheck_slvt_tile.v \
	  --top-netlist tests/cases/owncheck_slvt_top.v --tile-def tests/cases/owncheck_full_tile.def \
	  --top-def tests/cases/owncheck_missing.def --workload-log tests/cases/owncheck_slow_pass.log \
	  > $(OWNCHECK_BAD)/figures.txt
	for item in 'slvt_share: 62.5 %' 'utilization_dpd_tile: 67.9 %' 'utilization_gannet_dpd: missing input' \
	            'pass_cycles: 2,950 cycles'; do \
	  grep -q "^FAIL $$item" $(OWNCHECK_BAD)/figures.txt || { echo "level figures passed: $$item"; exit 1; }; \
	done
	@echo "level figures: a pass time that can't be read"
	! $(PYTHON) scripts/level_figures.py --tile-netlist tests/cases/owncheck_slvt_tile.v \
	  --top-netlist tests/cases/owncheck_slvt_top.v --tile-def tests/cases/owncheck_full_tile.def \
	  --top-def tests/cases/owncheck_missing.def --workload-log tests/cases/owncheck_unreadable_pass.log \
	  > $(OWNCHECK_BAD)/figures_unreadable.txt
	grep -q "^FAIL pass_cycles: unparsable line" $(OWNCHECK_BAD)/figures_unreadable.txt
	@echo "own checks fail on every bad case as expected"

# SUPPLY GRID VIAS
# Counts each level's supply vias by definition from its final DEF, and fails on a via pad whose
# width is an even multiple of its layer's minimum width (the rule that the memory pin end vias of
# the tile broke). The bad case holds one such via and must fail.
GRID_VIAS_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: grid-vias grid-vias-bad
grid-vias: grid-vias-bad
	mkdir -p $(OWNCHECK)
	$(PYTHON) scripts/grid_vias.py --lef $(GRID_VIAS_LEF) --def $(OWNCHECK_TILE_DEF) | tee $(OWNCHECK)/grid_vias_tile.txt
	$(PYTHON) scripts/grid_vias.py --lef $(GRID_VIAS_LEF) --def $(OWNCHECK_TOP_DEF) | tee $(OWNCHECK)/grid_vias_top.txt

grid-vias-bad:
	mkdir -p $(OWNCHECK)
	! $(PYTHON) scripts/grid_vias.py --lef $(GRID_VIAS_LEF) --def tests/cases/grid_vias_bad.def > $(OWNCHECK)/grid_vias_bad.txt
	grep -q '^FAIL 1 supply vias' $(OWNCHECK)/grid_vias_bad.txt
