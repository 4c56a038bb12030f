# Global routing

source [file dirname [info script]]/level.tcl
set reports $build/reports
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# stage files, constraints and legalizer limits of each level
if {$level eq "slice"} {
  set input_db 9_cts.odb
  set stage 10
  set sdc $::env(SLICE_SDC)
  set displacement {}
} else {
  set input_db 5_cts.odb
  set stage 6
  set sdc $::env(TOP_SDC)
  set displacement {-max_displacement {2000 400}}
}

# read the design with its trees
read_db $build/$input_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$level eq "slice"} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
} else {
  set_dont_use $dont_use
  set_max_transition 320 [current_design]
}

if {$level eq "slice"} {
  # Keep signals on M2 to M6 and the tree on M4 to M6. M2 loses more of its
  # capacity than the layers above, since the cells' pins are reached from
  # it and it carries the rails.
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M6 0.15
} else {
  # Signals run on M2 to M7 and the trees on M4 to M7. Over a slice, whose
  # abstract blocks M1 to M6, only M7 is free.
  source [file join [file dirname [info script]] top_layers.tcl]
}

# print the timing summary at both corners
proc summary {stage} {
  puts [format "%-16s setup WNS %6.1f ps, TNS %8.1f ps (SS)   hold WNS %6.1f ps, TNS %8.1f ps (FF)" \
    $stage [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
}

# Close the slices' unobstructed margins. A slice's abstract blocks M1 to M6
# from 1.08 um inside its west edge (in the slice's own frame), so a strip
# 1.08 um wide along each column's outer edge, with the die margin beside it,
# was open on M1 to M6 for the whole height of the slices. The router ran
# long scan inputs up it on M3 (31 ohm/um): scan_in[10] to scan_in[13] crossed
# slice 0 there for 166 um and broke the slew limit at sign-off (run R18,
# 508 ps). No pin, cell or power strap stands in those strips beside a slice
# (checked on R18's database), so they are closed on M1 to M6 from the die
# edge to the abstract's obstruction, and such nets cross on M7. The strips
# along the slices' other edges lie on the gaps and the spine, where repeaters
# can stand.
if {$level eq "top"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set strip_layers {}
  foreach name {M1 M2 M3 M4 M5 M6} {
    lappend strip_layers [[$block getTech] findLayer $name]
  }
  set strips 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    # find the abstract's obstruction on M1 to M6, in the die's frame
    set obs_xmin {}
    set obs_xmax {}
    foreach obs [$master getObstructions] {
      if {[lsearch -exact {M1 M2 M3 M4 M5 M6} [[$obs getTechLayer] getName]] < 0} continue
      set x0 [[$inst getBBox] xMin]
      switch [$inst getOrient] {
        R0 - MX { set x1 [expr {$x0 + [$obs xMin]}]; set x2 [expr {$x0 + [$obs xMax]}] }
        MY - R180 {
          set x1 [expr {$x0 + [$master getWidth] - [$obs xMax]}]
          set x2 [expr {$x0 + [$master getWidth] - [$obs xMin]}]
        }
        default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
      }
      if {$obs_xmin eq {} || $x1 < $obs_xmin} { set obs_xmin $x1 }
      if {$obs_xmax eq {} || $x2 > $obs_xmax} { set obs_xmax $x2 }
    }
    if {$obs_xmin eq {}} {
      error "[$inst getName]: its abstract has no obstruction on M1 to M6"
    }
    set bbox [$inst getBBox]
    set edges {}
    # run a margin beside the die edge to the die edge
    if {$obs_xmin > [$bbox xMin]} {
      set left [expr {[$bbox xMin] - [$die xMin] < 2 * $dbu ? [$die xMin] : [$bbox xMin]}]
      lappend edges [list $left $obs_xmin]
    }
    if {$obs_xmax < [$bbox xMax]} {
      set right [expr {[$die xMax] - [$bbox xMax] < 2 * $dbu ? [$die xMax] : [$bbox xMax]}]
      lappend edges [list $obs_xmax $right]
    }
    foreach edge $edges {
      lassign $edge x1 x2
      # check that nothing of the top stands in a strip
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > [$bbox yMin] && [$box yMin] < [$bbox yMax]} {
              error "pin [$bterm getName] stands in the margin strip of [$inst getName]"
            }
          }
        }
      }
      foreach layer $strip_layers {
        odb::dbObstruction_create $block $layer $x1 [$bbox yMin] $x2 [$bbox yMax]
      }
      incr strips
      puts [format "margin strip of %s closed on M1 to M6: x %.3f to %.3f um, y %.3f to %.3f um" \
        [$inst getName] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
        [expr {[$bbox yMin] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
    }
  }
  if {$strips == 0} {
    error "no slice margin strip found to close"
  }
}

