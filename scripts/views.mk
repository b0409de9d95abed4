# Hand-off views of a routed revision

VIEWS_SOURCE ?= build/flow
ECO_FINAL ?= build/eco/final
LP_FINAL ?= build/lp/close/final
VIEWS_BASE_SCAN_REPORT ?= build/flow/reports/scan_chains.txt
VIEWS_REVISION ?= weald_iov
VIEWS_PERIOD ?= 12.5
VIEWS_FUNC_SDCS ?= constraints/weald_iov_func.sdc
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 3
OPENROAD ?= openroad
PYTHON_EXE ?= python3

VIEWS_OUT = $(VIEWS_DIR)/$(VIEWS_REVISION)
VIEWS_WORK = $(VIEWS_DIR)/work/$(VIEWS_REVISION)
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_KIT = $(VIEWS_WORK)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(VIEWS_WORK)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
VIEWS_TCL = flow/config.tcl flow/load.tcl

# Sessions run one after the other unless make is given -j, each on
# VIEWS_THREADS threads. FLOW_BUILD points the flow's settings at the views'
# own copy of the SRAM views.
VIEWS_SESSION = FLOW_BUILD=$(VIEWS_WORK) THREADS=$(VIEWS_THREADS) CLK_PERIOD=$(VIEWS_PERIOD) VIEWS_FUNC_SDCS="$(VIEWS_FUNC_SDCS)" \
  VIEWS_ODB=$(VIEWS_SOURCE)/final.odb VIEWS_OUT=$(VIEWS_OUT) VIEWS_LIBRARY=$(VIEWS_REVISION) \
  $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS)

VIEWS_SPEF = $(VIEWS_CORNERS:%=$(VIEWS_OUT)/weald_iov_%.spef)
VIEWS_LIB = $(VIEWS_CORNERS:%=$(VIEWS_OUT)/weald_iov_%.lib)
VIEWS_FUNC_SDC = $(VIEWS_CORNERS:%=$(VIEWS_OUT)/weald_iov_func_%.sdc)
VIEWS_SHIFT_SDC = $(VIEWS_CORNERS:%=$(VIEWS_OUT)/weald_iov_shift_%.sdc)
VIEWS_ABSTRACT = $(VIEWS_OUT)/weald_iov.lef $(VIEWS_OUT)/weald_iov.v $(VIEWS_OUT)/weald_iov_pg.v
# The scan chain view is traced from the final database and held to the
# stitching stage's report (flow/scan_view.tcl, scripts/handoff.mk)
VIEWS_SCAN_REPORT ?= $(VIEWS_SOURCE)/reports/scan_chains.txt
VIEWS_SCAN = $(VIEWS_OUT)/weald_iov_scan_chains.txt
VIEWS = $(VIEWS_OUT)/weald_iov.gds $(VIEWS_ABSTRACT) $(VIEWS_LIB) $(VIEWS_SPEF) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_SCAN)

.PHONY: views views-eco views-lp views-bad pin-table pin-table-bad FORCE
FORCE:

views: $(VIEWS)
	cd $(VIEWS_OUT) && sha256sum $(notdir $(VIEWS)) > SHA256SUMS
	@echo "views: $(words $(VIEWS)) files in $(VIEWS_OUT) from $(VIEWS_SOURCE)"

# The ECO revision: the last round's database, with the func SDC read at
# 12.0 ns and the revision's own functional SDC after it
views-eco:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views \
	  VIEWS_SOURCE=$(ECO_FINAL) VIEWS_REVISION=weald_iov_eco VIEWS_PERIOD=12.0 \
	  VIEWS_FUNC_SDCS="constraints/weald_iov_func.sdc constraints/weald_iov_eco_func.sdc" \
	  VIEWS_SCAN_REPORT=$(VIEWS_BASE_SCAN_REPORT)

# The derivative: its last closing round's database, timed as the ECO
# revision is, and its own stitching report
views-lp:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views \
	  VIEWS_SOURCE=$(LP_FINAL) VIEWS_REVISION=weald_iov_lp VIEWS_PERIOD=12.0 \
	  VIEWS_FUNC_SDCS="constraints/weald_iov_func.sdc constraints/weald_iov_eco_func.sdc" \
	  VIEWS_SCAN_REPORT=$(LP_BUILD)/reports/scan_chains.txt

# views_stamp(name, inputs): the flow's stamp, except that a missing or empty
# input stops the build
define views_stamp
	@mkdir -p $(VIEWS_WORK)/stamps $(VIEWS_WORK)/logs $(VIEWS_OUT)
	@for file in $(2); do test -s $$file || { echo "views: missing $$file"; exit 1; }; done
	@sha256sum $(2) | cut -d" " -f1 | sha256sum > $(VIEWS_WORK)/stamps/$(1).new
	@cmp -s $(VIEWS_WORK)/stamps/$(1).new $(VIEWS_WORK)/stamps/$(1).hash \
	  || mv $(VIEWS_WORK)/stamps/$(1).new $(VIEWS_WORK)/stamps/$(1).hash
	@rm -f $(VIEWS_WORK)/stamps/$(1).new
