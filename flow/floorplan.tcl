# Floorplan: outline, SRAM rows and columns, keep-outs
source flow/config.tcl
source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build/synth.v
link_design $design

# Outline, with a core margin of 24 sites and 4 rows
set site_width 0.46
set row_height 2.72
set core_x [expr {24 * $site_width}]
set core_y [expr {4 * $row_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $platform/make_tracks.tcl

# SRAMs
# Bank A (u_queue_a) is row A in R0, with its write pins facing the south
# band; bank B is row B in MX, with its read pins facing the channel between
# the rows. SRAM k of each bank holds bits 32k+31:32k and stands in column k.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_pitch [expr {$sram_width + $column_gap}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {^u_queue_([ab])\.} $name -> bank]} {
    error "SRAM $name belongs to neither u_queue_a nor u_queue_b"
  }
  set numbers [regexp -all -inline {\d+} $name]
  set column [lindex $numbers end]
  if {$column eq "" || $column > 3 || [dict exists $placed $bank$column]} {
    error "cannot tell the column of SRAM $name"
  }
  dict set placed $bank$column $name

  set x [expr {$column_x0 + $column * $column_pitch}]
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  if {$bank eq "a"} {
    set y [expr {$row_a_top - $sram_height}]
    set orientation R0
  } else {
    set y [expr {$row_b_top - $sram_height}]
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "SRAM $name: column $column, ($x, $y) $orientation"
}
if {[dict size $placed] != 8} {
  error "found [dict size $placed] SRAMs, expected 8"
}

# Tie cells
# Synthesis leaves one tie cell for all constants. Each constant input gets
# its own, so the SRAMs' web0 and wmask0 pins are tied beside the macro.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Keep-outs
# Rows within the halo of an SRAM are removed, so no cell touches its edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over the gaps between columns keep global placement from
# filling them, since they carry bank B's write data and the read data
# between the rows. Pin drivers are still placed there later.
set row_a_bottom [expr {$row_a_top - $sram_height}]
set row_b_bottom [expr {$row_b_top - $sram_height}]
foreach column {0 1 2} {
  set a [dict get $placed a$column]
  set b [dict get $placed a[expr {$column + 1}]]
  set x1 [expr {[[[$block findInst $a] getBBox] xMax] + round($macro_halo * $dbu)}]
  set x2 [expr {[[[$block findInst $b] getBBox] xMin] - round($macro_halo * $dbu)}]
  foreach {bottom top} [list $row_a_bottom $row_a_top $row_b_bottom $row_b_top] {
    set blockage [odb::dbBlockage_create $block $x1 [expr {round($bottom * $dbu)}] $x2 [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

write_db $build/2_floorplan.odb
