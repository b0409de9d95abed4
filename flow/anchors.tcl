# Anchors: cells placed at the pins they serve before global placement
#
# The ends of the data flow are placed by script and held while the placer
# spreads the rest between them: the link registers under their south pins,
# the SRAM pin drivers beside their macro pins, and each read capture flop
# beside its dout1 pin. Left free, the placer pulled all of them into one
# clump in the west half of the die, and bits 64 to 127 crossed a millimetre
# and came back.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(2.72 * $dbu)}]
set site_width [expr {round(0.46 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

proc snap_x {x} {
  global core site_width
  return [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
}

# Rows of anchors
# Cells for one edge are packed into rows that run along it, outward from
# the edge: each cell takes the first row in which it does not overlap its
# neighbour, so the pattern is legal as placed.
proc pack_rows {cells first_row direction} {
  global row_height
  set row_ends {}
  foreach entry [lsort -integer -index 1 $cells] {
    lassign $entry inst x
    set width [[$inst getMaster] getWidth]
    set left [snap_x [expr {$x - $width / 2}]]
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] > $left} { incr row }
    if {$row == [llength $row_ends]} { lappend row_ends 0 }
    lset row_ends $row [expr {$left + $width}]
    set y [expr {$first_row + $direction * $row * $row_height}]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
  }
  return [llength $row_ends]
}

proc flop? {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc pin_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchored {}

# Link registers under the south pins
# Every flop whose D is on a south input port's net, and every flop whose Q
# drives a south output port, stands above that pin.
set bottom_row [expr {[$core yMin]}]
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMin] > [$core yMin]} continue
  set x [lindex [pin_center $box] 0]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![flop? $inst]} continue
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "D" && [$bterm getIoType] eq "INPUT") || ($pin eq "Q" && [$bterm getIoType] eq "OUTPUT")} {
      lappend south [list $inst $x]
    }
  }
}
set rows [pack_rows $south $bottom_row 1]
puts "anchors: [llength $south] link registers under their pins in $rows rows"
lappend anchored {*}[lmap entry $south {lindex $entry 0}]

# Cells beside SRAM pins
# The side of the macro that a pin lies on gives the direction of its rows.
proc macro_side {pin_box macro_box} {
  lassign [pin_center $pin_box] x y
  set sides [dict create \
    south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}] \
    west [expr {$x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $x}]]
  return [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
}

# Rows along an SRAM edge keep one global-route tile (6.9 um) clear beyond
# the halo. The tile that holds the macro's edge has almost no vertical
# capacity left, and 256 capture flops in it overflowed global routing by 36.
set clearance [expr {$halo + round(6.9 * $dbu)}]
set drivers 0
set captures 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  set by_side [dict create north {} south {}]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND CLOCK}} continue
    set name [[$pin getMTerm] getName]
    set cell ""
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} continue
      set other_pin [[$other getMTerm] getName]
      if {[string match dout1* $name] && [flop? $inst] && $other_pin eq "D"} {
        set cell $inst
        incr captures
      } elseif {[string match *u_drv_* [$inst getName]] && [$other isOutputSignal]} {
        set cell $inst
        incr drivers
      }
    }
    if {$cell eq ""} continue
    set box [$pin getBBox]
    set side [macro_side $box $macro_box]
    lassign [pin_center $box] x y
    if {$side in {north south}} {
      dict lappend by_side $side [list $cell $x]
    } else {
      # Pins on the short sides: the cell goes beside the pin, outside the halo
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      set cell_x [expr {$side eq "west" ? [$macro_box xMin] - $halo - $width : [$macro_box xMax] + $halo}]
      set cell_y [expr {[$core yMin] + round(double($y - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
      $cell setLocation [snap_x $cell_x] $cell_y
      $cell setPlacementStatus FIRM
    }
    lappend anchored $cell
  }
  set above [expr {[$core yMin] + int(ceil(double([$macro_box yMax] + $clearance - [$core yMin]) / $row_height)) * $row_height}]
  set below [expr {[$core yMin] + int(floor(double([$macro_box yMin] - $clearance - [$core yMin]) / $row_height)) * $row_height - $row_height}]
  pack_rows [dict get $by_side north] $above 1
  pack_rows [dict get $by_side south] $below -1
}
puts "anchors: $drivers SRAM pin drivers and $captures read capture flops beside their pins"
if {$captures != 256} { error "expected 256 read capture flops on dout1, found $captures" }

# Column slices
# The skid entries and the write register of bit i stand in rows above the
# link registers, at the x of that side's pin for bit i, so each column's
# slice lies under its column. Left to the placer, the CRC pulled the slices
# of column 3 some 600 um west of their pins and SRAMs.
set pin_x [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^([ab])_data\[(\d+)\]$} [$bterm getName] -> side bit]} {
    dict set pin_x $side$bit [lindex [pin_center [$bterm getBBox]] 0]
  }
}
set slice {}
foreach inst [$block getInsts] {
  if {![regexp {^u_ingress_([ab])\.(skid_entry|write_data)(?:\\\[\d+\\\])?\\\[(\d+)\\\]} [$inst getName] -> side register bit]} continue
  if {$bit >= 128} continue
  lappend slice [list $inst [dict get $pin_x $side$bit]]
}
set slice_rows [pack_rows $slice [expr {$bottom_row + $rows * $row_height}] 1]
puts "anchors: [llength $slice] skid and write register flops in $slice_rows rows above them"
if {[llength $slice] != 768} { error "expected 768 skid and write register flops, found [llength $slice]" }
lappend anchored {*}[lmap entry $slice {lindex $entry 0}]

