# Power estimate before routing, and power tables by group

POWER_THREADS ?= 3
POWER_BUILD ?= build/power
POWER_DB ?= $(FLOW_BUILD)/9_place.odb
POWER_RC ?= placement
POWER_OUT ?= $(POWER_BUILD)/estimate
POWER_LIMITS = signoff/weald_iov.limits.toml

.PHONY: power-estimate power-table power-stages power-baseline power-bad

# Estimate of one stage database on the workload's simulated activity
power-estimate:
	THREADS=$(POWER_THREADS) POWER_STAGES=$(POWER_STAGES) bash scripts/power_estimate.sh $(POWER_DB) $(POWER_RC) $(POWER_OUT)

# A sign-off instance table grouped, with the classes of the database it was
# made from: make power-table POWER_TABLE=.../power/instances.tsv
# POWER_REPORT=.../report.json POWER_DB=... POWER_OUT=...
power-table:
	@test -s "$(POWER_TABLE)" || { echo "power-table: POWER_TABLE '$(POWER_TABLE)' is missing"; exit 1; }
	@test -s "$(POWER_REPORT)" || { echo "power-table: POWER_REPORT '$(POWER_REPORT)' is missing"; exit 1; }
	mkdir -p $(POWER_OUT)
	POWER_DB=$(POWER_DB) POWER_OUT=$(POWER_OUT) THREADS=$(POWER_THREADS) \
	  $(OPENROAD) -no_splash -no_init -exit flow/power_classes.tcl > $(POWER_OUT)/classes.log 2>&1 \
	  || { tail -n 5 $(POWER_OUT)/classes.log; exit 1; }
	python3 scripts/power_groups.py $(POWER_TABLE) $(POWER_OUT)/classes.tsv --limits $(POWER_LIMITS) \
	  --signoff-report $(POWER_REPORT) $(if $(POWER_STAGES),--stages $(POWER_STAGES)) > $(POWER_OUT)/groups.txt; \
	  status=$$?; cat $(POWER_OUT)/groups.txt; exit $$status

# Instance names of each stage database of a flow build, to date repeaters
POWER_STAGE_FLOW ?= $(FLOW_BUILD)
POWER_STAGE_NAMES ?= 6_scan 7_global_place 8_scan_stitch 9_place 10_cts 11_hold 11_hold_fast 12_grt 13_route \
  14_eco_slow 15_eco_fast 16_eco_typical 17_close_slow 18_close_fast 19_close_typical 20_close_final 21_close_wires
POWER_STAGES_OUT ?= $(POWER_BUILD)/stages

power-stages:
	mkdir -p $(POWER_STAGES_OUT)
	POWER_OUT=$(POWER_STAGES_OUT) POWER_STAGE_DBS="$(foreach s,$(POWER_STAGE_NAMES),$(POWER_STAGE_FLOW)/$(s).odb) $(POWER_STAGE_EXTRA)" \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/power_stages.tcl > $(POWER_STAGES_OUT)/stages.log 2>&1 \
	  || { tail -n 5 $(POWER_STAGES_OUT)/stages.log; exit 1; }

# The baseline of the low-power derivative: both sign-off tables of a
# `make signoff` run grouped, and the estimate at the released flow's stages
# and on the ECO revision's final database
POWER_RELEASE_SIGNOFF ?= build/signoff
POWER_ECO_BUILD ?= build/eco

power-baseline:
	$(MAKE) power-stages POWER_STAGE_EXTRA=$(POWER_ECO_BUILD)/final/final.odb
	$(MAKE) power-table POWER_TABLE=$(POWER_RELEASE_SIGNOFF)/eco/power/instances.tsv POWER_REPORT=$(POWER_RELEASE_SIGNOFF)/eco/report.json \
	  POWER_DB=$(POWER_ECO_BUILD)/final/final.odb POWER_OUT=$(POWER_BUILD)/signoff_eco POWER_STAGES=$(POWER_STAGES_OUT)
	$(MAKE) power-table POWER_TABLE=$(POWER_RELEASE_SIGNOFF)/full/power/instances.tsv POWER_REPORT=$(POWER_RELEASE_SIGNOFF)/full/report.json \
	  POWER_DB=$(FLOW_BUILD)/final.odb POWER_OUT=$(POWER_BUILD)/signoff_base POWER_STAGES=$(POWER_STAGES_OUT)
	$(MAKE) power-estimate POWER_DB=$(FLOW_BUILD)/9_place.odb POWER_RC=placement POWER_OUT=$(POWER_BUILD)/flow_9_place
	$(MAKE) power-estimate POWER_DB=$(FLOW_BUILD)/11_hold.odb POWER_RC=placement POWER_OUT=$(POWER_BUILD)/flow_11_hold
	$(MAKE) power-estimate POWER_DB=$(FLOW_BUILD)/12_grt.odb POWER_RC=global_route POWER_OUT=$(POWER_BUILD)/flow_12_grt
	$(MAKE) power-estimate POWER_DB=$(POWER_ECO_BUILD)/final/final.odb POWER_RC=placement POWER_OUT=$(POWER_BUILD)/eco_final

