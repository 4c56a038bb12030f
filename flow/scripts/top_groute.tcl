# mfib global routing

set build $::env(TOP_BUILD)
set reports $build/reports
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
read_db $build/5_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set_max_transition 320 [current_design]

# Signals run on M2 to M7 and the trees on M4 to M7. Over a slice, whose
# abstract blocks M1 to M6, only M7 is free.
source [file join [file dirname [info script]] top_layers.tcl]

# timing summary at both corners
proc summary {stage} {
  puts [format "%-16s setup WNS %6.1f ps, TNS %8.1f ps (SS)   hold WNS %6.1f ps, TNS %8.1f ps (FF)" \
    $stage [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
}

# Route, and keep the congestion report and the database when it fails.
pin_access
if {[catch {global_route -congestion_report_file $reports/6_congestion.rpt -verbose} message]} {
  write_db $build/6_groute_failed.odb
  error "global routing failed: $message"
}
estimate_parasitics -global_routing
summary "global route"

# keep the worst paths before repair
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_timing_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_timing_hold_before.txt

# Repair slew and load on placement parasitics and route the new nets. In the
# router's incremental mode, repair_design on routed parasitics routes the die
# again for every repeater it adds (run R12, stopped after 10 minutes), and
# repair_timing crashed in the router's pin access on repeaters that were
# neither legalized nor routed. The margin covers the gap to sign-off's
# extraction, and the ECO stage repairs slew on sign-off's parasitics.
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement -max_displacement {2000 400}
global_route -end_incremental
estimate_parasitics -global_routing
summary "slew repaired"

# Repair timing with the routed parasitics, setup in the functional mode and
# hold with the scan enable free as before, and route again what moved.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
set scan_enable [get_ports scan_en]
set test_controls [get_pins {u_clock_controller.test_mode$*/QN u_mbist_sequencer.mbist_en$*/QN}]
unset_case_analysis $scan_enable
unset_case_analysis $test_controls
set_dont_touch [get_nets scan_clk*]
repair_timing -hold -hold_margin 15
set_case_analysis 0 $scan_enable
set_case_analysis 1 $test_controls
unset_dont_touch [get_nets scan_clk*]
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
if {[catch {check_placement -verbose} message]} {
  write_db $build/6_groute_failed.odb
  error "placement after repair: $message"
}
global_connect
estimate_parasitics -global_routing
summary "repaired"

# reports
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_timing_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_timing_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/6_groute.odb
