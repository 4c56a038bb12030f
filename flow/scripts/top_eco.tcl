# mfib ECO on the routed database

set build $::env(TOP_BUILD)
set reports $build/reports
set step $::env(ECO_STEP)
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set changed_file $build/7_eco_nets.txt

# count the violations in a router report
proc violations {file} {
  set count 0
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}

if {$step eq "repair"} {
  # One mode a session, with both corners on sign-off's parasitics of the
  # routed database. Nets that an earlier session added have none, and are
  # estimated from their pins.
  set mode $::env(ECO_MODE)
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
  read_sdc constraints/mfib/$mode.sdc
  set_propagated_clock [all_clocks]
  set_max_transition 320 [current_design]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_touch [get_nets scan_clk*]

  set report [open $reports/7_eco.txt a]
  set summary {
    format "%-8s %-9s setup WNS %7.1f ps (SS)   hold WNS %7.1f ps, TNS %8.1f ps (FF)   %d slew, %d load violations" \
      $mode $stage [worst_slack -max -scene slow] [worst_slack -min -scene fast] \
      [total_negative_slack -min -scene fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  }
  set stage routed
  puts $report [eval $summary]

  # Repair slew and load, then setup and hold, keeping the flow's margins.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 15
  set stage repaired
  puts $report [eval $summary]

  # Legalize the new and resized cells within a few rows, with every other
  # cell locked where it stands.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {20 4}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  if {[catch {check_placement -verbose} message]} {
    write_db $build/7_eco_${mode}_failed.odb
    error "placement after the ECO in $mode: $message"
  }

  # Keep the nets whose pins changed for the routing step.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  set stream [open $changed_file a]
  foreach name [dict keys $nets] {
    puts $stream $name
  }
  close $stream
  set line "$mode: [llength $changed] cells added or resized, [dict size $nets] nets to route again"
  puts $line
  puts $report $line
  close $report
  write_db $::env(ECO_OUT)

} elseif {$step eq "route"} {
  # Route again the nets that the repair sessions changed.
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  source [file join [file dirname [info script]] top_layers.tcl]
  global_connect
  set names [lsort -unique [split [string trim [read [set stream [open $changed_file]]]] "\n"]]
  close $stream
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "[llength $names] nets changed, $destroyed of them had wires"
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  set count [violations $reports/7_eco_drc.rpt]
  set report [open $reports/7_eco.txt a]
  puts $report "routed again: [llength $names] nets, $count violations left"
  close $report
  if {$count} {
    write_db $build/7_eco_failed.odb
    error "the ECO's routing left $count violations, see $reports/7_eco_drc.rpt"
  }
  write_db $::env(ECO_OUT)
} else {
  error "ECO_STEP is repair or route, not $step"
}