# AXI4-Lite reset beside axil_phase
# When the AXI4-Lite reset asserts, axil_phase falls through its register's
# clear, which the port's 10 ns budget leaves about 2 ns for. The register
# that drives the pin, the cell that takes the synchronizer's output onto the
# reset net (its scan bypass) and the synchronizer's two stages stand in one
# row beside the pin, in that order going east.
set phase_pin [$block findBTerm axil_phase]
if {$phase_pin eq "NULL"} { error "anchors: no axil_phase pin" }
set phase_y [lindex [pin_center [$phase_pin getBBox]] 1]
set phase_cells {}
foreach iterm [[$phase_pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} { lappend phase_cells [$iterm getInst] }
}
set sync_stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_axil_rst_sync\.(stage[12])_n} [$inst getName] -> stage]} { dict set sync_stages $stage $inst }
}
if {[llength $phase_cells] != 1 || [dict size $sync_stages] != 2} {
  error "anchors: expected one axil_phase register and two AXI4-Lite reset stages, found [llength $phase_cells] and [dict size $sync_stages]"
}
set stage2 [dict get $sync_stages stage2]
set bypass {}
foreach iterm [$stage2 getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    if {[$load getInst] ne $stage2 && [$load isInputSignal] && ![flop? [$load getInst]]} { lappend bypass [$load getInst] }
  }
}
if {[llength $bypass] != 1} { error "anchors: expected one cell between the AXI4-Lite reset's second stage and its reset net, found [llength $bypass]" }
set bypass [lindex $bypass 0]

# axil_phase's clear on a bypass of its own
# Hold repair delays the AXI4-Lite reset net for the removal checks at the
# registers on axil_clk, which the second stage's earlier tap brings closer.
# On the shared net a 1.3 ns delay cell stood ahead of axil_phase's clear as
# well (seen on the tree of the first run with repeaters to the tap). A
# separate bypass, on the same inputs, drives that clear alone. It is built
# from two levels of NAND gates with scan_mode inverted on the side, since
# the mux2 took 0.52 ns of the 1.6 ns that the port's budget leaves at
# 12.0 ns and the NAND levels about half of that.
if {![string match sky130_fd_sc_hd__mux2_* [[$bypass getMaster] getName]]} {
  error "anchors: the AXI4-Lite reset bypass is [[$bypass getMaster] getName], expected a mux2"
}
set bypass_nets [dict create]
foreach name {A0 A1 S} {
  set net [[$bypass findITerm $name] getNet]
  if {$net eq "NULL"} { error "anchors: the AXI4-Lite reset bypass has no net on $name" }
  dict set bypass_nets $name $net
}
if {[dict get $bypass_nets A0] ne [[$stage2 findITerm Q] getNet]} {
  error "anchors: the AXI4-Lite reset bypass does not take the second stage on A0"
}
set phase_register [lindex $phase_cells 0]
set db [ord::get_db]
proc gate {name master inputs output} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
  foreach {pin net} $inputs { [$inst findITerm $pin] connect $net }
  [$inst findITerm Y] connect $output
  return $inst
}
set mode_n [odb::dbNet_create $block axil_phase_reset_mode_n]
set running [odb::dbNet_create $block axil_phase_reset_running_n]
set raw [odb::dbNet_create $block axil_phase_reset_raw_n]
set phase_reset [odb::dbNet_create $block axil_phase_reset_n]
set mode_inverter [gate axil_phase_reset_mode_inverter inv_1 [list A [dict get $bypass_nets S]] $mode_n]
set running_gate [gate axil_phase_reset_running nand2_2 [list A [dict get $bypass_nets A0] B $mode_n] $running]
set raw_gate [gate axil_phase_reset_raw nand2_1 [list A [dict get $bypass_nets A1] B [dict get $bypass_nets S]] $raw]
set phase_bypass [gate axil_phase_reset_bypass nand2_2 [list A $running B $raw] $phase_reset]
set phase_clear [$phase_register findITerm RESET_B]
if {$phase_clear eq "NULL"} { error "anchors: the axil_phase register has no clear" }
$phase_clear disconnect
$phase_clear connect $phase_reset
lappend phase_cells $phase_bypass $running_gate $mode_inverter $raw_gate $bypass $stage2 [dict get $sync_stages stage1]
set x [expr {[$core xMin] + 2 * $site_width}]
set y [expr {[$core yMin] + round(double($phase_y - $row_height / 2 - [$core yMin]) / $row_height) * $row_height}]
foreach inst $phase_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
}
puts "anchors: axil_phase register, its own bypass, the AXI4-Lite reset bypass and both stages beside the axil_phase pin"
lappend anchored {*}$phase_cells
