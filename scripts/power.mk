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
