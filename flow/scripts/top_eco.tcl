# mfib ECO on the routed database
#
# ECO_STEP=repair, one session a mode: repair on sign-off's parasitics of the
# routed database what they show (slew, load, setup, hold), hang each top flop
# whose leaf clock buffer stands far away on a nearer leaf net, and legalize
# only the new and resized cells. The nets whose pins changed are listed for
# the routing step.
#
# The listed nets are then routed again by top_eco_route.tcl, every other
# wire held where it stands.

set build $::env(TOP_BUILD)
set reports $build/reports
set step $::env(ECO_STEP)
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set changed_file $build/7_eco_nets.txt

if {$step eq "repair"} {
  # One mode a session, with both corners on sign-off's parasitics of the
  # routed database. A net that an earlier session added has none in them,
  # and a pin that one added to a net is not in that net's parasitics: those
  # are judged again at sign-off.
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
  set dbu [$block getDbUnitsPerMicron]
  set ::clock_tree_built 1
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
  read_sdc constraints/mfib/$mode.sdc
  set_propagated_clock [all_clocks]
  set_max_transition 320 [current_design]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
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

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set moved_pins {}

  # A top flop more than 40 um from the leaf buffer that drives its clock is
  # hung on the leaf net within 40 um (60 um if none is that near) whose flops
  # arrive nearest the mean arrival of the top's flops at SS (the rule of the
  # clock-tree stage; R22's tree hung spine[809] 150 um from its buffer,
  # 162.5 ps of clock slew at sign-off). Done in the first mode only.
  if {$mode eq [lindex $::env(ECO_MODES) 0]} {
    # Balance the slices' clock pins. The tree stage delays the slices next to
    # the clock controller with a buffer at their clock pin, sized on
    # placement estimates, which read the long trunk wires to the other
    # slices about 35 ps slower than sign-off's parasitics do. In R27 the
    # delayed slices 1 and 4 then reached their pins at 571.3 and 552.4 ps
    # against 526.7 to 542.5 ps for the others, the slices' registers alone
    # spread over 97 ps of the 100 ps flat limit, and 66 top flops fell
    # outside the window below. Each delay buffer is resized, or removed with
    # the slice pin joined to its input net, whichever brings its slice
    # nearest the mean of the slices without one.
    set db [ord::get_db]
    set undelayed {}
    set delayed {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match g_slice* [$inst getName]]} {
        set buffer [$block findInst [$inst getName]_clock_delay_buffer]
        if {$buffer eq "NULL"} {
          lappend undelayed [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        } else {
          lappend delayed [list $inst $buffer]
        }
      }
    }
    # With a buffer at every slice pin the target is the mean of all six.
    set reference $undelayed
    set reference_name "without a delay buffer"
    if {![llength $reference]} {
      set reference [lmap pair $delayed {get_property [get_pins [[lindex $pair 0] getName]/clk] arrival_max_rise}]
      set reference_name "all buffered"
    }
    if {[llength $reference]} {
      set pin_target [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]
      puts $report [format "slice clock pins %s: mean %.1f ps at SS" $reference_name $pin_target]
      foreach pair $delayed {
        lassign $pair slice buffer
        set name [$slice getName]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {abs($arrival - $pin_target) <= 8} {
          continue
        }
        set original [[$buffer getMaster] getName]
        set best [list [expr {$arrival - $pin_target}] $original]
        foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
          $buffer swapMaster [$db findMaster $master]
          set measured [get_property [get_pins $name/clk] arrival_max_rise]
          if {abs($measured - $pin_target) < abs([lindex $best 0])} {
            set best [list [expr {$measured - $pin_target}] $master]
          }
        }
        $buffer swapMaster [$db findMaster $original]

        # Without the buffer the pin stands at the buffer's input, 4 um away,
        # whose arrival the parasitics give; a pin joined to a net here would
        # be timed at the net's driver.
        set measured [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        if {abs($measured - $pin_target) < abs([lindex $best 0])} {
          set source [[$buffer findITerm A] getNet]
          set pin [$slice findITerm clk]
          set delay_net [$pin getNet]
          $pin disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $delay_net
          $pin connect $source
          lappend moved_pins [$source getName]
          set line [format "slice %s: clock pin %.1f ps against %.1f ps, delay buffer removed: %.1f ps" $name $arrival \
            $pin_target $measured]
        } else {
          $buffer swapMaster [$db findMaster [lindex $best 1]]
          set line [format "slice %s: clock pin %.1f ps against %.1f ps, delay buffer %s now %s: %.1f ps" $name $arrival \
            $pin_target $original [lindex $best 1] [expr {$pin_target + [lindex $best 0]}]]
        }
        puts $line
        puts $report $line
      }
    }

    set leaves {}
    set arrivals {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_leaf*core_clk* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        set sum 0.0
        set count 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
            incr count
          }
        }
        if {$count} {
          lassign [$inst getLocation] lx ly
          lappend leaves [list $net [expr {$sum / $count}] $lx $ly]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set rehung 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      lassign [[$driver getInst] getLocation] dx dy
      if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) <= 40} {
        continue
      }
      set best {}
      foreach reach {40 60} {
        foreach leaf $leaves {
          lassign $leaf leaf_net leaf_arrival lx ly
          if {$leaf_net eq $net || (abs($lx - $x) + abs($ly - $y)) / double($dbu) > $reach} {
            continue
          }
          if {![llength $best] || abs($leaf_arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $leaf_net $leaf_arrival]
          }
        }
        if {[llength $best]} {
          break
        }
      }
      if {![llength $best]} {
        error "flop [$inst getName] stands [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}] um from its leaf buffer, with no leaf net within 60 um"
      }
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      lappend moved_pins [$net getName] [[lindex $best 0] getName]
      incr rehung
      set line [format "flop %s: %.0f um from its leaf buffer, %.1f ps, now on %s (flops there %.1f ps, target %.1f ps)" \
        [$inst getName] [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}] $arrival \
        [[lindex $best 0] getName] [lindex $best 1] $target]
      puts $line
      puts $report $line
    }
    puts $report "$rehung top flops hung on a nearer leaf net"

    # Flat timing holds the core clock's arrival at every register of the top
    # and the slices within 100 ps at SS. A slice register stands at its
    # clock pin's arrival plus its latency inside the slice (earliest, mean
    # and latest from the slice's clock report). R24's tree, balanced on
    # placement estimates, left five leaf nets of top flops 10 to 45 ps after
    # the latest slice register once routed, and the spread at 117.9 ps. Each
    # top flop outside the window that keeps 10 ps of that limit is hung on
    # the nearest leaf net within 60 um whose flops arrive within 15 ps of the
    # slices' mean, at most six flops added to a net. A leaf buffer left
    # without flops is removed below. The window reads the same parasitics as
    # the skew check, so its margin covers only the wires of flops hung here,
    # which have none in this session; with 20 ps, R27's window hung 49 flops
    # that stood 1 to 7 ps past it, 13 ps or more inside the limit, and their
    # routing failed in the spine.
    set stream [open $::env(SLICE_BUILD)/reports/13_clock_slow.txt]
    if {![regexp {clock arrival ([-\d.]+) to ([-\d.]+) ps, mean ([-\d.]+) ps} [read $stream] -> \
      slice_earliest slice_latest slice_mean]} {
      error "no clock arrivals in the slice's slow clock report"
    }
    close $stream
    set slice_pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match g_slice* [$inst getName]]} {
        lappend slice_pins [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      }
    }
    if {![llength $slice_pins]} {
      error "no slice clock pin found"
    }
    set skew_limit 100.0
    set skew_margin 10.0
    set window_low [expr {[tcl::mathfunc::max {*}$slice_pins] + $slice_latest - $skew_limit + $skew_margin}]
    set window_high [expr {[tcl::mathfunc::min {*}$slice_pins] + $slice_earliest + $skew_limit - $skew_margin}]
    set skew_target [expr {[tcl::mathop::+ {*}$slice_pins] / [llength $slice_pins] + $slice_mean}]
    puts $report [format "slice registers at SS %.1f to %.1f ps (mean %.1f), top flops kept within %.1f to %.1f ps" \
      [expr {[tcl::mathfunc::min {*}$slice_pins] + $slice_earliest}] \
      [expr {[tcl::mathfunc::max {*}$slice_pins] + $slice_latest}] $skew_target $window_low $window_high]
    set added {}
    set skew_rehung 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match u_clock_controller.* [$inst getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {$arrival >= $window_low && $arrival <= $window_high} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      lassign [$inst getLocation] x y
      set best {}
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_arrival lx ly
        set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
        if {$leaf_net eq $net || $distance > 60 || abs($leaf_arrival - $skew_target) > 15
            || ([dict exists $added [$leaf_net getName]] && [dict get $added [$leaf_net getName]] >= 6)} {
          continue
        }
        if {![llength $best] || $distance < [lindex $best 2]} {
          set best [list $leaf_net $leaf_arrival $distance]
        }
      }
      if {![llength $best]} {
        set line [format "flop %s: %.1f ps, outside the window, no leaf net near the slices' mean within 60 um" \
          [$inst getName] $arrival]
        puts $line
        puts $report $line
        continue
      }
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      lappend moved_pins [$net getName] [[lindex $best 0] getName]
      dict incr added [[lindex $best 0] getName]
      incr skew_rehung
      set line [format "flop %s: %.1f ps, now on %s %.0f um away (flops there %.1f ps)" [$inst getName] $arrival \
        [[lindex $best 0] getName] [lindex $best 2] [lindex $best 1]]
      puts $line
      puts $report $line
    }
    puts $report "$skew_rehung top flops hung on a leaf net nearer the slices' mean"

    # Sign-off holds the registers on the core clock's port paths to 5% of
    # the period around their mean arrival. The tree balances top flops to the
    # slices' mean, and R24's put three port registers on a late leaf, 59 ps
    # after the port registers' mean at SS. Each port register more than 4%
    # of the period off is hung on the leaf net within 60 um whose flops
    # arrive nearest that mean.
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
    set port_rehung 0
    dict for {name inst} $port_registers {
      set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
      if {abs($arrival - $port_mean) <= $port_limit} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      lassign [$inst getLocation] x y
      set best {}
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_arrival lx ly
        if {$leaf_net eq $net || (abs($lx - $x) + abs($ly - $y)) / double($dbu) > 60} {
          continue
        }
        if {![llength $best] || abs($leaf_arrival - $port_mean) < abs([lindex $best 1] - $port_mean)} {
          set best [list $leaf_net $leaf_arrival]
        }
      }
      if {![llength $best] || abs([lindex $best 1] - $port_mean) >= abs($arrival - $port_mean)} {
        error [format "port register %s: %.1f ps against a mean of %.1f ps, with no nearer leaf net within 60 um" \
          $name $arrival $port_mean]
      }
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      lappend moved_pins [$net getName] [[lindex $best 0] getName]
      incr port_rehung
      set line [format "port register %s: %.1f ps against a mean of %.1f ps, now on %s (flops there %.1f ps)" \
        $name $arrival $port_mean [[lindex $best 0] getName] [lindex $best 1]]
      puts $line
      puts $report $line
    }
    puts $report "$port_rehung port registers hung on a leaf net nearer their mean"

    # Remove each buffer whose output net has no load, then its driver in
    # turn if that empties its net. The tree stage's leaf moves left the
    # repeater wire6522 and its tree buffer driving nothing in R24, and flat
    # timing fails on a driver without parasitics. The tree's dummy loads
    # (clkload) have no output net and stay.
    set removed 1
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
        set input [[$inst findITerm A] getNet]
        set line "buffer [$inst getName] ($master) drives no load: removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
          lappend moved_pins [$input getName]
        }
        puts $line
        puts $report $line
        incr removed
      }
    }
  }

  # Repair slew and load, then setup and hold. Sign-off's parasitics are read
  # here, so the margins are small: the slew limit less 5%, and hold 5 ps.
  set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]
  set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
  repair_design -slew_margin $slew_margin -cap_margin 5
  # Pin swapping is left out: it moves nets between the inputs of a cell
  # that keeps its master, whose nets are not routed again, so the old wires
  # would short on the swapped pins.
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin

  # Paths that a slice launches read hold better here, through the slice's
  # timing view, than flat timing reads them: walk_out[52] of slice 5 into
  # spine[1024] had +14.2 ps at sign-off and -1.8 ps flat at FF (R33), a gap
  # of 16 ps. They keep the global-route stage's 25 ps: a second pass leaves
  # out the paths that the top's own registers and the input ports launch,
  # and those exceptions are taken off after it. The ports are left out
  # through their nets, not by -from, since removing a -from exception also
  # removes the constraints' own exceptions that start at the same ports.
  set slice_margin [expr {[info exists ::env(ECO_SLICE_HOLD_MARGIN)] ? $::env(ECO_SLICE_HOLD_MARGIN) : 25}]
  set top_starts [get_pins -quiet -hierarchical */CLK]
  foreach pin $top_starts {
    if {[string match {g_slice*} [get_full_name $pin]]} {
      error "slice pin [get_full_name $pin] among the top's own launch pins"
    }
  }
  if {[llength $top_starts] < 1000} {
    error "only [llength $top_starts] clock pins of the top's own registers found"
  }
  set port_nets {}
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net]} {
      error "input port [get_full_name $port] has no net of its name"
    }
    lappend port_nets $net
  }
  if {[llength $port_nets] < 100} {
    error "only [llength $port_nets] nets of the input ports found"
  }
  set top_hold_paths [llength [find_timing_paths -path_delay min -from $top_starts -group_path_count 10]]
  set_false_path -hold -from $top_starts
  set_false_path -hold -through $port_nets
  set slice_worst [worst_slack -min -scene fast]
  puts "hold repair at $slice_margin ps on slice-launched paths:\
    [llength $top_starts] clock pins of the top's registers and [llength $port_nets] input port nets\
    left out, worst slack [format %.1f $slice_worst] ps before"
  repair_timing -hold -hold_margin $slice_margin
  puts $report [format "%-8s slice-launched paths: hold WNS %.1f ps before and %.1f ps after the %s ps pass (FF)" \
    $mode $slice_worst [worst_slack -min -scene fast] $slice_margin]
  unset_path_exceptions -hold -from $top_starts
  unset_path_exceptions -hold -through $port_nets
  if {[llength [find_timing_paths -path_delay min -from $top_starts -group_path_count 10]] != $top_hold_paths} {
    error "the top's own hold paths did not come back after the slice-launched pass"
  }
  foreach port {rst_n jtag_trst_n} {
    if {[llength [find_timing_paths -path_delay min -from [get_ports $port]]]} {
      error "the hold exception from $port did not stand after the slice-launched pass"
    }
  }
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
  foreach name $moved_pins {
    if {[$block findNet $name] ne "NULL"} {
      dict set nets $name 1
    }
  }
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

} else {
  error "ECO_STEP is repair, not $step"
}
