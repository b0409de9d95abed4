# Picture of a layout (default: the placed database, runs/placed.png)
source flow/config.tcl
read_db [expr {[info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "$build/9_place.odb"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "runs/placed.png"}]
set raw $build/reports/[file rootname [file tail $image]]_raw.png

# Cells, SRAMs and pins; no supply or signal wiring, no taps
set options {}
foreach {control visible} {
  "Nets/Power" false "Nets/Ground" false "Nets/Signal" false "Nets/Clock" false
  "Instances/Physical/*" false "Misc/Instances/Names" false "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $visible]
}

# The viewer leaves out cells under about a pixel, so the picture is drawn
# at 2 um a pixel and then scaled to 1000 pixels wide with eight colours.
save_image -resolution 2.0 {*}$options [file normalize $raw]
exec convert $raw -resize 1000x -colors 8 $image
