# WORKLOAD POWER BY CELL CLASS AND UNIT
POWER_TABLE := $(PYTHON) scripts/power_table.py
POWER_CASES := $(BUILD)/power_table
POWER_TSV   ?= $(basename $(OUT)).tsv

.PHONY: power-table power-table-bad

power-table:
	@test -n "$(DIR)" && test -n "$(OUT)" || { echo "FAIL power-table: give DIR=<sign-off folder> and OUT=<file>"; exit 1; }
	$(POWER_TABLE) $(DIR) $(if $(BASELINE),--baseline $(BASELINE)) $(if $(RUN),--run '$(RUN)') \
	  $(if $(BASELINE_RUN),--baseline-run '$(BASELINE_RUN)') --out $(OUT) --tsv $(POWER_TSV)

# The bad case has an instance row whose power is not a number, and the script must fail on that row.
# The good case must pass, with rows as written by hand, in a document that docutils reads without a warning.
power-table-bad:
	@mkdir -p $(POWER_CASES)
	@if $(POWER_TABLE) tests/cases/power_table_bad > $(POWER_CASES)/bad.log 2>&1; then \
	  echo "power-table-bad: the bad case passed"; exit 1; fi
	@grep -q '^FAIL .*instances.tsv line 3 has a power that is not a number' $(POWER_CASES)/bad.log \
	  || { cat $(POWER_CASES)/bad.log; echo "power-table-bad: the bad case failed for another reason"; exit 1; }
	@$(POWER_TABLE) tests/cases/power_table_good --baseline tests/cases/power_table_good \
	  --out $(POWER_CASES)/good.rst --tsv $(POWER_CASES)/good.tsv > $(POWER_CASES)/good.log 2>&1 \
	  || { cat $(POWER_CASES)/good.log; echo "power-table-bad: the good case failed"; exit 1; }
	@$(PYTHON) -m docutils --halt=2 --report=2 --exit-status=2 $(POWER_CASES)/good.rst /dev/null
	@awk -F'\t' '$$2 == "class" && $$3 ~ /^not in the instance table/ && $$5 == "50.000000" { outside = 1 } \
	  $$2 == "class" && $$3 == "hold buffers" && $$4 == "1" { hold = 1 } \
	  $$2 == "group" && $$3 == "u_bank_*" && $$4 == "3" && $$7 == "0.000000" { banks = 1 } \
	  END { exit !(outside && hold && banks) }' $(POWER_CASES)/good.tsv \
	  || { cat $(POWER_CASES)/good.tsv; echo "power-table-bad: the good case's rows are wrong"; exit 1; }
	@echo "power-table-bad: the bad case fails and the good case passes"
