# Clock tree and timing repair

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
  set input_db 8_stitch.odb
  set stage 9
  set output_db 9_cts.odb
  set sdc $::env(SLICE_SDC)
  set displacement {}
} else {
  set input_db 4_stitch.odb
  set stage 5
  set output_db 5_1_cts.odb
  set sdc $::env(TOP_SDC)
  set displacement {-max_displacement {2000 400}}
}

# read the stitched design
read_db $build/$input_db
set db [ord::get_db]
set block [ord::get_db_block]
read_sdc $sdc

# Estimate clock wires on M5 rather than at the platform's average, which
# is nearly three times its resistance and would overbuild the tree.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# set the cells and layers of each level
if {$level eq "slice"} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_dont_use $dont_use
  set_max_transition 320 [current_design]
  set_routing_layers -signal M2-M7 -clock M4-M7
}

if {$level eq "slice"} {
  # Take the SRAM clock pins off the net while the tree is built. The builder
  # would give them a tree of their own, out of step with the registers
  # around them, and each pin loads as much as fifty flops.
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
      [$inst findITerm clk] disconnect
    }
  }
} else {
  # read the mean register latency inside the slice at each corner
  foreach corner {slow fast} {
    set file [open $::env(SLICE_BUILD)/reports/13_clock_$corner.txt]
    if {![regexp {mean ([-\d.]+) ps} [read $file] -> latency]} {
      error "no mean clock arrival in the slice's $corner clock report"
    }
    close $file
    set slice_latency($corner) $latency
  }
  puts "slice register latency: $slice_latency(slow) ps (SS), $slice_latency(fast) ps (FF)"
}