# Bad inputs: each case must fail, and the good table must pass
power-bad:
	THREADS=$(POWER_THREADS) bash tests/cases/power_bad.sh

# Repeaters by the net they serve, joined with a per-instance power table of
# the same database: make repeater-table REPEATER_DB=... REPEATER_POWER=...
# REPEATER_OUT=...
REPEATER_DB ?= build/lp/close/final/final.odb
REPEATER_POWER ?= build/signoff/lp/power/instances.tsv
REPEATER_OUT ?= build/repeaters/signoff

.PHONY: repeater-table repeater-table-bad

repeater-table:
	@test -s "$(REPEATER_DB)" || { echo "repeater-table: REPEATER_DB '$(REPEATER_DB)' is missing"; exit 1; }
	@test -s "$(REPEATER_POWER)" || { echo "repeater-table: REPEATER_POWER '$(REPEATER_POWER)' is missing"; exit 1; }
	mkdir -p $(REPEATER_OUT)
	REPEATER_DB=$(REPEATER_DB) REPEATER_OUT=$(REPEATER_OUT) THREADS=$(POWER_THREADS) \
	  $(OPENROAD) -no_splash -no_init -exit flow/lp/repeater_classes.tcl > $(REPEATER_OUT)/classes.log 2>&1 \
	  || { tail -n 5 $(REPEATER_OUT)/classes.log; exit 1; }
	@! grep '^Error' $(REPEATER_OUT)/classes.log
	python3 scripts/repeater_table.py $(REPEATER_OUT)/repeaters.tsv $(REPEATER_POWER) > $(REPEATER_OUT)/table.txt; \
	  status=$$?; cat $(REPEATER_OUT)/table.txt; exit $$status

# Bad inputs on the class table of an earlier make repeater-table: each
# case must fail, and the good pair must pass
REPEATER_BAD = $(REPEATER_OUT)/bad

repeater-table-bad:
	@test -s $(REPEATER_OUT)/repeaters.tsv || { echo "repeater-table-bad: run make repeater-table first ($(REPEATER_OUT)/repeaters.tsv is missing)"; exit 1; }
	mkdir -p $(REPEATER_BAD)
	head -c 4000000 $(REPEATER_POWER) > $(REPEATER_BAD)/power_cut_in_line.tsv
	head -n 100000 $(REPEATER_POWER) > $(REPEATER_BAD)/power_cut_at_line.tsv
	awk -F'\t' -v OFS='\t' 'NR == 5 { $$3 = "data" } { print }' $(REPEATER_OUT)/repeaters.tsv > $(REPEATER_BAD)/unknown_class.tsv
	@missed=0; \
	for case in "good $(REPEATER_OUT)/repeaters.tsv $(REPEATER_POWER) PASS" \
	  "power_cut_in_line $(REPEATER_OUT)/repeaters.tsv $(REPEATER_BAD)/power_cut_in_line.tsv FAIL" \
	  "power_cut_at_line $(REPEATER_OUT)/repeaters.tsv $(REPEATER_BAD)/power_cut_at_line.tsv FAIL" \
	  "power_missing $(REPEATER_OUT)/repeaters.tsv $(REPEATER_BAD)/no_such.tsv FAIL" \
	  "unknown_class $(REPEATER_BAD)/unknown_class.tsv $(REPEATER_POWER) FAIL"; do \
	  set -- $$case; \
	  python3 scripts/repeater_table.py $$2 $$3 > $(REPEATER_BAD)/$$1.log 2>&1; status=$$?; \
	  closing=$$(tail -n 1 $(REPEATER_BAD)/$$1.log); \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  if [ "$$closing" = "repeater table: $$4" ] && [ $$result = $$4 ]; then \
	    echo "as expected: $$1, $$4$$(grep -m1 '^FAIL' $(REPEATER_BAD)/$$1.log | sed 's/^FAIL  /: /')"; \
	  else \
	    echo "not as expected: $$1 (status $$status, last line '$$closing')"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	if $(MAKE) --no-print-directory repeater-table REPEATER_DB=$(REPEATER_BAD)/unknown_class.tsv REPEATER_OUT=$(REPEATER_BAD)/not_a_database \
	  > $(REPEATER_BAD)/not_a_database.log 2>&1; then \
	  echo "not as expected: not_a_database passed"; missed=$$((missed + 1)); \
	else \
	  echo "as expected: not_a_database, FAIL: $$(grep -m1 '^Error' $(REPEATER_BAD)/not_a_database.log)"; \
	fi; \
	echo "repeater-table-bad: $$missed not as expected"; [ $$missed -eq 0 ]
