# Hand-off Liberty model or SDC of a routed revision at one corner
source flow/config.tcl
set corner $::env(VIEWS_CORNER)
set view $::env(VIEWS_VIEW)
set odb $::env(VIEWS_ODB)
set spef $::env(VIEWS_SPEF)
set output $::env(VIEWS_OUTPUT)
foreach file [list $odb $spef $sram_lib] {
  if {![file exists $file]} { error "views: no $file" }
}
source flow/load.tcl
read_db $odb
read_spef $spef

# Every driver with a load carries parasitics
# The timer also lists drivers that reach no load, such as the SRAMs' unused
# port 0 outputs, unread inputs and the tree's dummy loads, so each listed
# pin is looked up and counted only if its net has a load.
set block [ord::get_db_block]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set slash [string last / $name]
  if {$slash < 0} {
    set term [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  }
  if {$term eq "NULL"} { error "views: unannotated driver $name not found in the database" }
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  if {$loads} { lappend loaded $name }
}
if {[llength $loaded]} {
  error "views: [llength $loaded] drivers with loads have no parasitics in $spef, such as [lrange $loaded 0 4]"
}

# Constraints
# For the Liberty model the clock port gets no driving cell. write_timing_model
# counts it into every arc, and the parent times its own clock driver. The
# SDC views keep it, since they are the sign-off constraints.
set ::clock_tree_built 1
if {$view eq "liberty"} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
# The functional view reads the revision's functional SDCs in order
# (VIEWS_FUNC_SDCS), the shift view the shift SDC.
if {$view eq "shift"} {
  read_sdc constraints/weald_iov_shift.sdc
} else {
  foreach sdc $::env(VIEWS_FUNC_SDCS) { read_sdc $sdc }
}

# The SDC's port loads reach the delay calculation only once the parasitics
# are read again after them.
read_spef $spef

# The model relates ports to clock ports alone, and axil_clk starts on the
# divider's gate, so the AXI4-Lite ports would get no arcs. Without the
# generated clock, clk reaches their registers through the gate, and the
# arcs count from the clk edges on which axil_clk rises.
if {$view eq "liberty"} {
  delete_generated_clock [get_clocks axil_clk]
  write_timing_model -library_name $::env(VIEWS_LIBRARY)_$corner -cell_name $design $output
} else {
  write_sdc -no_timestamp -digits 4 $output
  # write_sdc leaves out the timer variable that the constraints set, so that
  # the paths through clear and preset arcs are timed; the view starts with it.
  set stream [open $output r]
  set written [read $stream]
  close $stream
  set stream [open $output w]
  puts $stream "# Paths through the registers' clear and preset arcs are timed.\nset sta_preset_clear_arcs_enabled 1"
  puts -nonewline $stream $written
  close $stream
}
if {![file exists $output] || [file size $output] == 0} { error "views: $output was not written" }
