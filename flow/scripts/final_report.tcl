# Timing after extraction

source [file dirname [info script]]/level.tcl
set reports $build/reports
set stage [expr {$level eq "slice" ? 13 : 8}]
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# One corner and one mode a session: a macro view's clock latency mixes
# corners, and the port budgets' reference pins keep OpenSTA to one mode.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1

# Extract the routed wires with the platform's rules once, then annotate them.
if {![file exists $build/6_final.spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/6_final.spef
}
read_spef $build/6_final.spef

# Port delays count from the clock arrival, so the constraints come after the wires.
read_sdc constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
set_max_transition 320 [current_design]

# setup, hold, slew and load
set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set line [format "extracted, %-7s %-4s: setup WNS %6.1f ps, TNS %8.1f ps   hold WNS %6.1f ps, TNS %8.1f ps   %d slew, %d load violations" \
  $mode $corner $setup [total_negative_slack -max] $hold [total_negative_slack -min] $slews $loads]
puts $line
set report [open $reports/${stage}_final_${mode}_$corner.txt w]
puts $report $line
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing_setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing_hold_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Measure the hold buffers, which the resizer names hold*, against the
# standard cells without fill and taps.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set line [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells in %s" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area $design]
puts $line
puts $report $line
close $report

# Fail on any miss in this mode and corner, once the reports are written.
if {$setup < 0 || $hold < 0 || $slews || $loads} {
  error "$mode at $corner misses: setup $setup ps, hold $hold ps, $slews slew and $loads load violations"
}
