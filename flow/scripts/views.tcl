# Slice views for the top

set build $::env(SLICE_BUILD)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
source $build/views.tcl

# The typical corner's libraries are the slow ones at TT.
set typical_libs [string map {_SS_ _TT_} $slow_libs]

# load the slice at one corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# Annotate the extracted wires of a routed slice, or estimate them from
# placement. Port delays count from the clock arrival, so the constraints
# come after the wires.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set wires "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "slice: [llength [get_cells *]] instances, [llength [get_ports *]] ports, $corner corner,\
  clock tree $::clock_tree_built, wires $wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# write the timing model
set view $views/mfib_slice_$corner.lib
write_timing_model -library_name mfib_slice_$corner -cell_name mfib_slice $view
puts "wrote $view"

# write the abstract with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mfib_slice.lef
  puts "wrote $views/mfib_slice.lef"
}
