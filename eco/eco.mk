# Weald-IOV ECO revision: 12.0 ns by timing ECO rounds on the routed 80 MHz database
#
# Round N reads round N-1's routed database, and round 1 the base's
# final.odb. `make eco` runs every round in ECO_ROUNDS, with no early stop,
# so that the revision always comes from the same rounds. A round that finds
# nothing to repair only routes again. Stages rerun when the hashed content
# of their inputs changes, as in the flow. Two rounds make the revision.
# A round times the nets that it rewires by their placement estimates, and
# the first round's routed wires left three core reset assertion paths
# 0.037 ns short at ss, which the second round repairs from that round's
# extraction.

ECO_BASE ?= build/flow
ECO_BUILD ?= build/eco
ECO_ROUNDS ?= 1 2
# Round 1 reads the base's final database unless told otherwise
ECO_START ?= $(ECO_BASE)/final.odb
ECO_CONFIG ?= signoff/weald_iov_eco.toml
ECO_LAST = $(ECO_BUILD)/round_$(lastword $(ECO_ROUNDS))
# ECO_FREE_GATES, ECO_SLEW_MARGIN and ECO_EDITS are the derivative's
# settings (flow/lp.mk); the revision's rounds leave them unset. ECO_EDITS_N,
# where set, takes the place of ECO_EDITS in round N, and ECO_INPUTS_N names
# the files that its edits read besides. The edits go to the
# sessions with commas between the scripts, since the route step's command
# is split at spaces.
eco_comma := ,
eco_space := $(subst ,, )
eco_edits = $(strip $(if $(ECO_EDITS_$(1)),$(ECO_EDITS_$(1)),$(ECO_EDITS)))
ECO_ENV = FLOW_BUILD=$(ECO_BASE) THREADS=$(FLOW_THREADS) $(if $(ECO_FREE_GATES),ECO_FREE_GATES=$(ECO_FREE_GATES)) $(if $(ECO_SLEW_MARGIN),ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN))
eco_env = $(ECO_ENV) $(if $(call eco_edits,$(1)),ECO_EDITS=$(subst $(eco_space),$(eco_comma),$(call eco_edits,$(1))))
ECO_SCRIPTS = eco/eco_round.tcl flow/config.tcl flow/load.tcl flow/rc.tcl constraints/weald_iov_func.sdc constraints/weald_iov_eco_func.sdc
eco_scripts = $(ECO_SCRIPTS) $(if $(call eco_edits,$(1)),$(call eco_edits,$(1)) flow/close_edits.tcl flow/clock_lib.tcl $(ECO_BUILD)/stamps/settings_$(1).txt) $(ECO_INPUTS_$(1))
ECO_VARS = -D eco=$(ECO_BUILD) -D base=$(ECO_BASE)
ECO_SDC = constraints/weald_iov_func.sdc constraints/weald_iov_eco_func.sdc constraints/weald_iov_shift.sdc

# eco_stamp(name, inputs): as the flow's stamp, under $(ECO_BUILD)
define eco_stamp
	@mkdir -p $(ECO_BUILD)/stamps
	@sha256sum $(2) > $(ECO_BUILD)/stamps/$(1).sums
	@cut -d" " -f1 $(ECO_BUILD)/stamps/$(1).sums | sha256sum > $(ECO_BUILD)/stamps/$(1).new
	@cmp -s $(ECO_BUILD)/stamps/$(1).new $(ECO_BUILD)/stamps/$(1).hash \
	  || mv $(ECO_BUILD)/stamps/$(1).new $(ECO_BUILD)/stamps/$(1).hash
	@rm -f $(ECO_BUILD)/stamps/$(1).new
endef

# eco_session(round, log, variables): one OpenROAD session of eco_round.tcl
define eco_session
	@mkdir -p $(ECO_BUILD)/round_$(1)/logs
	$(call eco_env,$(1)) $(3) $(OPENROAD) -exit -no_init -log $(ECO_BUILD)/round_$(1)/logs/$(2).log eco/eco_round.tcl > /dev/null
endef

