# Scan shift simulation of the placed database

SCAN_SIM_DB ?= $(FLOW_BUILD)/9_place.odb
SCAN_SIM_REPORT ?= $(dir $(SCAN_SIM_DB))reports/scan_chains.txt
SCAN_SIM_BUILD ?= build/scan_sim

.PHONY: scan-sim scan-sim-faults

scan-sim: $(SCAN_SIM_DB)
	SCAN_SIM_OUT=$(SCAN_SIM_BUILD)/run bash scripts/scan_shift_sim.sh $(SCAN_SIM_DB) $(SCAN_SIM_REPORT)

# Bad chains
# Two crossed chains must fail alone, and so must a chain one flop short. A
# run that fails for any other reason ends with a different closing line.
SCAN_SIM_FAULTS = crossed:6 short:7

scan-sim-faults: $(SCAN_SIM_DB)
	mkdir -p $(SCAN_SIM_BUILD)/faults
	DB=$(SCAN_SIM_DB) REPORT=$(SCAN_SIM_REPORT) OUT=$(SCAN_SIM_BUILD)/faults \
	  openroad -exit -no_init tests/cases/scan_chain_faults.tcl > $(SCAN_SIM_BUILD)/faults/faults.log 2>&1
	for entry in $(SCAN_SIM_FAULTS); do \
	  fault=$${entry%:*}; \
	  passed=$${entry#*:}; \
	  SCAN_SIM_OUT=$(SCAN_SIM_BUILD)/$$fault bash scripts/scan_shift_sim.sh \
	    $(SCAN_SIM_BUILD)/faults/scan_$$fault.odb $(SCAN_SIM_REPORT) > $(SCAN_SIM_BUILD)/faults/$$fault.log 2>&1; \
	  grep -E '^FAIL' $(SCAN_SIM_BUILD)/faults/$$fault.log; \
	  tail -n 1 $(SCAN_SIM_BUILD)/faults/$$fault.log | grep -x "scan shift: $$passed passed, $$((8 - passed)) failed" \
	    || { echo "not caught as expected: $$fault"; exit 1; }; \
	done
