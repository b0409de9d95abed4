# Sign-off of the routed layout: the signoff command, then our own checks of
# the targets that it does not measure. Every step runs, and the target fails
# if any of them failed.

SIGNOFF_CONFIG ?= signoff/weald_iov.toml
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_ODB ?= $(FLOW_BUILD)/final.odb
SIGNOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# Where the own checks write their reports and logs, and whether they time
# the base at the ECO revision's 12.0 ns
SIGNOFF_OWN_DIR ?= $(FLOW_BUILD)
SIGNOFF_OWN_12NS ?= 1
SIGNOFF_SCAN_SIM ?= build/scan_sim_final
# Period and SDCs after the functional one for the reset assertion report
SIGNOFF_RESET_PERIOD ?= 12.5
SIGNOFF_RESET_SDCS ?=
# Extra options of the sign-off command, for example --release or --record
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-base signoff-own

# Both revisions, the ECO included: the base's flow to GDS, its sign-off and
# own checks (signoff-base), then the ECO rounds on the base's final database
# with the revision's sign-off and own checks (signoff-eco, in eco/eco.mk).
# The two parts run one after the other, since both read the flow's stamps
# and the own checks share the four-state simulation's folder. The second
# part runs even if the first failed, and the target fails if either did.
signoff: $(FLOW_BUILD)/final.gds
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# The base revision alone
signoff-base: $(FLOW_BUILD)/final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# Floorplan and scan targets, clock insertion delay and skew with the
# extracted parasitics, the reset assertion paths' worst slack at ss and ff
# (a figure; sign-off's slack check times them), setup at the ECO
# revision's 12.0 ns (a figure, not a check), scan shift through every chain, four-state reset
signoff-own: $(SIGNOFF_ODB)
	mkdir -p $(SIGNOFF_OWN_DIR)/reports $(SIGNOFF_OWN_DIR)/logs
	status=0; \
	CHECK_ODB=$(SIGNOFF_ODB) CHECK_FINAL=1 $(FLOW_ENV) $(OPENROAD) -exit -no_init flow/check_floorplan.tcl \
	  > $(SIGNOFF_OWN_DIR)/reports/final_floorplan.txt 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_OWN_DIR)/reports/final_floorplan.txt; \
	for corner in $(SIGNOFF_CORNERS); do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	  test -s $$spef || { echo "no parasitics for $$corner: $$spef"; status=1; continue; }; \
	  CORNER=$$corner CLOCK_ODB=$(SIGNOFF_ODB) CLOCK_SPEF=$$spef CLOCK_REPORT=$(SIGNOFF_OWN_DIR)/reports/final_clock_$$corner.txt \
	    $(FLOW_ENV) $(OPENROAD) -exit -no_init flow/clock_report.tcl > $(SIGNOFF_OWN_DIR)/logs/final_clock_$$corner.log 2>&1 || status=1; \
	done; \
	if [ "$(SIGNOFF_OWN_12NS)" = 1 ]; then \
	  spef=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef; \
	  CORNER=ss_100C_1v60 CLK_PERIOD=12.0 TIMING_ENDPOINTS=axil_phase TIMING_ODB=$(SIGNOFF_ODB) TIMING_SPEF=$$spef TIMING_REPORT=$(SIGNOFF_OWN_DIR)/reports/final_setup_12.0ns.txt \
	    $(FLOW_ENV) $(OPENROAD) -exit -no_init flow/timing_report.tcl > $(SIGNOFF_OWN_DIR)/logs/final_setup_12.0ns.log 2>&1 || status=1; \
	  head -n 4 $(SIGNOFF_OWN_DIR)/reports/final_setup_12.0ns.txt; \
	fi; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	  test -s $$spef || { echo "no parasitics for $$corner: $$spef"; status=1; continue; }; \
	  CORNER=$$corner CLK_PERIOD=$(SIGNOFF_RESET_PERIOD) RESET_SDCS="$(SIGNOFF_RESET_SDCS)" RESET_ODB=$(SIGNOFF_ODB) RESET_SPEF=$$spef \
	    RESET_REPORT=$(SIGNOFF_OWN_DIR)/reports/final_reset_paths_$$corner.txt \
	    $(FLOW_ENV) $(OPENROAD) -exit -no_init flow/reset_paths.tcl > $(SIGNOFF_OWN_DIR)/logs/final_reset_paths_$$corner.log 2>&1 || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_DB=$(SIGNOFF_ODB) SCAN_SIM_REPORT=$(FLOW_BUILD)/reports/scan_chains.txt SCAN_SIM_BUILD=$(SIGNOFF_SCAN_SIM) || status=1; \
	$(MAKE) --no-print-directory sim4 || status=1; \
	exit $$status