endef

# views_session(log, script, settings): one OpenROAD session, its log shown
# on failure
define views_session
	$(3) $(VIEWS_SESSION) $(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/logs/$(1).log; exit 1; }
endef

# Stamps
$(VIEWS_WORK)/stamps/database.hash: FORCE
	$(call views_stamp,database,$(VIEWS_SOURCE)/final.odb $(VIEWS_SOURCE)/final.def)
$(VIEWS_WORK)/stamps/gds.hash: FORCE
	$(call views_stamp,gds,$(VIEWS_SOURCE)/final.gds)
$(VIEWS_WORK)/stamps/kit.hash: FORCE
	$(call views_stamp,kit,flow/kit_views.tcl)
$(VIEWS_WORK)/stamps/abstract.hash: $(VIEWS_WORK)/stamps/database.hash $(VIEWS_KIT) FORCE
	$(call views_stamp,abstract,flow/views.tcl scripts/pin_table.py $(VIEWS_TCL) $< $(VIEWS_KIT))
$(VIEWS_CORNERS:%=$(VIEWS_WORK)/stamps/spef_%.hash): $(VIEWS_WORK)/stamps/spef_%.hash: $(VIEWS_WORK)/stamps/database.hash FORCE
	$(call views_stamp,spef_$*,flow/views_extract.tcl $<)
$(VIEWS_CORNERS:%=$(VIEWS_WORK)/stamps/lib_%.hash): $(VIEWS_WORK)/stamps/lib_%.hash: $(VIEWS_OUT)/weald_iov_%.spef $(VIEWS_KIT) FORCE
	$(call views_stamp,lib_$*,flow/views_timing.tcl $(VIEWS_TCL) $(VIEWS_FUNC_SDCS) $(VIEWS_WORK)/stamps/database.hash $< $(VIEWS_KIT))
$(VIEWS_CORNERS:%=$(VIEWS_WORK)/stamps/func_%.hash): $(VIEWS_WORK)/stamps/func_%.hash: $(VIEWS_OUT)/weald_iov_%.spef $(VIEWS_KIT) FORCE
	$(call views_stamp,func_$*,flow/views_timing.tcl $(VIEWS_TCL) $(VIEWS_FUNC_SDCS) $(VIEWS_WORK)/stamps/database.hash $< $(VIEWS_KIT))
$(VIEWS_CORNERS:%=$(VIEWS_WORK)/stamps/shift_%.hash): $(VIEWS_WORK)/stamps/shift_%.hash: $(VIEWS_OUT)/weald_iov_%.spef $(VIEWS_KIT) FORCE
	$(call views_stamp,shift_$*,flow/views_timing.tcl $(VIEWS_TCL) constraints/weald_iov_shift.sdc $(VIEWS_WORK)/stamps/database.hash $< $(VIEWS_KIT))

# Views
$(VIEWS_KIT) &: $(VIEWS_WORK)/stamps/kit.hash
	tclsh flow/kit_views.tcl $(VIEWS_WORK)/kit

$(VIEWS_OUT)/weald_iov.gds: $(VIEWS_WORK)/stamps/gds.hash
	cp $(VIEWS_SOURCE)/final.gds $@

$(VIEWS_WORK)/stamps/scan.hash: $(VIEWS_WORK)/stamps/database.hash FORCE
	$(call views_stamp,scan,flow/scan_view.tcl $(VIEWS_SCAN_REPORT) $(VIEWS_WORK)/stamps/database.hash)
$(VIEWS_SCAN): $(VIEWS_WORK)/stamps/scan.hash
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-view SCAN_VIEW_DB=$(VIEWS_SOURCE)/final.odb \
	  SCAN_VIEW_REVISION=$(VIEWS_REVISION) SCAN_VIEW_REPORT=$(VIEWS_SCAN_REPORT) SCAN_VIEW_OUT=$@

# The abstract's pins are held to the DEF's as a last step.
$(VIEWS_ABSTRACT) &: $(VIEWS_WORK)/stamps/abstract.hash
	$(call views_session,abstract,flow/views.tcl)
	$(PYTHON_EXE) scripts/pin_table.py $(VIEWS_SOURCE)/final.def --lef $(VIEWS_OUT)/weald_iov.lef

$(VIEWS_SPEF): $(VIEWS_OUT)/weald_iov_%.spef: $(VIEWS_WORK)/stamps/spef_%.hash
	$(call views_session,spef_$*,flow/views_extract.tcl,VIEWS_CORNER=$* VIEWS_OUTPUT=$@)

