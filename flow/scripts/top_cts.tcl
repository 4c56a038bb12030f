# mfib clock tree and timing repair

set build $::env(TOP_BUILD)
set reports $build/reports
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# both corners, then the stitched design
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/4_stitch.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(TOP_SDC)

# Estimate clock wires on M5, as in the slice.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_max_transition 320 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7

# mean register latency inside the slice at each corner, from its clock report
foreach corner {slow fast} {
  set file [open $::env(SLICE_BUILD)/reports/13_clock_$corner.txt]
  if {![regexp {mean ([-\d.]+) ps} [read $file] -> latency]} {
    error "no mean clock arrival in the slice's $corner clock report"
  }
  close $file
  set slice_latency($corner) $latency
}
puts "slice register latency: $slice_latency(slow) ps (SS), $slice_latency(fast) ps (FF)"

# Build the trees. The slices' Liberty views carry their own insertion delay,
# which the builder counts at their clock pins.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
detailed_placement -max_displacement {2000 400}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at the top's scan flops and at the registers inside each
# slice, the latter as the slice's clock pin plus its own mean latency.
proc arrivals {corner} {
  global slice_latency
  set field [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set top {}
  set slices {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set slices [$inst getName] [expr {[get_property $pin $field] + $slice_latency($corner)}]
    } elseif {[string match SDFH* [$master getName]]} {
      lappend top [get_property $pin $field]
    }
  }
  return [list $top $slices]
}

proc clock_summary {stage} {
  set lines {}
  foreach corner {slow fast} {
    lassign [arrivals $corner] top slices
    set all [concat $top [dict values $slices]]
    lappend lines [format "%-12s %s: top flops %.1f to %.1f ps (mean %.1f), slice registers %.1f to %.1f ps (mean), spread %.1f ps" \
      $stage $corner [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
      [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
      [tcl::mathfunc::min {*}[dict values $slices]] [tcl::mathfunc::max {*}[dict values $slices]] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

set report [open $reports/5_cts.txt w]
foreach line [clock_summary "tree built"] {
  puts $report $line
}

# Aim every register at the mean arrival of the slices' registers at SS. The
# builder balances the slices' pins by their views' insertion delay, but
# leaves some leaf clusters of the band behind long wires and the slices
# themselves up to 40 ps apart.
lassign [arrivals slow] top slices
set target [expr {[tcl::mathop::+ {*}[dict values $slices]] / [dict size $slices]}]
puts $report [format "target %.1f ps at SS, the slices' mean register arrival" $target]

# Mean arrival at SS of the register clock pins on a net.
proc sink_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Tree buffers within a radius, not yet tried, whose output arrives nearest a
# target at SS, as their output net, arrival and location.
proc tree_candidate {x y radius wanted skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *core_clk* [$net getName]] || [$net getName] in $skip} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] bx by
    if {(abs($bx - $x) + abs($by - $y)) / double($dbu) > $radius} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    if {![llength $best] || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best [list $net $arrival $bx $by]
    }
  }
  return $best
}

# Move each late leaf buffer onto an earlier tree net within 40 um, trying a
# few and keeping the one that brings its registers nearest the target.
set late_margin 20
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set out_net [[$inst findITerm Y] getNet]
  set arrival [sink_arrival $out_net]
  if {$arrival eq "" || $arrival < $target + $late_margin} {
    continue
  }
  set input [$inst findITerm A]
  set original [$input getNet]
  set input_arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  lassign [$inst getLocation] x y
  set best [list [expr {$arrival - $target}] $original]
  set tried [list [$original getName] [$out_net getName]]
  set offset [expr {$arrival - $input_arrival}]
  for {set try 0} {$try < 4} {incr try} {
    set candidate [tree_candidate $x $y 40 [expr {$target - $offset}] $tried]
    if {![llength $candidate]} {
      break
    }
    lassign $candidate source source_arrival
    lappend tried [$source getName]
    $input disconnect
    $input connect $source
    estimate_parasitics -placement
    set measured [sink_arrival $out_net]
    set offset [expr {$measured - $source_arrival}]
    if {abs($measured - $target) < abs([lindex $best 0])} {
      set best [list [expr {$measured - $target}] $source]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  if {[lindex $best 1] ne $original} {
    incr moved
  }
  puts [format "leaf %s: %.1f ps over the target, now %.1f ps on %s" [$inst getName] [expr {$arrival - $target}] \
    [lindex $best 0] [[lindex $best 1] getName]]
}
puts $report "$moved late leaf buffers moved to earlier tree nets"

# Delay the early slices with a buffer at their clock pin, chosen from a few
# sizes, until each stands within a few ps of the latest slice.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
lassign [arrivals slow] top slices
set latest [tcl::mathfunc::max {*}[dict values $slices]]
dict for {name arrival} $slices {
  if {$latest - $arrival < 8} {
    continue
  }
  set slice [$block findInst $name]
  set pin [$slice findITerm clk]
  set source [$pin getNet]
  set net [odb::dbNet_create $block ${name}_clock_delay]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $buffers 0]] ${name}_clock_delay_buffer]
  lassign [$pin getAvgXY] - px py
  $buffer setLocation [expr {$px - 2 * [[$buffer getMaster] getWidth]}] $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  set best {}
  foreach master $buffers {
    $buffer swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set measured [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $slice_latency(slow)}]
    if {![llength $best] || abs($measured - $latest) < abs([lindex $best 0])} {
      set best [list [expr {$measured - $latest}] $master]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 1]]
  puts [format "slice %s: %.1f ps early, delayed by a %s to %.1f ps from the latest" $name [expr {$latest - $arrival}] \
    [lindex $best 1] [lindex $best 0]]
}
detailed_placement -max_displacement {2000 400}

