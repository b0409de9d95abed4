# Pins: south edge in the port block's order, the rest on the west edge
source flow/config.tcl
source flow/load.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# South edge, west to east
# Column k's group holds a[i], b[i] for i = 32k .. 32k+31, with each byte's
# parity pair after its bit 7. The links' valid, first and ready pins sit
# between groups 1 and 2, over the gap at the middle of the die where the
# ingress control and the scheduler are. The release link starts with its
# control pins and freeze, then its data and parity in the same byte order,
# spread over the east end.
proc byte_order {prefixes bits} {
  set pins {}
  foreach i $bits {
    foreach prefix $prefixes { lappend pins ${prefix}_data\[$i\] }
    if {$i % 8 == 7} {
      foreach prefix $prefixes { lappend pins ${prefix}_parity\[[expr {$i / 8}]\] }
    }
  }
  return $pins
}

proc spread {pins x1 x2 layer size} {
  set count [llength $pins]
  set step [expr {($x2 - $x1) / ($count - 1)}]
  set x $x1
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set sram_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_queue_a.* [$inst getName]]} {
    lappend sram_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set sram_x [lsort -real $sram_x]
if {[llength $sram_x] != 4} { error "expected four SRAMs in row A" }

foreach column {0 1 2 3} {
  set x [lindex $sram_x $column]
  set bits {}
  for {set i [expr {32 * $column}]} {$i < 32 * $column + 32} {incr i} { lappend bits $i }
  spread [byte_order {a b} $bits] [expr {$x + $bit_group_start}] [expr {$x + $bit_group_end}] $south_layer $south_pin_size
}

set gap_middle [expr {([lindex $sram_x 1] + $sram_width + [lindex $sram_x 2]) / 2}]
set control {a_valid b_valid a_first b_first a_ready b_ready}
spread $control [expr {$gap_middle - 12.5}] [expr {$gap_middle + 12.5}] $south_layer $south_pin_size

set bits {}
for {set i 0} {$i < 128} {incr i} { lappend bits $i }
set release [concat {rel_valid rel_first rel_ready freeze} [byte_order rel $bits]]
spread $release [expr {[lindex $sram_x 3] + $release_start_offset}] [expr {$die_width - $release_end_margin}] $south_layer $south_pin_size

# West edge, north to south
# Clock and resets first, then scan, then the AXI4-Lite port above u_regs in
# the south-west.
set west {clk rst_n axil_rst_n scan_en scan_mode}
for {set k 0} {$k < 8} {incr k} { lappend west scan_in\[$k\] scan_out\[$k\] }
lappend west axil_phase axil_awvalid axil_awready
for {set i 0} {$i < 16} {incr i} { lappend west axil_awaddr\[$i\] }
lappend west axil_wvalid axil_wready
for {set i 0} {$i < 32} {incr i} { lappend west axil_wdata\[$i\] }
for {set i 0} {$i < 4} {incr i} { lappend west axil_wstrb\[$i\] }
lappend west axil_bvalid axil_bready axil_bresp\[0\] axil_bresp\[1\] axil_arvalid axil_arready
for {set i 0} {$i < 16} {incr i} { lappend west axil_araddr\[$i\] }
lappend west axil_rvalid axil_rready
for {set i 0} {$i < 32} {incr i} { lappend west axil_rdata\[$i\] }
lappend west axil_rresp\[0\] axil_rresp\[1\]

set y $west_pin_top
foreach pin $west {
  place_pin -pin_name $pin -layer $west_layer -location [list 0 $y] -pin_size $west_pin_size -force_to_die_boundary
  set y [expr {$y - $west_pin_pitch}]
}

# Every port has a place
set placed [concat $west $control $release]
foreach column {0 1 2 3} {
  for {set i [expr {32 * $column}]} {$i < 32 * $column + 32} {incr i} { lappend placed a_data\[$i\] b_data\[$i\] }
}
for {set i 0} {$i < 16} {incr i} { lappend placed a_parity\[$i\] b_parity\[$i\] }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin order"
  }
}
if {[llength $placed] != [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
  error "pin order and port list differ in length"
}

write_db $build/3_pins.odb
