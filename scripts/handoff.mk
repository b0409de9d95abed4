# Scan chain view and floorplan view check of the routed revisions

HANDOFF_BUILD ?= build/handoff
HANDOFF_BASE ?= build/flow
HANDOFF_ECO ?= build/eco/final
HANDOFF_LP ?= build/lp
HANDOFF_LP_FINAL ?= $(HANDOFF_LP)/close/final
PYTHON_EXE ?= python3
OPENROAD ?= openroad

.PHONY: scan-view scan-view-base scan-view-eco scan-view-lp scan-view-bad
.PHONY: pin-compare pin-compare-base pin-compare-lp pin-compare-bad pin-reference pin-reference-check

# Scan chain view
# The databases are not prerequisites, so that asking for a view never
# starts the flow. The script stops on a missing database or chain report.
SCAN_VIEW_DB ?= $(HANDOFF_BASE)/final.odb
SCAN_VIEW_REVISION ?= weald_iov
SCAN_VIEW_REPORT ?= $(dir $(SCAN_VIEW_DB))reports/scan_chains.txt
SCAN_VIEW_OUT ?= $(HANDOFF_BUILD)/scan_view/$(SCAN_VIEW_REVISION)_scan_chains.txt
SCAN_VIEW_LOG = $(basename $(SCAN_VIEW_OUT)).log

scan-view:
	@mkdir -p $(dir $(SCAN_VIEW_OUT))
	SCAN_VIEW_DB=$(SCAN_VIEW_DB) SCAN_VIEW_REVISION=$(SCAN_VIEW_REVISION) SCAN_VIEW_REPORT=$(SCAN_VIEW_REPORT) SCAN_VIEW_OUT=$(SCAN_VIEW_OUT) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/scan_view.tcl > $(SCAN_VIEW_LOG) 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|chain [0-9]+:|scan view:)' $(SCAN_VIEW_LOG); \
	  test $$status -eq 0 && grep -q '^scan view: PASS' $(SCAN_VIEW_LOG)

scan-view-base:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-view \
	  SCAN_VIEW_DB=$(HANDOFF_BASE)/final.odb SCAN_VIEW_REVISION=weald_iov

# The ECO rounds add no flop and keep the base's chains, so the revision is
# held to the base's stitching report.
scan-view-eco:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-view \
	  SCAN_VIEW_DB=$(HANDOFF_ECO)/final.odb SCAN_VIEW_REVISION=weald_iov_eco SCAN_VIEW_REPORT=$(HANDOFF_BASE)/reports/scan_chains.txt

# The derivative's final database may sit apart from its stitching report,
# which its own scan stage writes under its build folder.
scan-view-lp:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-view \
	  SCAN_VIEW_DB=$(HANDOFF_LP_FINAL)/final.odb SCAN_VIEW_REVISION=weald_iov_lp SCAN_VIEW_REPORT=$(HANDOFF_LP)/reports/scan_chains.txt

# Bad chains
# Copies of the base's final database: two neighbours of chain 4 trade
# places (only the order comparison can see it), two flops of chain 1 trade
# SCD nets (300 flops leave the chain), and one flop of chain 6 feeds two
# scan flops. Each must fail on its own fault.
SCAN_VIEW_BAD = $(HANDOFF_BUILD)/scan_view_bad
SCAN_VIEW_FAULTS = reordered:'^FAIL chain 4 position 20[01]: ' swapped:'^FAIL 300 of [0-9]+ scan flops are on no chain' \
  forked:'^FAIL chain 6: after .* reaches 2 scan loads'