# The derivative's settings of each round as a file, so that the stamps
# that hash it change with them
$(foreach n,$(ECO_ROUNDS),$(ECO_BUILD)/stamps/settings_$(n).txt): $(ECO_BUILD)/stamps/settings_%.txt: FORCE
	@mkdir -p $(@D)
	@printf 'ECO_FREE_GATES=%s\nECO_SLEW_MARGIN=%s\nECO_EDITS=%s\n' "$(ECO_FREE_GATES)" "$(ECO_SLEW_MARGIN)" "$(call eco_edits,$*)" > $@.new
	@$(if $(ECO_PREPARE_EDITS_$*),printf 'ECO_PREPARE_EDITS=%s\n' "$(strip $(ECO_PREPARE_EDITS_$*))" >> $@.new,:)
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

.PHONY: signoff-eco eco-paths eco eco-check eco-check-bad eco-gds eco-table $(foreach n,$(ECO_ROUNDS),eco-round-$(n))

# eco_prepare(N): a first session of round N that edits its input ahead of
# the round's extraction, with the script ECO_PREPARE_N (the derivative's
# later rounds) on the input's own parasitics at ss; it sources the edit
# scripts of ECO_PREPARE_EDITS_N, which the round's settings file names in
# their order
define eco_prepare
$(ECO_BUILD)/stamps/round_$(1)_input_spef.hash: $$(ECO_INPUT_$(1)) FORCE
	$$(call eco_stamp,round_$(1)_input_spef,eco/eco_round.tcl $$<)
$$(ECO_ROUND_$(1))/0_input_ss.spef: $(ECO_BUILD)/stamps/round_$(1)_input_spef.hash
	$$(call eco_session,$(1),0_extract_input,ECO_STEP=extract ECO_CORNER=ss_100C_1v60 ECO_INPUT=$$(ECO_INPUT_$(1)) ECO_OUTPUT=$$@)
$(ECO_BUILD)/stamps/round_$(1)_prepare.hash: $$(ECO_ROUND_$(1))/0_input_ss.spef $(ECO_BUILD)/stamps/settings_$(1).txt FORCE
	$$(call eco_stamp,round_$(1)_prepare,$(ECO_PREPARE_$(1)) $(ECO_PREPARE_EDITS_$(1)) $(ECO_BUILD)/stamps/settings_$(1).txt $(ECO_INPUTS_$(1)) flow/config.tcl flow/load.tcl flow/rc.tcl constraints/weald_iov_func.sdc constraints/weald_iov_eco_func.sdc $$(ECO_INPUT_$(1)) $$<)
$$(ECO_ROUND_$(1))/0_prepare_edit.odb: $(ECO_BUILD)/stamps/round_$(1)_prepare.hash
	@mkdir -p $$(ECO_ROUND_$(1))/logs
	$(ECO_ENV) ECO_PREPARE_EDITS=$(subst $(eco_space),$(eco_comma),$(strip $(ECO_PREPARE_EDITS_$(1)))) \
	  ECO_INPUT=$$(ECO_INPUT_$(1)) ECO_SPEF=$$(ECO_ROUND_$(1))/0_input_ss.spef ECO_OUTPUT=$$@ \
	  $(OPENROAD) -exit -no_init -log $$(ECO_ROUND_$(1))/logs/0_prepare.log $(ECO_PREPARE_$(1)) > /dev/null
# The edited nets are routed before the round's extraction: a setup step
# that started with nets on global routes alone stopped at its first edit
# (EST-0104)
$(ECO_BUILD)/stamps/round_$(1)_prepare_route.hash: $$(ECO_ROUND_$(1))/0_prepare_edit.odb FORCE
	$$(call eco_stamp,round_$(1)_prepare_route,eco/eco_round.tcl flow/config.tcl flow/load.tcl flow/rc.tcl $$<)
