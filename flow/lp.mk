# weald_iov_lp: the 83.3 MHz grade implemented afresh for power
#
# Synthesis as released but for clock gates on the registers of
# flow/lp/clock_gates.txt, and the released floorplan, pins, grid and scan
# insertion (their scripts, run in the derivative's own folder); then its
# own placement, clock tree, hold and global-route stages at 12.0 ns, the
# flow's detailed route with the tie cells' padding restored after it, and
# closing rounds on the routed database with the ECO round's script. Stamps
# hash content, as in the flow. The released stage scripts are inputs of
# release 1.0's databases: synthesis takes the derivative's gates only with
# SYNTH_CLOCK_GATES set, which the released flow leaves unset, and
# the stages that differ have scripts of their own under flow/lp, which
# repeat the released ones where the step is the same.

LP_BUILD ?= build/lp
LP_PLACE_THREADS ?= 8
LP_ROUTE_THREADS ?= 12
# The closing rounds run alone, at 12 threads
LP_CLOSE_THREADS ?= 12
# Closing rounds: the first without edits of its own, the later ones with them
LP_ROUNDS ?= 1 2 3
LP_ENV = FLOW_BUILD=$(LP_BUILD) THREADS=$(LP_PLACE_THREADS) RTL_FILES="$(RTL_FILES)"
LP_ROUTE_ENV = FLOW_BUILD=$(LP_BUILD) THREADS=$(LP_ROUTE_THREADS) RTL_FILES="$(RTL_FILES)"
LP_COMMON = flow/config.tcl flow/load.tcl
LP_OWN = $(LP_COMMON) flow/lp/config.tcl flow/lp/flow_sdc.tcl flow/rc.tcl constraints/weald_iov_func.sdc constraints/weald_iov_eco_func.sdc
LP_SRAM_VIEWS = $(LP_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(LP_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: lp lp-place lp-cts lp-global-route lp-route lp-close signoff-lp views-lp

# lp_stamp(name, inputs)
define lp_stamp
	@mkdir -p $(LP_BUILD)/stamps $(LP_BUILD)/reports $(LP_BUILD)/logs
	@sha256sum $(2) > $(LP_BUILD)/stamps/$(1).sums
	@cut -d" " -f1 $(LP_BUILD)/stamps/$(1).sums | sha256sum > $(LP_BUILD)/stamps/$(1).new
	@cmp -s $(LP_BUILD)/stamps/$(1).new $(LP_BUILD)/stamps/$(1).hash \
	  || mv $(LP_BUILD)/stamps/$(1).new $(LP_BUILD)/stamps/$(1).hash
	@rm -f $(LP_BUILD)/stamps/$(1).new
endef

# lp_stage(name, input, output, script, other inputs, environment)
define lp_stage
$(LP_BUILD)/stamps/$(1).hash: $(LP_BUILD)/$(2) FORCE
	$$(call lp_stamp,$(1),$(4) $(5) $(LP_BUILD)/$(2))
$(LP_BUILD)/$(3): $(LP_BUILD)/stamps/$(1).hash
	$(6) $(OPENROAD) -exit -no_init -log $(LP_BUILD)/logs/$(1).log $(4) > /dev/null
endef

$(LP_BUILD)/stamps/kit.hash: FORCE
	$(call lp_stamp,kit,flow/kit_views.tcl)
$(LP_SRAM_VIEWS) &: $(LP_BUILD)/stamps/kit.hash
	tclsh flow/kit_views.tcl $(LP_BUILD)/kit
# Synthesis as released, but for the clock gates of flow/lp/clock_gates.txt
$(LP_BUILD)/stamps/synth.hash: $(LP_SRAM_VIEWS) FORCE
	$(call lp_stamp,synth,flow/synth.tcl flow/lp/clock_gates.txt $(RTL_FILES) $(LP_SRAM_VIEWS))
$(LP_BUILD)/synth.v: $(LP_BUILD)/stamps/synth.hash
	$(LP_ENV) SYNTH_CLOCK_GATES=flow/lp/clock_gates.txt $(YOSYS) -q -l $(LP_BUILD)/logs/1_synth.log -c flow/synth.tcl > /dev/null

# The released flow's scripts
$(eval $(call lp_stage,2_floorplan,synth.v,2_floorplan.odb,flow/floorplan.tcl,$(LP_COMMON) $(LP_SRAM_VIEWS),$(LP_ENV)))
$(eval $(call lp_stage,3_pins,2_floorplan.odb,3_pins.odb,flow/pins.tcl,$(LP_COMMON),$(LP_ENV)))
$(eval $(call lp_stage,4_tap,3_pins.odb,4_tap.odb,flow/tapcell.tcl,$(LP_COMMON),$(LP_ENV)))
$(eval $(call lp_stage,5_pdn,4_tap.odb,5_pdn.odb,flow/pdn.tcl,$(LP_COMMON),$(LP_ENV)))
$(eval $(call lp_stage,6_scan,5_pdn.odb,6_scan.odb,flow/scan_replace.tcl,$(LP_COMMON),$(LP_ENV)))

# The derivative's own stages
$(eval $(call lp_stage,7_global_place,6_scan.odb,7_global_place.odb,flow/lp/global_place.tcl,$(LP_OWN) flow/anchors.tcl flow/lp/anchors.tcl,$(LP_ENV)))
$(eval $(call lp_stage,8_scan_stitch,7_global_place.odb,8_scan_stitch.odb,flow/scan_stitch.tcl,$(LP_COMMON),$(LP_ENV)))
$(eval $(call lp_stage,9_place,8_scan_stitch.odb,9_place.odb,flow/lp/place.tcl,$(LP_OWN),$(LP_ENV)))
$(eval $(call lp_stage,10_cts,9_place.odb,10_cts.odb,flow/lp/cts.tcl,$(LP_OWN) flow/lp/clock.tcl flow/lp/tree.tcl,$(LP_ENV)))
$(eval $(call lp_stage,11_hold_fast,10_cts.odb,11_hold_fast.odb,flow/lp/hold.tcl,$(LP_OWN),HOLD_CORNER=fast $(LP_ENV)))
$(eval $(call lp_stage,11_hold,11_hold_fast.odb,11_hold.odb,flow/lp/hold.tcl,$(LP_OWN),HOLD_CORNER=typical $(LP_ENV)))
$(eval $(call lp_stage,12_grt,11_hold.odb,12_grt.odb,flow/lp/global_route.tcl,$(LP_OWN),$(LP_ENV)))
$(eval $(call lp_stage,13_route,12_grt.odb,13_route.odb,flow/detail_route.tcl,$(LP_COMMON),$(LP_ROUTE_ENV)))
$(eval $(call lp_stage,13_route_padding,13_route.odb,13_route_padding.odb,flow/lp/route_padding.tcl,$(LP_COMMON) flow/rc.tcl,$(LP_ROUTE_ENV)))

# Closing rounds on the routed database: the ECO round's repair at ss, hold
# at ff and tt, and routing of the changed nets, at 12.0 ns with extracted
# parasitics. The clock gates' cells are left free, since the first round
# on release 1.1's routed database had to buffer a gate's enable net
# (RSZ-3006). Round 1 makes no edits of its own. Each later round starts
# with the derivative's own edits on the previous round's routed wires
# (flow/lp/routed_edits.tcl, as the round's first session): clock leaves
# that flow/lp/clock_leaves.tcl finds over the clock-pin bar at tt on that
# database's extraction, long wires over the slew limit at ss, and SRAM pin
# drivers beyond reach. Their nets are routed before the round's own
# extraction. The rounds are made one invocation at a time, since each
# clock list reads the round before it.
LP_CLOSE = $(LP_BUILD)/close
LP_EDIT_ROUNDS = $(filter-out 1,$(LP_ROUNDS))
LP_CLOSE_ARGS = ECO_BASE=$(LP_BUILD) ECO_START=$(LP_BUILD)/13_route_padding.odb ECO_BUILD=$(LP_CLOSE) \
  FLOW_THREADS=$(LP_CLOSE_THREADS) ECO_FREE_GATES=1 \
  $(foreach n,$(LP_EDIT_ROUNDS),ECO_PREPARE_$(n)=flow/lp/routed_edits.tcl ECO_INPUTS_$(n)="flow/lp/routed_lib.tcl $(LP_CLOSE)/round_$(n)/0_clock_leaves.txt")

lp-close: $(LP_BUILD)/13_route_padding.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-gds $(LP_CLOSE_ARGS) ECO_ROUNDS=1
	$(foreach n,$(LP_EDIT_ROUNDS),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LP_CLOSE)/round_$(n)/0_clock_leaves.txt && \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-gds $(LP_CLOSE_ARGS) ECO_ROUNDS="$(wordlist 1,$(n),$(LP_ROUNDS))" && ) true

# lp_leaves(N, N-1): the clock list of round N, from round N-1's routed
# database extracted at tt
define lp_leaves
$(LP_BUILD)/stamps/close_$(1)_input_tt.hash: $(LP_CLOSE)/round_$(2)/final.odb FORCE
	$$(call lp_stamp,close_$(1)_input_tt,eco/eco_round.tcl $$<)
$(LP_CLOSE)/round_$(1)/0_input_tt.spef: $(LP_BUILD)/stamps/close_$(1)_input_tt.hash
	@mkdir -p $$(@D)/logs
	FLOW_BUILD=$(LP_BUILD) THREADS=$(LP_CLOSE_THREADS) ECO_STEP=extract ECO_CORNER=tt_025C_1v80 ECO_INPUT=$(LP_CLOSE)/round_$(2)/final.odb ECO_OUTPUT=$$@ \
	  $(OPENROAD) -exit -no_init -log $$(@D)/logs/0_extract_input_tt.log eco/eco_round.tcl > /dev/null
$(LP_BUILD)/stamps/close_$(1)_leaves.hash: $(LP_CLOSE)/round_$(1)/0_input_tt.spef FORCE
	$$(call lp_stamp,close_$(1)_leaves,flow/lp/clock_leaves.tcl flow/lp/routed_lib.tcl $(LP_COMMON) flow/rc.tcl constraints/weald_iov_func.sdc constraints/weald_iov_eco_func.sdc $(LP_CLOSE)/round_$(2)/final.odb $$<)
$(LP_CLOSE)/round_$(1)/0_clock_leaves.txt: $(LP_BUILD)/stamps/close_$(1)_leaves.hash
	FLOW_BUILD=$(LP_BUILD) THREADS=$(LP_CLOSE_THREADS) LEAVES_DB=$(LP_CLOSE)/round_$(2)/final.odb LEAVES_SPEF=$(LP_CLOSE)/round_$(1)/0_input_tt.spef LEAVES_OUTPUT=$$@ \
	  $(OPENROAD) -exit -no_init -log $$(@D)/logs/0_clock_leaves.log flow/lp/clock_leaves.tcl > /dev/null
endef
$(foreach n,$(LP_EDIT_ROUNDS),$(eval $(call lp_leaves,$(n),$(shell expr $(n) - 1))))

lp-place: $(LP_BUILD)/9_place.odb
lp-cts: $(LP_BUILD)/10_cts.odb
lp-global-route: $(LP_BUILD)/12_grt.odb
lp-route: $(LP_BUILD)/13_route_padding.odb
lp: lp-close

# Sign-off of the derivative: the sign-off command, our own checks of the
# targets that it does not measure (as for the released revisions), and the
# parent's floorplan view and the scan chain view. Every step runs, and the
# target fails if any of them failed.
LP_FINAL ?= $(LP_BUILD)/close/final
SIGNOFF_LP_OUT ?= build/signoff/lp

signoff-lp: lp
	status=0; \
	signoff run signoff/weald_iov_lp.toml --out $(SIGNOFF_LP_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own FLOW_BUILD=$(LP_BUILD) SIGNOFF_ODB=$(LP_FINAL)/final.odb SIGNOFF_OUT=$(SIGNOFF_LP_OUT) \
	  SIGNOFF_OWN_DIR=$(LP_FINAL) SIGNOFF_OWN_12NS=0 SIGNOFF_SCAN_SIM=build/scan_sim_lp \
	  SIGNOFF_RESET_PERIOD=12.0 SIGNOFF_RESET_SDCS=constraints/weald_iov_eco_func.sdc || status=1; \
	$(MAKE) --no-print-directory pin-compare-lp || status=1; \
	$(MAKE) --no-print-directory scan-view-lp || status=1; \
	exit $$status

# Switched wire of a placed database: each net's half-perimeter weighted by
# its source's toggles in a power estimate's SAIF (any estimate of this RTL
# and workload serves, since repeaters take their source's toggles)
WIRE_DB ?= $(LP_BUILD)/7_global_place.odb
WIRE_SAIF ?= build/power/estimate/activity.saif
WIRE_OUT ?= $(LP_BUILD)/reports/switched_wire.txt

.PHONY: lp-switched-wire
lp-switched-wire:
	@test -s "$(WIRE_SAIF)" || { echo "lp-switched-wire: WIRE_SAIF '$(WIRE_SAIF)' is missing"; exit 1; }
	mkdir -p $(dir $(WIRE_OUT))
	python3 scripts/saif_toggles.py $(WIRE_SAIF) $(WIRE_OUT).toggles
	WIRE_DB=$(WIRE_DB) WIRE_TOGGLES=$(WIRE_OUT).toggles $(OPENROAD) -exit -no_init flow/lp/switched_wire.tcl > $(WIRE_OUT).log 2>&1 \
	  || { tail -n 3 $(WIRE_OUT).log; exit 1; }
	sed -n '/^database/,$$p' $(WIRE_OUT).log > $(WIRE_OUT)
	cat $(WIRE_OUT)