# Build the trees. The slice's tree reaches its registers and lockup
# latches. At the top, the slices' Liberty views carry their own insertion
# delay, which the builder counts at their clock pins.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
detailed_placement {*}$displacement
if {$level eq "top"} {
  # read the constraints again with the trees in place
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# balance the tree, writing the stage report as it goes
set report [open $reports/${stage}_cts.txt w]
if {$level eq "slice"} {
  # earliest, mean and latest clock arrival at SS of the registers and latches
  proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    return [format "registers clocked from %.1f to %.1f ps, %.1f ps on average" [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }

  # mean clock arrival at SS of the registers that drive an SRAM
  proc driver_arrival {sram} {
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    set sum 0.0
    set count 0
    foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin]} {
        set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
        incr count
      }
    }
    if {!$count} {
      error "no register drives SRAM [$sram getName]"
    }
    return [list [expr {$sum / $count}] $count]
  }

  # the lead of each SRAM over the registers that drive it, at SS
  proc sram_clocks {srams} {
    set lines {}
    foreach sram $srams {
      set name [$sram getName]
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      lassign [driver_arrival $sram] registers count
      lappend lines [format "%-40s clock %6.1f ps, its %4d registers %6.1f ps on average, lead %5.1f ps" \
        $name $arrival $count $registers [expr {$registers - $arrival}]]
    }
    return $lines
  }

  # The tree buffer within a radius of a point, not yet tried, whose output
  # arrives nearest the target at SS, as its input net, output arrival and
  # location.
  proc tree_candidate {x y radius target skip} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getName] in $skip} {
        continue
      }
      set tree_buffer [$driver getInst]
      set input_net [[$tree_buffer findITerm A] getNet]
      lassign [$tree_buffer getLocation] bx by
      if {$input_net eq "NULL" || [$input_net getName] in $skip
          || (abs($bx - $x) + abs($by - $y)) / double($dbu) > $radius} {
        continue
      }
      set arrival [get_property [get_pins [$tree_buffer getName]/Y] arrival_max_rise]
      if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $input_net $arrival $bx $by]
      }
    }
    return $best
  }

  # Give each SRAM a clock buffer of its own. A result SRAM is clocked with the
  # registers that drive it. A node SRAM is clocked ahead of its registers
  # where the tree near it allows: the lead pays for its hold time, and S0,
  # which feeds it, has time to spare. The buffer is tried beside a few tree
  # buffers near the SRAM, on the same input net, each chosen for its arrival
  # less the delay that the SRAM's buffer added on the last try, and stays
  # beside the one that brings the SRAM's own arrival nearest. Standing beside
  # the tree buffer, it adds no wire to the tree, whose registers keep their
  # arrival, and drives the wire to the SRAM itself.
  set node_lead 60
  set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
  set sram_buffers {}
  foreach sram $srams {
    set name [$sram getName]
    set pin [[$sram findITerm clk] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    $buffer setLocation [$pin xMax] [expr {[$pin yMin] - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    dict set sram_buffers $name $buffer
  }
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set tree_arrivals [register_arrivals]
  puts "tree built: $tree_arrivals"
  puts $report "tree built: $tree_arrivals"
  set skip [lmap buffer [dict values $sram_buffers] {$buffer getName}]
  foreach sram $srams {
    set name [$sram getName]
    set buffer [dict get $sram_buffers $name]
    set lead [expr {[string match *u_result* $name] ? 0 : $node_lead}]
    set target [expr {[lindex [driver_arrival $sram] 0] - $lead}]
    lassign [[$sram findITerm clk] getAvgXY] - x y
    set best {}
    set tried $skip
    set offset 0.0
    for {set try 0} {$try < 4} {incr try} {
      set candidate [tree_candidate $x $y 60 [expr {$target - $offset}] $tried]
      if {![llength $candidate]} {
        break
      }
      lassign $candidate source arrival bx by
      lappend tried [$source getName]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $source
      $buffer setLocation $bx $by
      estimate_parasitics -placement
      set measured [get_property [get_pins $name/clk] arrival_max_rise]
      set offset [expr {$measured - $arrival}]
      if {![llength $best] || abs($measured - $target) < abs([lindex $best 0])} {
        set best [list [expr {$measured - $target}] $source $bx $by]
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 1]
    $buffer setLocation [lindex $best 2] [lindex $best 3]
    puts [format "SRAM %s on %s, %.1f ps from its target" $name [[lindex $best 1] getName] [lindex $best 0]]
  }
  detailed_placement
  global_connect

  # Read the constraints again with the tree in place: port delays now count
  # from the registers' mean clock arrival.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts $report "SRAMs hung: [register_arrivals]"
} else {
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

  # Give every slice a buffer at its clock pin. The trunk nets then drive
  # only buffers, so the global router counts them as clock nets and keeps
  # them on the clock layers (top_layers.tcl); a net that reaches a slice pin
  # counts as a leaf and took M5 or M7 by congestion, which swapped between
  # this stage's route and the global-route stage's (R30: the north branch on
  # M5 here and on M7 when routed, the south one the other way round).
  set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  lassign [arrivals slow] top slices
  set latest [expr {[tcl::mathfunc::max {*}[dict values $slices]] + 15.0}]
  dict for {name arrival} $slices {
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
  detailed_placement {*}$displacement

  # Route the trunk nets at the root's double spacing.
  set trunk_rule [[$block findNet clknet_0_core_clk] getNonDefaultRule]
  if {$trunk_rule eq "NULL"} {
    error "the clock root net has no non-default rule"
  }
  set trunk_nets {}
  foreach inst [$block getInsts] {
    if {[string match *_clock_delay_buffer [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {[$net getName] ni $trunk_nets} {
        $net setNonDefaultRule $trunk_rule
        lappend trunk_nets [$net getName]
      }
    }
  }
  puts $report "trunk nets at [$trunk_rule getName]: [lsort $trunk_nets]"

  # Hang each top flop that the builder left on a trunk net or behind a repeater,
  # or on a leaf buffer more than 40 um away, on the leaf net within 40 um
  # (60 um if none is that near) whose registers arrive nearest the target. The
  # builder's clustering hung spine[809] at y 498 um on a leaf buffer at y
  # 349 um, 150 um away, whose other eleven flops stand within 20 um of it;
  # sign-off then read a clock slew of 162.5 ps at its pin (run R22). In R22 every other top flop stood within
  # 30 um of its leaf buffer.
  set dbu [$block getDbUnitsPerMicron]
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
    # Choose within the ECO's 40 um, so that the ECO finds no far flop to hang
    # again. R28's tree stage hung spine[1133] on a leaf buffer 59 um away, and
    # the ECO moved it once more.
    set best {}
    foreach reach {40 60} {
      foreach leaf $leaf_nets {
        lassign $leaf net leaf_arrival lx ly
        if {$leaf_arrival eq "" || (abs($lx - $x) + abs($ly - $y)) / double($dbu) > $reach} {
          continue
        }
        if {![llength $best] || abs($leaf_arrival - $target) < abs([lindex $best 1] - $target)} {
          set best [list $net $leaf_arrival]
        }
      }
      if {[llength $best]} {
        break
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

  # Leaf nets of the core clock with the mean arrival of their flops at SS.
  proc core_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clkbuf_leaf*core_clk* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        set arrival [sink_arrival $net]
        if {$arrival ne ""} {
          lassign [$inst getLocation] lx ly
          lappend leaves [list $net $arrival $lx $ly]
        }
      }
    }
    return $leaves
  }

  # Hang a flop's clock pin on another leaf net and log the move.
  proc rehang {inst net line} {
    global report
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    puts $line
    puts $report $line
  }

  # Remove each buffer whose output net has no load, then its driver in turn
  # if that empties its net. The leaf moves above can leave a tree buffer or
  # repeater driving nothing (R24's wire6522), and flat timing fails on a
  # driver without parasitics. The tree's dummy loads (clkload) have no
  # output net and stay.
  set removed 1
  set unloaded 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        continue
      }
      set line "buffer [$inst getName] ($master) drives no load: removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      puts $line
      puts $report $line
      incr removed
      incr unloaded
    }
  }
  puts $report "$unloaded buffers without load removed"

  # Repair the clock nets that the moves lengthened.
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement {*}$displacement
  estimate_parasitics -placement
  foreach line [clock_summary "balanced"] {
    puts $report $line
  }

  # Route the die globally, as the global-route stage will, and balance
  # again on those routes. Placement estimates put the slices' registers
  # about 80 ps later than the routed tree and miss single leaves behind a
  # detour (R27: a request register 91 ps after a walk register of the same
  # block), so the flat window and the port registers are judged here on
  # global-route parasitics. The global-route stage routes again from
  # scratch with the slices' margin strips closed.
  source [file join [file dirname [info script]] top_layers.tcl]
  global_route
  estimate_parasitics -global_routing
  foreach line [clock_summary "global routes"] {
    puts $report $line
  }
  global_route -start_incremental

  # Size the slices' pin buffers on the global routes, each slice nearest the
  # mean of the six pins.
  set pin_buffers {}
  set pin_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pin_buffers [list [$inst getName] [$block findInst [$inst getName]_clock_delay_buffer]]
      lappend pin_arrivals [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    }
  }
  set pin_target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
  puts $report [format "slice clock pins on global routes: %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $pin_target]
  foreach pair $pin_buffers {
    lassign $pair name buffer
    set original [[$buffer getMaster] getName]
    set best {}
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
      $buffer swapMaster [$db findMaster $master]
      estimate_parasitics -global_routing
      set measured [get_property [get_pins $name/clk] arrival_max_rise]
      if {![llength $best] || abs($measured - $pin_target) < abs([lindex $best 0])} {
        set best [list [expr {$measured - $pin_target}] $master]
      }
    }
    $buffer swapMaster [$db findMaster [lindex $best 1]]
    puts $report [format "slice %s: pin buffer %s now %s, %.1f ps from the mean" $name $original [lindex $best 1] [lindex $best 0]]
  }
  detailed_placement {*}$displacement
  estimate_parasitics -global_routing
  foreach line [clock_summary "pins sized"] {
    puts $report $line
  }

  # Keep every top flop inside the flat skew window. Flat timing holds the
  # core clock's arrival at every register of the top and the slices within
  # 100 ps at SS, a slice register standing at its clock pin's arrival plus
  # its latency inside the slice (earliest and latest from the slice's clock
  # report). A top flop outside the window, less a 25 ps margin for the
  # routed wires, is hung on the nearest leaf net within 40 um whose flops
  # arrive within 15 ps of the slices' mean, at most six flops added to a
  # net. Until R26 only the ECO did this, on sign-off's parasitics, and hung
  # up to 57 flops.
  estimate_parasitics -global_routing
  set stream [open $::env(SLICE_BUILD)/reports/13_clock_slow.txt]
  if {![regexp {clock arrival ([-\d.]+) to ([-\d.]+) ps, mean ([-\d.]+) ps} [read $stream] -> \
    slice_earliest slice_latest slice_mean]} {
    error "no clock arrivals in the slice's slow clock report"
  }
  close $stream
  set slice_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slice_pins [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    }
  }
  set skew_limit 100.0
  set skew_margin 25.0
  set window_low [expr {[tcl::mathfunc::max {*}$slice_pins] + $slice_latest - $skew_limit + $skew_margin}]
  set window_high [expr {[tcl::mathfunc::min {*}$slice_pins] + $slice_earliest + $skew_limit - $skew_margin}]
  set skew_target [expr {[tcl::mathop::+ {*}$slice_pins] / [llength $slice_pins] + $slice_mean}]
  puts $report [format "slice registers at SS %.1f to %.1f ps (mean %.1f), top flops kept within %.1f to %.1f ps" \
    [expr {[tcl::mathfunc::min {*}$slice_pins] + $slice_earliest}] \
    [expr {[tcl::mathfunc::max {*}$slice_pins] + $slice_latest}] $skew_target $window_low $window_high]
  set leaves [core_leaves]
  set added {}
  set skew_rehung 0
  set skew_left 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match u_clock_controller.* [$inst getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival >= $window_low && $arrival <= $window_high} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_arrival lx ly
      set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
      if {$leaf_net eq $net || $distance > 40 || abs($leaf_arrival - $skew_target) > 15
          || ([dict exists $added [$leaf_net getName]] && [dict get $added [$leaf_net getName]] >= 6)} {
        continue
      }
      if {![llength $best] || $distance < [lindex $best 2]} {
        set best [list $leaf_net $leaf_arrival $distance]
      }
    }
    if {![llength $best]} {
      set line [format "flop %s: %.1f ps, outside the window, no leaf net near the slices' mean within 40 um" \
        [$inst getName] $arrival]
      puts $line
      puts $report $line
      incr skew_left
      continue
    }
    dict incr added [[lindex $best 0] getName]
    incr skew_rehung
    rehang $inst [lindex $best 0] [format "flop %s: %.1f ps, now on %s %.0f um away (flops there %.1f ps)" \
      [$inst getName] $arrival [[lindex $best 0] getName] [lindex $best 2] [lindex $best 1]]
  }
  puts $report "$skew_rehung top flops hung on a leaf net nearer the slices' mean, $skew_left left outside the window"

  # Hold the registers on the request and result port paths within 4% of the
  # period of their own mean arrival at SS, inside sign-off's 5% for port
  # registers. The tree aims every flop at the slices' mean, and R24's put
  # three port registers on a late leaf, 59 ps after their mean.
  estimate_parasitics -global_routing
  set period [get_property [get_clocks clk] period]
  set port_registers {}
  foreach pin [concat [get_fanout -flat -endpoints_only -from [get_ports {req_valid req_data*}]] \
    [get_fanin -flat -startpoints_only -to [get_ports {rsp_valid rsp_data*}]]] {
    if {![regsub {/[^/]+$} [get_full_name $pin] {} name]} {
      continue
    }
    # the database keeps the brackets of bus registers escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      dict set port_registers [$inst getName] $inst
    }
  }
  if {![dict size $port_registers]} {
    error "no register found on the request and result port paths"
  }
  set arrivals {}
  dict for {name inst} $port_registers {
    lappend arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set port_limit [expr {0.04 * $period}]
  puts $report [format "port registers: %d, mean arrival %.1f ps at SS, hung when more than %.1f ps off" \
    [dict size $port_registers] $port_mean $port_limit]
  set leaves [core_leaves]
  set port_rehung 0
  dict for {name inst} $port_registers {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {abs($arrival - $port_mean) <= $port_limit} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set best {}
    foreach reach {40 60} {
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_arrival lx ly
        if {$leaf_net eq $net || (abs($lx - $x) + abs($ly - $y)) / double($dbu) > $reach} {
          continue
        }
        if {![llength $best] || abs($leaf_arrival - $port_mean) < abs([lindex $best 1] - $port_mean)} {
          set best [list $leaf_net $leaf_arrival]
        }
      }
      if {[llength $best] && abs([lindex $best 1] - $port_mean) <= $port_limit} {
        break
      }
    }
    if {![llength $best] || abs([lindex $best 1] - $port_mean) >= abs($arrival - $port_mean)} {
      error [format "port register %s: %.1f ps against a mean of %.1f ps, with no nearer leaf net within 60 um" \
        $name $arrival $port_mean]
    }
    incr port_rehung
    rehang $inst [lindex $best 0] [format "port register %s: %.1f ps against a mean of %.1f ps, now on %s (flops there %.1f ps)" \
      $name $arrival $port_mean [[lindex $best 0] getName] [lindex $best 1]]
  }
  puts $report "$port_rehung port registers hung on a leaf net nearer their mean"

  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach line [clock_summary "rebalanced"] {
    puts $report $line
  }
  estimate_parasitics -placement
}