$$(ECO_ROUND_$(1))/0_prepare.odb: $(ECO_BUILD)/stamps/round_$(1)_prepare_route.hash
	$(ECO_ENV) ECO_STEP=route ECO_INPUT=$$(ECO_ROUND_$(1))/0_prepare_edit.odb ECO_OUTPUT=$$@ \
	  $(OPENROAD) -exit -no_init -log $$(ECO_ROUND_$(1))/logs/0_prepare_route.log eco/eco_round.tcl > /dev/null
endef

# eco_round(N, N-1)
define eco_round
ECO_INPUT_$(1) = $(if $(filter 1,$(1)),$(ECO_START),$(ECO_BUILD)/round_$(2)/final.odb)
ECO_ROUND_$(1) = $(ECO_BUILD)/round_$(1)
# The setup step's input: the prepared database where the round has one
ECO_SETUP_INPUT_$(1) = $(if $(ECO_PREPARE_$(1)),$(ECO_BUILD)/round_$(1)/0_prepare.odb,$$(ECO_INPUT_$(1)))

# Setup and design repair at ss
$(ECO_BUILD)/stamps/round_$(1)_ss_spef.hash: $$(ECO_SETUP_INPUT_$(1)) $(if $(call eco_edits,$(1)),$(ECO_BUILD)/stamps/settings_$(1).txt) FORCE
	$$(call eco_stamp,round_$(1)_ss_spef,eco/eco_round.tcl $$<)
$$(ECO_ROUND_$(1))/1_ss.spef: $(ECO_BUILD)/stamps/round_$(1)_ss_spef.hash
	$$(call eco_session,$(1),1_extract_ss,ECO_STEP=extract ECO_CORNER=ss_100C_1v60 ECO_INPUT=$$(ECO_SETUP_INPUT_$(1)) ECO_OUTPUT=$$@)
$(ECO_BUILD)/stamps/round_$(1)_setup.hash: $$(ECO_ROUND_$(1))/1_ss.spef FORCE
	$$(call eco_stamp,round_$(1)_setup,$(call eco_scripts,$(1)) $$(ECO_SETUP_INPUT_$(1)) $$<)
$$(ECO_ROUND_$(1))/1_setup.odb: $(ECO_BUILD)/stamps/round_$(1)_setup.hash
	$$(call eco_session,$(1),1_setup,ECO_STEP=setup ECO_CORNER=ss_100C_1v60 ECO_INPUT=$$(ECO_SETUP_INPUT_$(1)) ECO_SPEF=$$(ECO_ROUND_$(1))/1_ss.spef ECO_OUTPUT=$$@)

# Hold repair at ff
$(ECO_BUILD)/stamps/round_$(1)_ff_spef.hash: $$(ECO_ROUND_$(1))/1_setup.odb FORCE
	$$(call eco_stamp,round_$(1)_ff_spef,eco/eco_round.tcl $$<)
$$(ECO_ROUND_$(1))/2_ff.spef: $(ECO_BUILD)/stamps/round_$(1)_ff_spef.hash
	$$(call eco_session,$(1),2_extract_ff,ECO_STEP=extract ECO_CORNER=ff_n40C_1v95 ECO_INPUT=$$(ECO_ROUND_$(1))/1_setup.odb ECO_OUTPUT=$$@)
$(ECO_BUILD)/stamps/round_$(1)_hold_ff.hash: $$(ECO_ROUND_$(1))/2_ff.spef FORCE
	$$(call eco_stamp,round_$(1)_hold_ff,$(call eco_scripts,$(1)) $$(ECO_ROUND_$(1))/1_setup.odb $$<)
$$(ECO_ROUND_$(1))/2_hold_ff.odb: $(ECO_BUILD)/stamps/round_$(1)_hold_ff.hash
	$$(call eco_session,$(1),2_hold_ff,ECO_STEP=hold ECO_CORNER=ff_n40C_1v95 ECO_INPUT=$$(ECO_ROUND_$(1))/1_setup.odb ECO_SPEF=$$(ECO_ROUND_$(1))/2_ff.spef ECO_OUTPUT=$$@)

# Hold repair at tt
$(ECO_BUILD)/stamps/round_$(1)_tt_spef.hash: $$(ECO_ROUND_$(1))/2_hold_ff.odb FORCE
	$$(call eco_stamp,round_$(1)_tt_spef,eco/eco_round.tcl $$<)
