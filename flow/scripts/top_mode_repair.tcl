# mfib repair in one mode

set build $::env(TOP_BUILD)
set reports $build/reports
set mode $::env(REPAIR_MODE)
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# both corners, then the design with its trees
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(REPAIR_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Port delays count from the clock arrival, so the constraints come after the
# wires. Each mode is read in a session of its own: the port budgets' reference
# pins stop OpenSTA from holding several modes at once.
estimate_parasitics -placement
read_sdc constraints/mfib/$mode.sdc
set_propagated_clock [all_clocks]
set_max_transition 320 [current_design]
estimate_parasitics -placement

proc summary {stage} {
  global mode
  set line [format "%-8s %-10s setup WNS %7.1f ps, TNS %9.1f ps (SS)   hold WNS %7.1f ps, TNS %9.1f ps (FF)" \
    $mode $stage [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
  puts $line
  return $line
}
set report [open $reports/5_modes.txt a]
puts $report [summary "before"]

# Repair slew and load, then setup and hold in this mode. The hold margin
# covers the gap between the flow's extraction and sign-off's seen in run R08.
set hold_margin 15
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Shift mode is repaired here only, and its hold at the scan-enable pins fell
# from 14.6 ps at this stage to 0.5 ps at sign-off and -5.5 ps in flat timing
# (run R18), so the scan-enable paths keep 30 ps. Shift also times every
# functional path and every scan hop, on scan_clk: 30 ps on all of them took
# 1,668 hold buffers where 15 ps took 122 (run R20), and 30 ps on the scan hops
# alone still took 1,305 (run R22's first try). R18's hops met hold at
# sign-off with 15 ps here and at global route. So the second pass reaches the
# SE pins and the ports only: it leaves out the D and SI pins and the slices'
# inputs other than scan_en.
if {$mode eq "shift"} {
  set other_ends [concat [get_pins -quiet -hierarchical */D] [get_pins -quiet -hierarchical */SI]]
  foreach pin [get_pins -quiet g_slice*/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin lib_pin_name] eq "scan_en"} continue
    lappend other_ends $pin
  }
  if {[llength $other_ends] < 1000} {
    error "shift repair: only [llength $other_ends] D, SI and slice input pins found to leave out"
  }
  puts "shift repair: [llength $other_ends] D, SI and slice input pins left out of the 30 ps pass"
  set_false_path -hold -to $other_ends
  repair_timing -hold -hold_margin 30
}

# Legalize the new and resized cells only, close to where repair put them.
detailed_placement -max_displacement {200 40}
if {[catch {check_placement -verbose} message]} {
  write_db $build/5_${mode}_failed.odb
  error "placement after repair in $mode: $message"
}
global_connect
estimate_parasitics -placement
puts $report [summary "repaired"]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(REPAIR_OUT)
