# mfib ECO on the routed database

set build $::env(TOP_BUILD)
set reports $build/reports
set mode $::env(ECO_MODE)
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# both corners with sign-off's parasitics of the routed database
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set db [ord::get_db]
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

proc summary {stage} {
  global mode
  set line [format "%-8s %-10s setup WNS %7.1f ps (SS)   hold WNS %7.1f ps, TNS %8.1f ps (FF)   %d slew, %d load violations" \
    $mode $stage [worst_slack -max -scene slow] [worst_slack -min -scene fast] [total_negative_slack -min -scene fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  return $line
}
set report [open $reports/7_eco.txt a]
puts $report [summary "routed"]

# Repair slew and load, then hold and setup, on sign-off's parasitics. New nets
# have none until they are routed, so the margins stay as in the flow.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15

# Legalize the new and resized cells alone, within a few rows, with every
# other cell locked where it stands.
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

# Route again only the nets whose pins changed.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
set line "$mode: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
puts $line
puts $report $line

detailed_route -output_drc $reports/7_eco_${mode}_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/7_eco_${mode}_drc.rpt]} {
  set file [open $reports/7_eco_${mode}_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts $report "$mode: detailed routing left $violations violations"
close $report
if {$violations} {
  write_db $build/7_eco_${mode}_failed.odb
  error "the ECO's routing in $mode left $violations violations"
}
write_db $::env(ECO_OUT)