$$(ECO_ROUND_$(1))/3_tt.spef: $(ECO_BUILD)/stamps/round_$(1)_tt_spef.hash
	$$(call eco_session,$(1),3_extract_tt,ECO_STEP=extract ECO_CORNER=tt_025C_1v80 ECO_INPUT=$$(ECO_ROUND_$(1))/2_hold_ff.odb ECO_OUTPUT=$$@)
$(ECO_BUILD)/stamps/round_$(1)_hold_tt.hash: $$(ECO_ROUND_$(1))/3_tt.spef FORCE
	$$(call eco_stamp,round_$(1)_hold_tt,$(call eco_scripts,$(1)) $$(ECO_ROUND_$(1))/2_hold_ff.odb $$<)
$$(ECO_ROUND_$(1))/3_hold_tt.odb: $(ECO_BUILD)/stamps/round_$(1)_hold_tt.hash
	$$(call eco_session,$(1),3_hold_tt,ECO_STEP=hold ECO_CORNER=tt_025C_1v80 ECO_INPUT=$$(ECO_ROUND_$(1))/2_hold_ff.odb ECO_SPEF=$$(ECO_ROUND_$(1))/3_tt.spef ECO_OUTPUT=$$@)

# Detailed route, antennas, fill, netlist
# A first attempt that stops on DRT-1231 is followed by one that also clears
# the nets of the pins it names, and that by one from guides alone.
$(ECO_BUILD)/stamps/round_$(1)_route.hash: $$(ECO_ROUND_$(1))/3_hold_tt.odb FORCE
	$$(call eco_stamp,round_$(1)_route,eco/eco_round.tcl flow/config.tcl flow/load.tcl flow/rc.tcl $$<)
$$(ECO_ROUND_$(1))/final.odb $$(ECO_ROUND_$(1))/final.def $$(ECO_ROUND_$(1))/weald_iov.v &: $(ECO_BUILD)/stamps/round_$(1)_route.hash
	@mkdir -p $$(ECO_ROUND_$(1))/logs
	route="$(call eco_env,$(1)) ECO_STEP=route ECO_INPUT=$$(ECO_ROUND_$(1))/3_hold_tt.odb ECO_OUTPUT=$$(ECO_ROUND_$(1))/final.odb"; \
	logs=$$(ECO_ROUND_$(1))/logs; \
	env $$$$route $(OPENROAD) -exit -no_init -log $$$$logs/4_route.log eco/eco_round.tcl > /dev/null && exit 0; \
	pins=`sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$$$logs/4_route.log | sort -u`; \
	test -n "$$$$pins" || exit 1; \
	echo "eco round $(1): DRT-1231 on $$$$pins, routing again with their nets cleared"; \
	env $$$$route ECO_CLEAR_PINS="$$$$pins" $(OPENROAD) -exit -no_init -log $$$$logs/4_route_pins.log eco/eco_round.tcl > /dev/null && exit 0; \
	grep -q DRT-1231 $$$$logs/4_route_pins.log || exit 1; \
	echo "eco round $(1): DRT-1231 again, routing every signal net from its guides"; \
	env $$$$route ECO_CLEAR_ALL=1 $(OPENROAD) -exit -no_init -log $$$$logs/4_route_all.log eco/eco_round.tcl > /dev/null

# GDS
$(ECO_BUILD)/stamps/round_$(1)_gds.hash: $$(ECO_ROUND_$(1))/final.def FORCE
	$$(call eco_stamp,round_$(1)_gds,flow/stream_gds.py $$< $$(ECO_GDS_LEFS) $$(GDS_FILES))
$$(ECO_ROUND_$(1))/final.gds: $(ECO_BUILD)/stamps/round_$(1)_gds.hash
	klayout -zz -r flow/stream_gds.py -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd def_file=$$(ECO_ROUND_$(1))/final.def -rd lefs="$$(ECO_GDS_LEFS)" -rd gds_files="$$(GDS_FILES)" \
	  -rd top=weald_iov -rd out=$$@ > $$(ECO_ROUND_$(1))/logs/5_gds.log 2>&1 || { cat $$(ECO_ROUND_$(1))/logs/5_gds.log; exit 1; }

