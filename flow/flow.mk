# Weald-IOV physical flow
#
# Each stage writes one database under $(FLOW_BUILD). A stage reruns when the
# content of its inputs changes: every input is hashed into a stamp, and make
# compares stamps, not dates.

FLOW_BUILD ?= build/flow
# A run repeats exactly only at the same thread count, so the counts are
# pinned: placement through global routing at FLOW_PLACE_THREADS, detailed
# routing, the ECO stages and fill at FLOW_ROUTE_THREADS (run route_closure
# and its closing round ran so).
FLOW_PLACE_THREADS ?= 4
FLOW_ROUTE_THREADS ?= 8
FLOW_THREADS ?= $(FLOW_ROUTE_THREADS)
OPENROAD ?= openroad
YOSYS ?= yosys

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) THREADS=$(FLOW_PLACE_THREADS) RTL_FILES="$(RTL_FILES)"
ROUTE_ENV = FLOW_BUILD=$(FLOW_BUILD) THREADS=$(FLOW_ROUTE_THREADS) RTL_FILES="$(RTL_FILES)"
FLOW_COMMON = flow/config.tcl flow/load.tcl

# stamp(name, inputs): rewrite the stamp only when the hashed content of the
# inputs changes (names and dates do not count)
define stamp
	@mkdir -p $(FLOW_BUILD)/stamps $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@sha256sum $(2) > $(FLOW_BUILD)/stamps/$(1).sums
	@cut -d" " -f1 $(FLOW_BUILD)/stamps/$(1).sums | sha256sum > $(FLOW_BUILD)/stamps/$(1).new
	@cmp -s $(FLOW_BUILD)/stamps/$(1).new $(FLOW_BUILD)/stamps/$(1).hash \
	  || mv $(FLOW_BUILD)/stamps/$(1).new $(FLOW_BUILD)/stamps/$(1).hash
	@rm -f $(FLOW_BUILD)/stamps/$(1).new
endef

.PHONY: synth floorplan global-place place place-report flow-clean check-floorplan layout-image layout-image-routed
.PHONY: ci-place cts hold clock-report global-route route route-eco route-close final gds
.PHONY: FORCE
FORCE:

# Stamps are remade on every call, after the databases they hash, and change
# date only when the content changed
SRAM_VIEWS = $(FLOW_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(FLOW_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FLOW_SDC = flow/flow_sdc.tcl flow/rc.tcl constraints/weald_iov_func.sdc

$(FLOW_BUILD)/stamps/kit.hash: FORCE
	$(call stamp,kit,flow/kit_views.tcl)
$(FLOW_BUILD)/stamps/synth.hash: $(SRAM_VIEWS) FORCE
	$(call stamp,synth,flow/synth.tcl $(RTL_FILES) $(SRAM_VIEWS))
$(FLOW_BUILD)/stamps/floorplan.hash: $(FLOW_BUILD)/synth.v FORCE
	$(call stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $< $(SRAM_VIEWS))
$(FLOW_BUILD)/stamps/pins.hash: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call stamp,pins,flow/pins.tcl $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/tap.hash: $(FLOW_BUILD)/3_pins.odb FORCE
	$(call stamp,tap,flow/tapcell.tcl $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/pdn.hash: $(FLOW_BUILD)/4_tap.odb FORCE
	$(call stamp,pdn,flow/pdn.tcl $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/scan_replace.hash: $(FLOW_BUILD)/5_pdn.odb FORCE
	$(call stamp,scan_replace,flow/scan_replace.tcl $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/global_place.hash: $(FLOW_BUILD)/6_scan.odb FORCE
	$(call stamp,global_place,flow/global_place.tcl flow/anchors.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/scan_stitch.hash: $(FLOW_BUILD)/7_global_place.odb FORCE
	$(call stamp,scan_stitch,flow/scan_stitch.tcl $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/place.hash: $(FLOW_BUILD)/8_scan_stitch.odb FORCE
	$(call stamp,place,flow/place.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/place_report.hash: $(FLOW_BUILD)/9_place.odb FORCE
	$(call stamp,place_report,flow/place_report.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/cts.hash: $(FLOW_BUILD)/9_place.odb FORCE
	$(call stamp,cts,flow/cts.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/clock_report.hash: $(FLOW_BUILD)/10_cts.odb FORCE
	$(call stamp,clock_report,flow/clock_report.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/hold_fast.hash: $(FLOW_BUILD)/10_cts.odb FORCE
	$(call stamp,hold_fast,flow/hold.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/hold.hash: $(FLOW_BUILD)/11_hold_fast.odb FORCE
	$(call stamp,hold,flow/hold.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/global_route.hash: $(FLOW_BUILD)/11_hold.odb FORCE
	$(call stamp,global_route,flow/global_route.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/route.hash: $(FLOW_BUILD)/12_grt.odb FORCE
	$(call stamp,route,flow/detail_route.tcl $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/eco_slow.hash: $(FLOW_BUILD)/13_route.odb FORCE
	$(call stamp,eco_slow,flow/route_eco.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/eco_fast.hash: $(FLOW_BUILD)/14_eco_slow.odb FORCE
	$(call stamp,eco_fast,flow/route_eco.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/eco_typical.hash: $(FLOW_BUILD)/15_eco_fast.odb FORCE
	$(call stamp,eco_typical,flow/route_eco.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/close_slow.hash: $(FLOW_BUILD)/16_eco_typical.odb FORCE
	$(call stamp,close_slow,flow/route_eco.tcl flow/close_edits.tcl flow/clock_lib.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/close_fast.hash: $(FLOW_BUILD)/17_close_slow.odb FORCE
	$(call stamp,close_fast,flow/route_eco.tcl flow/close_edits.tcl flow/clock_lib.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/close_typical.hash: $(FLOW_BUILD)/18_close_fast.odb FORCE
	$(call stamp,close_typical,flow/route_eco.tcl flow/close_edits.tcl flow/clock_lib.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/close_final.hash: $(FLOW_BUILD)/19_close_typical.odb FORCE
	$(call stamp,close_final,flow/route_eco.tcl flow/close_edits.tcl flow/clock_lib.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/close_wires.hash: $(FLOW_BUILD)/20_close_final.odb FORCE
	$(call stamp,close_wires,flow/route_eco.tcl flow/close_wires.tcl flow/close_edits.tcl flow/clock_lib.tcl $(FLOW_SDC) $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/fill.hash: $(FLOW_BUILD)/21_close_wires.odb FORCE
	$(call stamp,fill,flow/fill.tcl $(FLOW_COMMON) $<)
$(FLOW_BUILD)/stamps/gds.hash: $(FLOW_BUILD)/final.def FORCE
	$(call stamp,gds,flow/stream_gds.py $< $(GDS_LEFS) $(GDS_FILES))

# Stages
$(SRAM_VIEWS) &: $(FLOW_BUILD)/stamps/kit.hash
	tclsh flow/kit_views.tcl $(FLOW_BUILD)/kit

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth.hash
	$(FLOW_ENV) $(YOSYS) -q -l $(FLOW_BUILD)/logs/1_synth.log -c flow/synth.tcl > /dev/null

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_BUILD)/3_pins.odb: $(FLOW_BUILD)/stamps/pins.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/3_pins.log flow/pins.tcl > /dev/null

$(FLOW_BUILD)/4_tap.odb: $(FLOW_BUILD)/stamps/tap.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/4_tap.log flow/tapcell.tcl > /dev/null

$(FLOW_BUILD)/5_pdn.odb: $(FLOW_BUILD)/stamps/pdn.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/5_pdn.log flow/pdn.tcl > /dev/null

$(FLOW_BUILD)/6_scan.odb: $(FLOW_BUILD)/stamps/scan_replace.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/6_scan.log flow/scan_replace.tcl > /dev/null

$(FLOW_BUILD)/7_global_place.odb: $(FLOW_BUILD)/stamps/global_place.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/7_global_place.log flow/global_place.tcl > /dev/null

$(FLOW_BUILD)/8_scan_stitch.odb: $(FLOW_BUILD)/stamps/scan_stitch.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/8_scan_stitch.log flow/scan_stitch.tcl > /dev/null

$(FLOW_BUILD)/9_place.odb: $(FLOW_BUILD)/stamps/place.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/9_place.log flow/place.tcl > /dev/null

$(FLOW_BUILD)/reports/place_12.5ns.summary $(FLOW_BUILD)/reports/place_12.0ns.summary: $(FLOW_BUILD)/reports/place_%ns.summary: $(FLOW_BUILD)/stamps/place_report.hash
	$(FLOW_ENV) CLK_PERIOD=$* $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/10_place_report_$*.log flow/place_report.tcl > /dev/null

$(FLOW_BUILD)/10_cts.odb: $(FLOW_BUILD)/stamps/cts.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/10_cts.log flow/cts.tcl > /dev/null

$(FLOW_BUILD)/reports/clock_ss_100C_1v60.txt $(FLOW_BUILD)/reports/clock_ff_n40C_1v95.txt: $(FLOW_BUILD)/reports/clock_%.txt: $(FLOW_BUILD)/stamps/clock_report.hash
	$(FLOW_ENV) CORNER=$* $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/10_clock_$*.log flow/clock_report.tcl > /dev/null

$(FLOW_BUILD)/11_hold_fast.odb: $(FLOW_BUILD)/stamps/hold_fast.hash
	$(FLOW_ENV) HOLD_CORNER=fast $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/11_hold_fast.log flow/hold.tcl > /dev/null

$(FLOW_BUILD)/11_hold.odb: $(FLOW_BUILD)/stamps/hold.hash
	$(FLOW_ENV) HOLD_CORNER=typical $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/11_hold.log flow/hold.tcl > /dev/null

$(FLOW_BUILD)/12_grt.odb: $(FLOW_BUILD)/stamps/global_route.hash
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/12_grt.log flow/global_route.tcl > /dev/null

$(FLOW_BUILD)/13_route.odb: $(FLOW_BUILD)/stamps/route.hash
	$(ROUTE_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/13_route.log flow/detail_route.tcl > /dev/null

$(FLOW_BUILD)/14_eco_slow.odb: $(FLOW_BUILD)/stamps/eco_slow.hash
	$(ROUTE_ENV) ECO_CORNER=slow $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/14_eco_slow.log flow/route_eco.tcl > /dev/null

$(FLOW_BUILD)/15_eco_fast.odb: $(FLOW_BUILD)/stamps/eco_fast.hash
	$(ROUTE_ENV) ECO_CORNER=fast $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/15_eco_fast.log flow/route_eco.tcl > /dev/null

$(FLOW_BUILD)/16_eco_typical.odb: $(FLOW_BUILD)/stamps/eco_typical.hash
	$(ROUTE_ENV) ECO_CORNER=typical $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/16_eco_typical.log flow/route_eco.tcl > /dev/null

# The closing round on the routed database (flow/close_edits.tcl): the edits
# and a repair at ss, hold at ff and tt with the resized port paths held,
# slew and load again at ss on the rerouted wires, and repeaters halfway
# along the long wires that still miss (flow/close_wires.tcl)
$(FLOW_BUILD)/17_close_slow.odb: $(FLOW_BUILD)/stamps/close_slow.hash
	$(ROUTE_ENV) ECO_CORNER=slow ECO_INPUT=16_eco_typical.odb ECO_OUTPUT=17_close_slow.odb ECO_TAG=close_slow ECO_EDITS=flow/close_edits.tcl \
	  CLOSE_PARTS="clock skew paths tree repair macro" $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/17_close_slow.log flow/route_eco.tcl > /dev/null

$(FLOW_BUILD)/18_close_fast.odb: $(FLOW_BUILD)/stamps/close_fast.hash
	$(ROUTE_ENV) ECO_CORNER=fast ECO_INPUT=17_close_slow.odb ECO_OUTPUT=18_close_fast.odb ECO_TAG=close_fast ECO_EDITS=flow/close_edits.tcl \
	  CLOSE_PARTS="guard" $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/18_close_fast.log flow/route_eco.tcl > /dev/null

$(FLOW_BUILD)/19_close_typical.odb: $(FLOW_BUILD)/stamps/close_typical.hash
	$(ROUTE_ENV) ECO_CORNER=typical ECO_INPUT=18_close_fast.odb ECO_OUTPUT=19_close_typical.odb ECO_TAG=close_typical ECO_EDITS=flow/close_edits.tcl \
	  CLOSE_PARTS="guard" $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/19_close_typical.log flow/route_eco.tcl > /dev/null

$(FLOW_BUILD)/20_close_final.odb: $(FLOW_BUILD)/stamps/close_final.hash
	$(ROUTE_ENV) ECO_CORNER=slow ECO_INPUT=19_close_typical.odb ECO_OUTPUT=20_close_final.odb ECO_TAG=close_final ECO_EDITS=flow/close_edits.tcl \
	  CLOSE_PARTS="guard repair macro macrodiodes leafsplit" $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/20_close_final.log flow/route_eco.tcl > /dev/null

$(FLOW_BUILD)/21_close_wires.odb: $(FLOW_BUILD)/stamps/close_wires.hash
	$(ROUTE_ENV) ECO_CORNER=slow ECO_INPUT=20_close_final.odb ECO_OUTPUT=21_close_wires.odb ECO_TAG=close_wires ECO_EDITS=flow/close_wires.tcl \
	  $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/21_close_wires.log flow/route_eco.tcl > /dev/null

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def &: $(FLOW_BUILD)/stamps/fill.hash
	$(ROUTE_ENV) $(OPENROAD) -exit -no_init -log $(FLOW_BUILD)/logs/22_fill.log flow/fill.tcl > /dev/null

# GDS
# The LEFs go to KLayout by absolute path, the cell layouts from the kit.
GDS_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(FLOW_BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
GDS_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/stamps/gds.hash
	klayout -zz -r flow/stream_gds.py -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd def_file=$(FLOW_BUILD)/final.def -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_FILES)" \
	  -rd top=weald_iov -rd out=$@ > $(FLOW_BUILD)/logs/23_gds.log 2>&1 || { cat $(FLOW_BUILD)/logs/23_gds.log; exit 1; }

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/5_pdn.odb
global-place: $(FLOW_BUILD)/8_scan_stitch.odb
place: $(FLOW_BUILD)/9_place.odb
ci-place: $(FLOW_BUILD)/9_place.odb
cts: $(FLOW_BUILD)/10_cts.odb
clock-report: $(FLOW_BUILD)/reports/clock_ss_100C_1v60.txt $(FLOW_BUILD)/reports/clock_ff_n40C_1v95.txt
	@cat $^
hold: $(FLOW_BUILD)/11_hold.odb
global-route: $(FLOW_BUILD)/12_grt.odb
route: $(FLOW_BUILD)/13_route.odb
route-eco: $(FLOW_BUILD)/16_eco_typical.odb
route-close: $(FLOW_BUILD)/21_close_wires.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
place-report: $(FLOW_BUILD)/reports/place_12.5ns.summary $(FLOW_BUILD)/reports/place_12.0ns.summary
	@cat $^

check-floorplan: $(FLOW_BUILD)/9_place.odb
	$(FLOW_ENV) $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

layout-image: $(FLOW_BUILD)/9_place.odb
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/layout_image.tcl

layout-image-routed: $(FLOW_BUILD)/final.odb
	$(FLOW_ENV) IMAGE_ODB=$< IMAGE=runs/routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/layout_image.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)