# sum the standard cell area in um2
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

# print the timing summary at both corners, and the slice's cell area
proc summary {stage} {
  set line [format "%-12s setup WNS %6.1f ps, TNS %8.1f ps (SS)   hold WNS %6.1f ps, TNS %8.1f ps (FF)" \
    $stage [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
  if {$::level eq "slice"} {
    append line [format "   area %.1f um2" [cell_area]]
  }
  puts $line
  return $line
}

# summarize the balanced tree
puts $report [summary "tree built"]
if {$level eq "slice"} {
  foreach line [sram_clocks $srams] {
    puts $line
    puts $report $line
  }
}

# Repair setup, then hold at both corners. The slice frees its test inputs for
# both, so that shift paths and the MBIST enable get their hold buffers too.
# The top repairs setup and hold in the functional mode, then hold again with
# the scan enable free, so that the chains get theirs. Its setup stays with
# scan_en at 0: the chains' hops between the band and the slices are far
# longer than a core-clock period, and shift mode has 10 ns for them. A single
# hold pass with scan_en free stopped after a few buffers (RSZ-0064) with the
# request inputs 26 ps short. The parked scan clock keeps its net.
if {$level eq "slice"} {
  set test_inputs [get_ports {test_mode scan_en mbist_en}]
  unset_case_analysis $test_inputs
}
repair_timing -setup -setup_margin 10 -repair_tns 100
puts $report [summary "setup repair"]
set area_before_hold [cell_area]
set instances_before_hold [llength [$block getInsts]]
if {$level eq "slice"} {
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 $test_inputs
} else {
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
}
set hold_area [expr {[cell_area] - $area_before_hold}]
set hold_cells [expr {[llength [$block getInsts]] - $instances_before_hold}]
puts $report [summary "hold repair"]

# legalize
detailed_placement {*}$displacement
# No optimize_mirroring, as in placement: it does not repeat (R26).
if {[catch {check_placement -verbose} message]} {
  write_db $build/${stage}_cts_failed.odb
  error "placement after the clock tree: $message"
}
if {$level eq "top"} {
  global_connect
}
estimate_parasitics -placement
puts $report [summary "legalized"]
if {$level eq "slice"} {
  puts $report "legalized: [register_arrivals]"
} else {
  foreach line [clock_summary "legalized"] {
    puts $report $line
  }
}
set line [format "hold repair added %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_cells $hold_area [expr {100 * $hold_area / [cell_area]}] [cell_area]]
puts $line
puts $report $line

# report the clocks
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1
if {$level eq "slice"} {
  report_clock_latency -scenes fast -digits 1
  foreach line [sram_clocks $srams] {
    puts $line
    puts $report $line
  }
}
close $report

# report the timing
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/$output_db