# Own check against the base, with the round's own changes counted too
$$(ECO_ROUND_$(1))/check.txt: $$(ECO_ROUND_$(1))/final.odb eco/check_eco.tcl $(ECO_BASE)/final.odb $$(ECO_INPUT_$(1))
	ECO_CHECK_BASE=$(ECO_BASE)/final.odb ECO_CHECK_PREVIOUS=$$(ECO_INPUT_$(1)) ECO_CHECK_DB=$$< \
	  $(OPENROAD) -exit -no_init eco/check_eco.tcl > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	@grep -E "^(eco check|instances|flops|srams|clock|die|pins)" $$@

# Sign-off runs of the round: timing, equivalence and freeze, DRC and LVS.
# The period goal is judged by the whole run, since --only leaves the other
# goals' figures unmeasured.
# A failing check is recorded in the table, so the runs' verdicts do not
# stop make, but a run that writes no report does.
$$(ECO_ROUND_$(1))/signoff_timing/report.json: $$(ECO_ROUND_$(1))/final.odb $(ECO_CONFIG) $(ECO_SDC)
	-signoff run $(ECO_CONFIG) $(ECO_VARS) -D round=round_$(1) -j $(FLOW_THREADS) --only timing --out $$(dir $$@) > $$(ECO_ROUND_$(1))/logs/signoff_timing.log 2>&1
	test -s $$@
$$(ECO_ROUND_$(1))/signoff_logic/report.json: $$(ECO_ROUND_$(1))/final.odb $$(ECO_ROUND_$(1))/weald_iov.v $(ECO_CONFIG)
	-signoff run $(ECO_CONFIG) $(ECO_VARS) -D round=round_$(1) -j $(FLOW_THREADS) --only equiv,rtl,frozen --out $$(dir $$@) > $$(ECO_ROUND_$(1))/logs/signoff_logic.log 2>&1
	test -s $$@
$$(ECO_ROUND_$(1))/signoff_decks/report.json: $$(ECO_ROUND_$(1))/final.gds $(ECO_CONFIG)
	-signoff run $(ECO_CONFIG) $(ECO_VARS) -D round=round_$(1) -j $(FLOW_THREADS) --only drc,lvs --out $$(dir $$@) > $$(ECO_ROUND_$(1))/logs/signoff_decks.log 2>&1
	test -s $$@

eco-round-$(1): $$(ECO_ROUND_$(1))/final.odb
endef

$(foreach n,$(ECO_ROUNDS),$(eval $(call eco_round,$(n),$(shell expr $(n) - 1))))
$(foreach n,$(ECO_ROUNDS),$(if $(ECO_PREPARE_$(n)),$(eval $(call eco_prepare,$(n)))))

ECO_GDS_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(ECO_BASE)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# The revision's files are the last round's, under $(ECO_BUILD)/final
eco: $(ECO_LAST)/check.txt
	ln -sfn round_$(lastword $(ECO_ROUNDS)) $(ECO_BUILD)/final

eco-gds: $(ECO_LAST)/final.gds
	ln -sfn round_$(lastword $(ECO_ROUNDS)) $(ECO_BUILD)/final

eco-check: $(ECO_LAST)/check.txt