# Route, and keep the congestion report and the database when it fails.
pin_access
if {[catch {global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose} message]} {
  write_db $build/${stage}_groute_failed.odb
  error "global routing failed: $message"
}
estimate_parasitics -global_routing
summary "global route"

if {$level eq "slice"} {
  # Repair with the routed parasitics, the test inputs free as before, and
  # route again what moved.
  set test_inputs [get_ports {test_mode scan_en mbist_en}]
  unset_case_analysis $test_inputs
  repair_design
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 $test_inputs
} else {
  # keep the worst paths before repair
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing_setup_before.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing_hold_before.txt

  # Repair slew and load on placement parasitics and route the new nets.
  # repair_timing crashed in the router's pin access on repeaters that were
  # neither legalized nor routed, so each repair is legalized and routed before
  # the next. The margin covers the gap to sign-off's extraction.
  global_route -start_incremental
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 10
  detailed_placement {*}$displacement
  global_route -end_incremental
  estimate_parasitics -global_routing
  summary "slew repaired"

  # Repair slew again on the routed parasitics. Placement's repeaters cannot
  # stand over a slice, and over a slice only M7 runs north and south, so a net
  # can route far around them on thin layers: 7 pins stayed over the limit on
  # the routes (run R20, up to 485 ps). On the routes this pass took 27 buffers
  # in 17 nets and left none, where R12 had seen it reroute the die for each
  # repeater.
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 10
  detailed_placement {*}$displacement
  global_route -end_incremental
  estimate_parasitics -global_routing
  summary "slew on routes"

  # Repair timing with the routed parasitics, setup in the functional mode and
  # hold with the scan enable free as before, and route again what moved. Hold
  # repaired to 15 ps here ended at +3.8 ps at FF at sign-off, read through the
  # slice's view, and at -2.7 ps in flat timing (run R18: slice walk_out to the
  # spine registers). A margin of 25 ps on every path took 1,081 hold buffers
  # here, and routing them again sent walk nets round the spine (setup -432 ps,
  # 789 ps slew; run R22's first try). So every path keeps 15 ps, and the paths
  # that the top's own registers do not launch (from the slices and the ports)
  # 25 ps: the second pass leaves out the top's register clock pins, and that
  # exception is taken off after it. The constraints' own exceptions name ports
  # and clocks, never these pins, and the reset ports' hold exceptions are
  # checked to stand after it.
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 15
  set top_starts [get_pins -quiet -hierarchical */CLK]
  foreach pin $top_starts {
    if {[string match {g_slice*} [get_full_name $pin]]} {
      error "slice pin [get_full_name $pin] among the top's own launch pins"
    }
  }
  if {[llength $top_starts] < 1000} {
    error "only [llength $top_starts] clock pins of the top's own registers found"
  }
  puts "hold repair at 25 ps: [llength $top_starts] clock pins of the top's registers left out"
  set_false_path -hold -from $top_starts
  repair_timing -hold -hold_margin 25
  unset_path_exceptions -hold -from $top_starts
  foreach port {rst_n jtag_trst_n} {
    if {[llength [find_timing_paths -path_delay min -from [get_ports $port]]]} {
      error "the hold exception from $port did not stand after the 25 ps pass"
    }
  }
  set scan_enable [get_ports scan_en]
  set test_controls [get_pins {u_clock_controller.test_mode$*/QN u_mbist_sequencer.mbist_en$*/QN}]
  unset_case_analysis $scan_enable
  unset_case_analysis $test_controls
  set_dont_touch [get_nets scan_clk*]
  repair_timing -hold -hold_margin 15
  set_case_analysis 0 $scan_enable
  set_case_analysis 1 $test_controls
  unset_dont_touch [get_nets scan_clk*]
}

# route the repairs
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_repair.rpt
if {[catch {check_placement -verbose} message]} {
  write_db $build/${stage}_groute_failed.odb
  error "placement after repair: $message"
}
global_connect
estimate_parasitics -global_routing
summary "repaired"

# Routing the hold buffers can move nets onto longer routes. Where that broke
# setup or slew at the top, repair them once more on the new routes and route
# again.
if {$level eq "top" && ([worst_slack -max -scene slow] < 0 || [sta::max_slew_violation_count] > 0)} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100
  detailed_placement {*}$displacement
  global_route -end_incremental
  if {[catch {check_placement -verbose} message]} {
    write_db $build/${stage}_groute_failed.odb
    error "placement after the second repair: $message"
  }
  global_connect
  estimate_parasitics -global_routing
  summary "repaired again"
}

# write the reports
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/${stage}_groute.odb