# Hang each top flop that the builder left on a trunk net or behind a repeater,
# or on a leaf buffer more than 40 um away, on the leaf net within 60 um whose
# registers arrive nearest the target. The builder's clustering hung
# spine[809] at y 498 um on a leaf buffer at y 349 um, 150 um away, whose
# other eleven flops stand within 20 um of it; sign-off then read a clock slew
# of 162.5 ps at its pin (run R22). In R22 every other top flop stood within
# 30 um of its leaf buffer.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf*core_clk* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] lx ly
    lappend leaf_nets [list $net [sink_arrival $net] $lx $ly]
  }
}
set rehung 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$clock_net eq "NULL" || $arrival eq "" || [$clock_net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$clock_net getFirstOutput] getInst]
  set on_leaf [string match clkbuf_leaf* [$driver getName]]
  set core [expr {[string match *core_clk* [$clock_net getName]] || [string match wire* [$driver getName]]}]
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  set far [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu) > 40}]
  if {!$core || ($on_leaf && !$far)} {
    continue
  }
  set best {}
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_arrival lx ly
    if {$leaf_arrival eq "" || (abs($lx - $x) + abs($ly - $y)) / double($dbu) > 60} {
      continue
    }
    if {![llength $best] || abs($leaf_arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $leaf_arrival]
    }
  }
  if {![llength $best]} {
    puts [format "flop %s: %.1f ps, no leaf net within 60 um" [$inst getName] $arrival]
    continue
  }
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set repeater [[lindex [$old getITerms] 0] getInst]
    if {[string match BUF* [[$repeater getMaster] getName]]} {
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $old
    }
  }
  incr rehung
  puts [format "flop %s: %.1f ps, now on %s (%.1f ps)" [$inst getName] $arrival [[lindex $best 0] getName] [lindex $best 1]]
}
puts $report "$rehung top flops hung on a nearer leaf net"

# Repair the clock nets that the moves lengthened.
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
foreach line [clock_summary "balanced"] {
  puts $report $line
}

# timing summary at both corners
proc summary {stage} {
  set line [format "%-12s setup WNS %6.1f ps, TNS %8.1f ps (SS)   hold WNS %6.1f ps, TNS %8.1f ps (FF)" \
    $stage [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
  puts $line
  return $line
}

# standard cell area in um2
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}
puts $report [summary "tree built"]

# Repair setup and hold in the functional mode, then hold again with the
# scan enable free, so that the chains get their hold buffers too. Setup
# stays with scan_en at 0: the chains' hops between the band and the slices
# are far longer than a core-clock period, and shift mode has 10 ns for them.
# A single hold pass with scan_en free stopped after a few buffers (RSZ-0064)
# with the request inputs 26 ps short. The parked scan clock keeps its net.
repair_timing -setup -setup_margin 10 -repair_tns 100
puts $report [summary "setup repair"]
set area_before_hold [cell_area]
set instances_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 15
set scan_enable [get_ports scan_en]
set test_controls [get_pins {u_clock_controller.test_mode$*/QN u_mbist_sequencer.mbist_en$*/QN}]
unset_case_analysis $scan_enable
unset_case_analysis $test_controls
set_dont_touch [get_nets scan_clk*]
repair_timing -hold -hold_margin 15
set hold_area [expr {[cell_area] - $area_before_hold}]
set hold_cells [expr {[llength [$block getInsts]] - $instances_before_hold}]
set_case_analysis 0 $scan_enable
set_case_analysis 1 $test_controls
unset_dont_touch [get_nets scan_clk*]
puts $report [summary "hold repair"]

# legalize
detailed_placement -max_displacement {2000 400}
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  write_db $build/5_cts_failed.odb
  error "placement after the clock tree: $message"
}
global_connect
estimate_parasitics -placement
puts $report [summary "legalized"]
foreach line [clock_summary "legalized"] {
  puts $report $line
}
set line [format "hold repair added %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_cells $hold_area [expr {100 * $hold_area / [cell_area]}] [cell_area]]
puts $line
puts $report $line
close $report

# clock and timing reports
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_timing_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_timing_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_1_cts.odb