# The check must fail on copies of the base with one flop added, one SRAM
# moved, one clock buffer resized or one diode added on a clock net. The
# target fails if any of them passes.
eco-check-bad: $(ECO_BASE)/final.odb
	@mkdir -p $(ECO_BUILD)/bad
	for fault in flop sram clock diode; do \
	  ECO_BAD=$$fault ECO_BAD_INPUT=$< ECO_BAD_OUTPUT=$(ECO_BUILD)/bad/$$fault.odb \
	    $(OPENROAD) -exit -no_init eco/bad_database.tcl > $(ECO_BUILD)/bad/$$fault.log 2>&1 || { cat $(ECO_BUILD)/bad/$$fault.log; exit 1; }; \
	  if ECO_CHECK_BASE=$< ECO_CHECK_DB=$(ECO_BUILD)/bad/$$fault.odb $(OPENROAD) -exit -no_init eco/check_eco.tcl \
	      > $(ECO_BUILD)/bad/$$fault.check 2>&1; then \
	    echo "eco-check-bad: the check passed a database with a $$fault fault"; exit 1; \
	  fi; \
	  grep "^FAIL" $(ECO_BUILD)/bad/$$fault.check || { echo "eco-check-bad: no FAIL line for $$fault"; exit 1; }; \
	done

# Table of the rounds' figures
eco-table: $(foreach n,$(ECO_ROUNDS),$(ECO_BUILD)/round_$(n)/check.txt $(foreach run,timing logic decks,$(ECO_BUILD)/round_$(n)/signoff_$(run)/report.json))
	python3 scripts/eco_table.py --eco $(ECO_BUILD) --rounds $(ECO_ROUNDS) --out runs/eco.csv

# The ECO revision's part of `make signoff`, and its counterpart of
# `make signoff-base`: the rounds of ECO_ROUNDS
# on the base's final database (which make builds first), the revision's
# own check against the base, the sign-off command on the last round, and
# the own checks on its database. The scan chains are the base's.
SIGNOFF_ECO_OUT ?= build/signoff/eco

signoff-eco: $(ECO_LAST)/check.txt $(ECO_LAST)/final.gds
	ln -sfn round_$(lastword $(ECO_ROUNDS)) $(ECO_BUILD)/final
	status=0; \
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_ECO_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own SIGNOFF_ODB=$(ECO_LAST)/final.odb SIGNOFF_OUT=$(SIGNOFF_ECO_OUT) \
	  SIGNOFF_OWN_DIR=$(ECO_LAST) SIGNOFF_OWN_12NS=0 SIGNOFF_SCAN_SIM=build/scan_sim_eco \
	  SIGNOFF_RESET_PERIOD=12.0 SIGNOFF_RESET_SDCS=constraints/weald_iov_eco_func.sdc || status=1; \
	exit $$status

# Setup at 12.0 ns at ss in func mode with the revision's SDCs, before and
# after each round: the round's input database with the round's own ss
# parasitics, and its output with the parasitics of its sign-off run
eco-paths: $(foreach n,$(ECO_ROUNDS),$(ECO_BUILD)/round_$(n)/paths_before.txt $(ECO_BUILD)/round_$(n)/paths_after.txt)
$(ECO_BUILD)/round_%/paths_before.txt: $(ECO_BUILD)/round_%/1_ss.spef flow/timing_report.tcl
	CORNER=ss_100C_1v60 CLK_PERIOD=12.0 TIMING_SDCS=constraints/weald_iov_eco_func.sdc TIMING_PATHS=50 \
	  TIMING_ODB=$(ECO_INPUT_$*) TIMING_SPEF=$< TIMING_REPORT=$@ \
	  $(FLOW_ENV) $(OPENROAD) -exit -no_init flow/timing_report.tcl > $(ECO_BUILD)/round_$*/logs/paths_before.log 2>&1
$(ECO_BUILD)/round_%/paths_after.txt: $(ECO_BUILD)/round_%/signoff_timing/report.json flow/timing_report.tcl
	CORNER=ss_100C_1v60 CLK_PERIOD=12.0 TIMING_SDCS=constraints/weald_iov_eco_func.sdc TIMING_PATHS=50 \
	  TIMING_ODB=$(ECO_BUILD)/round_$*/final.odb TIMING_SPEF=$(ECO_BUILD)/round_$*/signoff_timing/parasitics/ss_100C_1v60.spef TIMING_REPORT=$@ \
	  $(FLOW_ENV) $(OPENROAD) -exit -no_init flow/timing_report.tcl > $(ECO_BUILD)/round_$*/logs/paths_after.log 2>&1
