# Weald-IOV functional mode
source /opt/signoff/sdc.tcl

# The ECO revision reads this file with clk_period 12.0 and keeps the
# uncertainties below, which are 3% of the 80 MHz periods.
if {![info exists clk_period]} {
  set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 12.5}]
}

# Reset assertion paths
# When a synchronized reset falls, the registers that it clears change through
# their asynchronous clear or preset arcs, and that change travels on to other
# registers as data. The timer leaves every path through a clear or preset arc
# out of its checks unless this variable is set, so it is set here and the
# flow and sign-off time those paths.
set sta_preset_clear_arcs_enabled 1

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# axil_clk
# Generated on the output of the divider's clock gate, an sdlclkp that passes
# every second high phase of clk: it rises on clk edge 1, falls on edge 2 and
# rises again on edge 5.
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects [get_cells u_axil_clk_gate.u_gate] -filter "direction == output"]
set_clock_uncertainty -setup 0.75 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# Test pins
# Scan shift enable and test mode are low in functional use.
set_case_analysis 0 [get_ports scan_en]
# Test mode low selects the reset synchronizers' outputs.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The kit has a typical Liberty alone. At the slow corner its arcs take the
# standard cells' ss-to-typical delay ratio (about 1.9), at the fast corner
# 0.6 early, and never less than 10% either way.
set srams [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
set sram_role [expr {[info exists SIGNOFF_ROLE] ? $SIGNOFF_ROLE : ([info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow")}]
set sram_derate [dict get {slow {0.9 1.9} typical {0.9 1.1} fast {0.6 1.1}} $sram_role]
set_timing_derate -early [lindex $sram_derate 0] -cell_delay $srams
set_timing_derate -late [lindex $sram_derate 1] -cell_delay $srams

# Transition limit
# The SRAMs' address and mask inputs carry a 0.04 ns Liberty limit that no
# cell meets at the slow corner. Each has its own buffer beside the pin, and
# sign-off holds those pins to this limit instead.
set_max_transition 0.75 [current_design]

# Core links and freeze
set outside [at_mean_arrival clk]
set link_inputs [get_ports {a_valid a_first a_data[*] a_parity[*] b_valid b_first b_data[*] b_parity[*] rel_ready}]
set link_outputs [get_ports {a_ready b_ready rel_valid rel_first rel_data[*] rel_parity[*] freeze}]
set_input_delay {*}$outside -max 5.4 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 6.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# axil_phase is launched by clk and read by an outside master on clk
set_output_delay {*}$outside -max 10.0 [get_ports axil_phase]
set_output_delay {*}$outside -min 0.0 [get_ports axil_phase]

# Scan
# The scan ports carry no data in this mode, but they keep the specification's
# 10 ns budgets here as in shift, and the layout meets both checks: the path
# from scan_in to its chain's first SCD pin has a window of about 2.1 ns at
# 12.5 ns (1.6 ns at 12.0 ns) after the budget and uncertainty, which hold
# buffers on that path fill from below. No exception is taken.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# AXI4-Lite
set axil_outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axil_outside -max 10.0 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 10.0 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# Resets
# Counted from the clock edge itself, not from the registers' mean arrival,
# because the bound below ignores clock latency.
set_input_delay -clock clk 0.0 [get_ports {rst_n axil_rst_n}]
# rst_n and axil_rst_n are asynchronous, and each feeds only the first stage
# of a two-flop synchronizer on clk. The bound keeps that flop near its pin,
# and the input delay above only opens the path for it.
set reset_first_stages [get_pins {u_core_rst_sync.stage1_n*/D u_axil_rst_sync.stage1_n*/D}]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}] -to $reset_first_stages
# A synchronizer's first stage has no hold requirement against its raw input.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# A reset's assertion inside its own domain
# Each synchronizer's second stage clears or presets the registers of its
# domain. A path from that stage through the clear or preset of one of those
# registers to the data input of another register that the same stage clears
# carries no value that is kept: that register's own clear or preset is
# asserted from the same stage in the same cycle, and it still is at the next
# clk edge, since sign-off's removal check holds the clear's release after
# that edge, so the register ignores its data input until the reset ends, and
# the clear or preset arcs change nothing on release. These paths are not
# timed. The registers are found from the netlist, by the fanout of each
# second stage to clear and preset pins, before the arcs are enabled for the
# timer's paths, so every register that the exception ends at is one that the
# same second stage clears or presets. Paths from the same stages through
# those arcs to every other register, to the SRAMs, to the clock gates and
# into the other domain stay timed.
# reset_fanout returns the clear and preset pins that a second stage drives
# through the reset nets and any combinational cell on them, and the other
# input pins of those registers, stopping at every clocked cell.
proc reset_fanout {stage} {
  set async_pins {}
  set data_pins {}
  set seen {}
  set nets [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == output"]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set pin_names {}
      foreach cell_pin [get_pins -of_objects $cell] {
        lappend pin_names [get_property $cell_pin lib_pin_name]
      }
      if {[lsearch -exact {RESET_B SET_B} [get_property $pin lib_pin_name]] >= 0} {
        lappend async_pins $pin
        foreach data [get_pins -of_objects $cell -filter "direction == input"] {
          if {[lsearch -exact {CLK RESET_B SET_B} [get_property $data lib_pin_name]] < 0} {
            lappend data_pins $data
          }
        }
      } elseif {[lsearch -regexp $pin_names {^(CLK|GATE|GATE_N|clk0|clk1)$}] < 0 && ![dict exists $seen $cell_name]} {
        dict set seen $cell_name 1
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets {*}[get_nets -of_objects $out]
        }
      }
    }
  }
  return [list $async_pins $data_pins]
}
set reset_assertion_stages {}
foreach sync {u_core_rst_sync u_axil_rst_sync} {
  set stage [get_cells ${sync}.stage2_n*]
  dict set reset_assertion_stages $sync [list $stage {*}[reset_fanout $stage]]
}
set sta_preset_clear_arcs_enabled 1
dict for {sync lists} $reset_assertion_stages {
  lassign $lists stage async_pins data_pins
  # Assertion of the domain's reset inside the domain, as above.
  set_false_path -from $stage -through $async_pins -to $data_pins
}

# A reset's assertion at the ports that a qualifier covers
# The outside takes the AXI4-Lite outputs only at clk edges that end a cycle
# with axil_phase high (interface specification, Clocks and parameters: the
# master uses axil_phase as its clock enable), and takes rel_first, rel_data
# and rel_parity only at edges with rel_valid high (Ports: a beat transfers
# where valid and ready are both high). When the AXI4-Lite domain's second
# stage falls at a clk edge, axil_phase is low from that edge's cycle on
# until the domain leaves reset, since the clear of its register and the
# divider's are held; when the core domain's falls, rel_valid is low from
# that edge's cycle on likewise. The paths from each second stage through
# the clear arcs to axil_phase and to rel_valid stay timed, so at every edge
# at which one of the ports below could still show the change, the outside
# is not taking it. These paths are not timed; the same paths' hold checks
# go with them, as the outside takes nothing there either.
lassign [dict get $reset_assertion_stages u_axil_rst_sync] stage async_pins data_pins
# AXI4-Lite outputs in the cycle in which their domain enters reset, as above.
set_false_path -from $stage -through $async_pins -to [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
lassign [dict get $reset_assertion_stages u_core_rst_sync] stage async_pins data_pins
# Release link payload in the cycle in which the core domain enters reset, as above.
set_false_path -from $stage -through $async_pins -to [get_ports {rel_first rel_data[*] rel_parity[*]}]
