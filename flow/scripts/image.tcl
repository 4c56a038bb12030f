# Layout picture

source [file dirname [info script]]/level.tcl

# Picture the named database, or else the placed top with its cell density.
# The top's cells are too small to draw at its scale, so their density stands
# in for them.
if {[info exists ::env(IMAGE_ODB)]} {
  set odb $::env(IMAGE_ODB)
  set png $::env(IMAGE_PNG)
  set width 400
  set heat_map false
} elseif {$level eq "top"} {
  set odb $build/3_place.odb
  set png $build/reports/3_place.png
  set width 300
  set heat_map true
} else {
  error "no IMAGE_ODB given for the $design picture"
}
read_db $odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# cells, SRAMs and pins without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {$heat_map} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement rebuild
}
save_image -width $width \
  -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $png
exit