scan-view-bad:
	@mkdir -p $(SCAN_VIEW_BAD)
	DB=$(HANDOFF_BASE)/final.odb REPORT=$(HANDOFF_BASE)/reports/scan_chains.txt OUT=$(SCAN_VIEW_BAD) \
	  $(OPENROAD) -exit -no_init tests/cases/scan_view_faults.tcl > $(SCAN_VIEW_BAD)/faults.log 2>&1 \
	  || { tail -n 20 $(SCAN_VIEW_BAD)/faults.log; exit 1; }
	for entry in $(SCAN_VIEW_FAULTS); do \
	  fault=$${entry%%:*}; \
	  expected=$${entry#*:}; \
	  if SCAN_VIEW_DB=$(SCAN_VIEW_BAD)/scan_view_$$fault.odb SCAN_VIEW_REVISION=$$fault SCAN_VIEW_REPORT=$(HANDOFF_BASE)/reports/scan_chains.txt \
	      SCAN_VIEW_OUT=$(SCAN_VIEW_BAD)/$$fault.txt $(OPENROAD) -exit -no_init -threads 1 flow/scan_view.tcl > $(SCAN_VIEW_BAD)/$$fault.log 2>&1; then \
	    echo "scan-view-bad: the $$fault chains passed"; exit 1; \
	  fi; \
	  grep -E '^FAIL' $(SCAN_VIEW_BAD)/$$fault.log; \
	  grep -Eq "$$expected" $(SCAN_VIEW_BAD)/$$fault.log || { echo "scan-view-bad: $$fault not caught as expected"; exit 1; }; \
	  test ! -e $(SCAN_VIEW_BAD)/$$fault.txt || { echo "scan-view-bad: $$fault wrote a view"; exit 1; }; \
	done
	test "$$(grep -c '^FAIL' $(SCAN_VIEW_BAD)/reordered.log)" -eq 2
	@echo "scan-view-bad: all three bad databases failed as expected"

# Floorplan view check
# A candidate DEF, or a database that OpenROAD writes as DEF first, against
# the ECO revision's floorplan: its die, pins and SRAM places, cut from its
# final DEF by make pin-reference and committed, so that a checkout without
# the released pair's build can run the check.
PIN_REFERENCE = doc/weald_iov_eco_floorplan.def
PIN_COMPARE_REFERENCE ?= $(PIN_REFERENCE)
PIN_COMPARE_DEF ?=
PIN_COMPARE_WORK = $(HANDOFF_BUILD)/pin_compare

pin-compare:
	@test -n "$(PIN_COMPARE_DEF)" || { echo "pin-compare: name the candidate as PIN_COMPARE_DEF=FILE (.def or .odb)"; exit 1; }
	$(PYTHON_EXE) scripts/pin_compare.py $(PIN_COMPARE_DEF) --reference $(PIN_COMPARE_REFERENCE) --work $(PIN_COMPARE_WORK)

# The reference: the final DEF's header, die, SRAM components and pins, in
# the DEF's own lines. pin-reference writes it from the ECO revision's final
# DEF; pin-reference-check writes it again into build/ and compares.
PIN_REFERENCE_SOURCE ?= $(HANDOFF_ECO)/final.def
PIN_REFERENCE_OUT ?= $(PIN_REFERENCE)

pin-reference:
	@test -s $(PIN_REFERENCE_SOURCE) || { echo "pin-reference: no $(PIN_REFERENCE_SOURCE)"; exit 1; }
	@mkdir -p $(dir $(PIN_REFERENCE_OUT))
	awk 'BEGIN { print "# Generated by make pin-reference (scripts/handoff.mk) from the final DEF of the ECO revision"; \
	    print "# weald_iov_eco (run eco_round_1, release 1.0): die, SRAM components and pins. Do not edit." } \
	  /^COMPONENTS / { section = "components"; next } /^END COMPONENTS/ { section = ""; next } \
	  /^PINS / { section = "pins" } \
	  section == "" && /^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) / { print; next } \
	  section == "components" { statement = statement $$0 "\n"; if ($$0 ~ /;[ \t]*$$/) { if (statement ~ /sky130_sram_/) { kept = kept statement; srams++ } statement = "" } next } \
	  section == "pins" { print; if (/^END PINS/) section = ""; next } \
	  END { if (srams != 8) { print "pin-reference: " srams " SRAMs" > "/dev/stderr"; exit 1 } \
	    printf "COMPONENTS %d ;\n%sEND COMPONENTS\nEND DESIGN\n", srams, kept }' \
	  $(PIN_REFERENCE_SOURCE) > $(PIN_REFERENCE_OUT).tmp
	mv $(PIN_REFERENCE_OUT).tmp $(PIN_REFERENCE_OUT)

pin-reference-check:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-reference PIN_REFERENCE_OUT=$(HANDOFF_BUILD)/pin_reference/floorplan.def
	cmp $(HANDOFF_BUILD)/pin_reference/floorplan.def $(PIN_REFERENCE)
	$(PYTHON_EXE) scripts/pin_compare.py $(PIN_REFERENCE_SOURCE) --reference $(PIN_REFERENCE)
	@echo "pin-reference-check: $(PIN_REFERENCE) is what make pin-reference writes from $(PIN_REFERENCE_SOURCE)"

pin-compare-base:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-compare PIN_COMPARE_DEF=$(HANDOFF_BASE)/final.def

pin-compare-lp:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-compare PIN_COMPARE_DEF=$(HANDOFF_LP_FINAL)/final.def

# Bad copies
# Copies of the reference with a_data[0] one met2 track east and with SRAM
# A1 one site east must each fail with that one difference, and a missing
# candidate must fail too.
PIN_COMPARE_BAD = $(HANDOFF_BUILD)/pin_compare_bad

pin-compare-bad:
	@mkdir -p $(PIN_COMPARE_BAD)
	bash tests/cases/pin_compare_faults.sh $(PIN_COMPARE_REFERENCE) $(PIN_COMPARE_BAD)
	for fault in pin_moved:'pin a_data\[0\]: placed' sram_moved:'SRAM u_queue_a.u_sram1.u_sram: placed'; do \
	  name=$${fault%%:*}; \
	  expected=$${fault#*:}; \
	  if $(PYTHON_EXE) scripts/pin_compare.py $(PIN_COMPARE_BAD)/$$name.def --reference $(PIN_COMPARE_REFERENCE) > $(PIN_COMPARE_BAD)/$$name.log; then \
	    echo "pin-compare-bad: $$name passed"; exit 1; \
	  fi; \
	  grep -E '^(DIFF|FAIL|pin compare)' $(PIN_COMPARE_BAD)/$$name.log; \
	  grep -q "^DIFF $$expected" $(PIN_COMPARE_BAD)/$$name.log || { echo "pin-compare-bad: $$name not caught as expected"; exit 1; }; \
	  grep -qx "pin compare: FAIL, 1 difference" $(PIN_COMPARE_BAD)/$$name.log || { echo "pin-compare-bad: $$name gave other differences"; exit 1; }; \
	done
	! $(PYTHON_EXE) scripts/pin_compare.py $(PIN_COMPARE_BAD)/missing.def --reference $(PIN_COMPARE_REFERENCE) > $(PIN_COMPARE_BAD)/missing.log
	grep -x "pin compare: FAIL, the comparison did not run" $(PIN_COMPARE_BAD)/missing.log
	@echo "pin-compare-bad: both moved copies and the missing candidate failed as expected"