$(VIEWS_LIB): $(VIEWS_OUT)/weald_iov_%.lib: $(VIEWS_WORK)/stamps/lib_%.hash
	$(call views_session,lib_$*,flow/views_timing.tcl,VIEWS_VIEW=liberty VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_OUT)/weald_iov_$*.spef VIEWS_OUTPUT=$@)

$(VIEWS_FUNC_SDC): $(VIEWS_OUT)/weald_iov_func_%.sdc: $(VIEWS_WORK)/stamps/func_%.hash
	$(call views_session,func_$*,flow/views_timing.tcl,VIEWS_VIEW=func VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_OUT)/weald_iov_$*.spef VIEWS_OUTPUT=$@)

$(VIEWS_SHIFT_SDC): $(VIEWS_OUT)/weald_iov_shift_%.sdc: $(VIEWS_WORK)/stamps/shift_%.hash
	$(call views_session,shift_$*,flow/views_timing.tcl,VIEWS_VIEW=shift VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_OUT)/weald_iov_$*.spef VIEWS_OUTPUT=$@)

# Bad inputs of the views
# A copy of the slow corner's SPEF without the parasitics of a_data[0] must
# stop the Liberty model, and a source folder without a database must stop
# the views.
VIEWS_BAD = $(VIEWS_DIR)/work/views_bad

views-bad: $(VIEWS_OUT)/weald_iov_ss_100C_1v60.spef $(VIEWS_KIT)
	mkdir -p $(VIEWS_BAD)/empty
	net=$$(grep -m1 -E '^\*[0-9]+ a_data\[0\]$$' $< | cut -d" " -f1); \
	  test -n "$$net" && awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $< > $(VIEWS_BAD)/cut.spef
	! VIEWS_VIEW=liberty VIEWS_CORNER=ss_100C_1v60 VIEWS_SPEF=$(VIEWS_BAD)/cut.spef VIEWS_OUTPUT=$(VIEWS_BAD)/cut.lib \
	  $(VIEWS_SESSION) flow/views_timing.tcl > $(VIEWS_BAD)/cut.log 2>&1
	grep "drivers with loads have no parasitics" $(VIEWS_BAD)/cut.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_SOURCE=$(VIEWS_BAD)/empty VIEWS_DIR=$(VIEWS_BAD) \
	  > $(VIEWS_BAD)/missing.log 2>&1
	grep "views: missing $(VIEWS_BAD)/empty/final" $(VIEWS_BAD)/missing.log
	@echo "views-bad: both bad inputs stopped the views as expected"

# Pin table
# The table in the integration notes comes from the final DEF of a named run.
PIN_TABLE_DEF ?= $(VIEWS_SOURCE)/final.def
PIN_TABLE_RUN ?=

pin-table:
	@test -n "$(PIN_TABLE_RUN)" || { echo "pin-table: name the run that built $(PIN_TABLE_DEF) as PIN_TABLE_RUN=NAME"; exit 1; }
	$(PYTHON_EXE) scripts/pin_table.py $(PIN_TABLE_DEF) --run $(PIN_TABLE_RUN) --out doc/integration_pins.rst

# Bad inputs
# Two neighbours on the south edge trade places in a copy of the DEF's pins,
# and one pin moves to met4 in a copy of the abstract. Each copy must fail on
# its own fault.
PIN_TABLE_BAD = $(VIEWS_DIR)/work/pin_table_bad

pin-table-bad: $(VIEWS_OUT)/weald_iov.lef
	mkdir -p $(PIN_TABLE_BAD)
	sed '/^END PINS/q' $(PIN_TABLE_DEF) | sed \
	  -e 's/^    - b_data\[0\] + NET b_data\[0\] /    - SWAP + NET SWAP /' \
	  -e 's/^    - a_data\[1\] + NET a_data\[1\] /    - b_data[0] + NET b_data[0] /' \
	  -e 's/^    - SWAP + NET SWAP /    - a_data[1] + NET a_data[1] /' > $(PIN_TABLE_BAD)/swapped.def
	! $(PYTHON_EXE) scripts/pin_table.py $(PIN_TABLE_BAD)/swapped.def > $(PIN_TABLE_BAD)/swapped.log
	cat $(PIN_TABLE_BAD)/swapped.log
	grep -q "south order differs from position 2" $(PIN_TABLE_BAD)/swapped.log
	sed '/^  PIN a_data\[0\]$$/,/^  END a_data\[0\]$$/s/LAYER met2 ;/LAYER met4 ;/' $< > $(PIN_TABLE_BAD)/layer.lef
	! $(PYTHON_EXE) scripts/pin_table.py $(PIN_TABLE_DEF) --lef $(PIN_TABLE_BAD)/layer.lef > $(PIN_TABLE_BAD)/layer.log
	cat $(PIN_TABLE_BAD)/layer.log
	grep -q "a_data\[0\] in the abstract" $(PIN_TABLE_BAD)/layer.log
	@echo "pin-table-bad: both bad copies failed as expected"
