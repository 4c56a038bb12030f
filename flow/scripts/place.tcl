# Placement

source [file dirname [info script]]/level.tcl
set reports $build/reports
set stage [expr {$level eq "slice" ? 7 : 3}]
source $build/views.tcl

# views at SS, then the design
if {$level eq "top"} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/[expr {$level eq "slice" ? "6_scan.odb" : "2_4_scan.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# Read the constraints and keep every warning: one means that a constraint
# names nothing in the design.
sta::redirect_string_begin
read_sdc [expr {$level eq "slice" ? $::env(SLICE_SDC) : $::env(TOP_SDC)}]
set sdc_warnings [sta::redirect_string_end]
puts -nonewline $sdc_warnings
foreach line [split $sdc_warnings "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend problems "constraints: $line"
  }
}

# wire models and cells for repair
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$level eq "slice"} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_dont_use $dont_use
  # The slice views give their pins no slew limit, so the cells' own 320 ps
  # holds for the whole top. Without it, long nets to the far slices go unbuffered.
  set_max_transition 320 [current_design]
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# fences of the top's spine, controllers and MBIST records
if {$level eq "top"} {
  # find the spine between the two columns
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_slice"} {
      incr count
    }
  }
  set west [[$block findInst {g_slice\[0\].u_slice}] getBBox]
  set east [[$block findInst "g_slice\\\[[expr {$count - 1}]\\\].u_slice"] getBBox]
  set north [[$block findInst "g_slice\\\[[expr {$count / 2 - 1}]\\\].u_slice"] getBBox]
  set spine [list [$west xMax] [$west yMin] [$east xMin] [$north yMax]]

  # Fence the spine registers into the spine, with the gates between them and
  # the slices' walk ports. The registers are the startpoints that feed walk_in
  # and the endpoints that walk_out reaches.
  set spine_registers {}
  set spine_cells {}
  foreach {cone ends} [list \
    [get_fanin -to [get_pins -hierarchical g_slice*/walk_in*] -flat -only_cells] \
    [get_fanin -to [get_pins -hierarchical g_slice*/walk_in*] -flat -startpoints_only -only_cells] \
    [get_fanout -from [get_pins -hierarchical g_slice*/walk_out*] -flat -only_cells] \
    [get_fanout -from [get_pins -hierarchical g_slice*/walk_out*] -flat -endpoints_only -only_cells]] {
    foreach cell $cone {
      set inst [sta::sta_to_db_inst $cell]
      if {![[$inst getMaster] isBlock]} {
        dict set spine_cells $inst 1
      }
    }
    foreach cell $ends {
      set inst [sta::sta_to_db_inst $cell]
      if {![[$inst getMaster] isBlock]} {
        dict set spine_registers $inst 1
      }
    }
  }
  set spine_registers [dict keys $spine_registers]

  # Fence the clock controller and the MBIST sequencer, with the gates that feed
  # their registers, into the middle of the spine, so that the core clock and the
  # MBIST broadcast start halfway along it. Their fence is sized to a tenth
  # filled, since global placement diverged in a fence filled to a quarter, and
  # the spine's fence takes the rest of the spine.
  set owned [get_cells {u_clock_controller.* u_mbist_sequencer.*}]
  set control_cells {}
  set control_area 0
  foreach cell [concat [get_fanin -to [get_pins -of_objects $owned -filter "direction == input"] \
    -flat -only_cells] $owned] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $spine_cells $inst] || [dict exists $control_cells $inst]} {
      continue
    }
    # The scan enable gate feeds the sequencer's SE pins but is the root of the
    # scan enable's tree, which stitching places at the scan_en pin.
    if {[$inst getName] eq "u_scan_enable_gate"} {
      continue
    }
    set master [$inst getMaster]
    if {![$master isBlock] && (![$master isSequential] || [lsearch -exact $owned $cell] >= 0)} {
      dict set control_cells $inst 1
      set control_area [expr {$control_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  puts "[llength $spine_registers] spine registers, [dict size $spine_cells] cells in the spine fence,\
    [dict size $control_cells] in the control fence"

  # Keep both fences within the spine's rows, clear of the slices' halos and
  # 2.16 um short of its ends, so that legalization has no reason to push a
  # register out into a gap between slices or into the band.
  set fence_left [lindex $spine 2]
  set fence_right [lindex $spine 0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [lindex $spine 0] && [$box xMax] <= [lindex $spine 2]} {
      set fence_left [expr {min($fence_left, [$box xMin])}]
      set fence_right [expr {max($fence_right, [$box xMax])}]
    }
  }
  set middle [expr {([lindex $spine 1] + [lindex $spine 3]) / 2}]
  set half [expr {round($control_area / 0.1 / ($fence_right - $fence_left) / 2)}]
  set control_bottom [expr {$middle - $half}]
  set control_top [expr {$middle + $half}]

  set fence_bottom [expr {[lindex $spine 1] + round(2.16 * $dbu)}]
  set fence_top [expr {[lindex $spine 3] - round(2.16 * $dbu)}]
  set spine_region [odb::dbRegion_create $block spine]
  odb::dbBox_create $spine_region $fence_left $fence_bottom $fence_right $control_bottom
  odb::dbBox_create $spine_region $fence_left $control_top $fence_right $fence_top
  set spine_group [odb::dbGroup_create $spine_region spine]
  foreach inst [dict keys $spine_cells] {
    $spine_group addInst $inst
  }
  set control_region [odb::dbRegion_create $block control]
  odb::dbBox_create $control_region $fence_left $control_bottom $fence_right $control_top
  set control_group [odb::dbGroup_create $control_region control]
  foreach inst [dict keys $control_cells] {
    $control_group addInst $inst
  }
  puts [format "control fence from %.2f to %.2f um" [expr {$control_bottom / double($dbu)}] \
    [expr {$control_top / double($dbu)}]]

  # Capture each slice's MBIST records beside the slice. The records (a fail bit
  # and a first failing address for each of its nine SRAMs, 81 pins on the
  # slice's south edge) go to the TAP's status register. Placed freely, the
  # register and its capture gates gathered in the band, and the records of the
  # slices above the lower row ran down the spine, the only vertical channel
  # beside M7 over the slices, which the walk buses fill (runs R15 and R17). Each
  # slice's share of the register, with the gates between its record pins and
  # those register bits, is fenced into the rows just below the record pins:
  # the gap under the slice, or the band for the lower row. Only the register's
  # shift path, TCK and a few controls then run between the slices.
  set record_regions {}
  set record_groups {}
  set record_cells 0
  set record_flops {}
  set core_box [$block getCoreArea]
  for {set k 0} {$k < $count} {incr k} {
    set slice [$block findInst "g_slice\\\[$k\\\].u_slice"]
    set pins [get_pins -quiet "g_slice\\\[$k\\\].u_slice/mbist_fail*"]
    if {![llength $pins]} {
      error "slice $k has no MBIST record pins"
    }
    set flops {}
    foreach cell [get_fanout -from $pins -flat -endpoints_only -only_cells] {
      if {[string match {u_tap.dr_shift*} [get_full_name $cell]]} {
        lappend flops $cell
      }
    }
    if {![llength $flops]} {
      error "no status register bit of the TAP captures the records of slice $k"
    }
    lappend record_flops {*}$flops
    set cone {}
    foreach cell [get_fanin -to [get_pins -of_objects $flops -filter "direction == input"] -flat -only_cells] {
      dict set cone [get_full_name $cell] 1
    }
    set members {}
    foreach cell [concat [get_fanout -from $pins -flat -only_cells] $flops] {
      set name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $control_cells $inst]
          || [dict exists $spine_cells $inst] || ![dict exists $cone $name]} {
        continue
      }
      dict set members $inst 1
    }
    # the rows below the record pins, clear of the slice's halo
    set x_min [$core_box xMax]
    set x_max [$core_box xMin]
    foreach iterm [$slice getITerms] {
      if {[string match {mbist_fail*} [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
      }
    }
    set slice_box [$slice getBBox]
    set top [expr {[$slice_box yMin] - round(1.08 * $dbu)}]
    set bottom [expr {max([$core_box yMin], [$slice_box yMin] - round(10.8 * $dbu) + round(1.08 * $dbu))}]
    set left [expr {max([$core_box xMin], $x_min - round(5.4 * $dbu))}]
    set right [expr {min([$core_box xMax], $x_max + round(5.4 * $dbu))}]
    set region [odb::dbRegion_create $block records_$k]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region records_$k]
    foreach inst [dict keys $members] {
      $group addInst $inst
    }
    lappend record_regions $region
    lappend record_groups $group
    incr record_cells [dict size $members]
    puts [format "records of slice %d: %d register bits, %d cells fenced in %.2f %.2f %.2f %.2f um" $k \
      [llength $flops] [dict size $members] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
  }

  # Fence the TAP beside the JTAG pins at the west end of the band. Placed
  # freely, its registers drifted about 80 um east (R24), and TDO crossed that
  # distance through long-wire repeaters. The fence takes the TAP's registers
  # except the record bits fenced above, every register that drives a test
  # output port, the gates that feed those registers and the gates between
  # them and the ports. The scan_out ports are tied off until stitching, which
  # ends top chain c on u_request.request[64+c] beside the request pins, so
  # their tie cells are left out.
  set fenced {}
  foreach group [concat [list $spine_group $control_group] $record_groups] {
    foreach inst [$group getInsts] {
      dict set fenced $inst 1
    }
  }
  set tap_registers {}
  set tap_flops {}
  foreach cell [get_cells u_tap.*] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![dict exists $fenced $inst]} {
      dict set tap_registers $inst 1
      lappend tap_flops $cell
    }
  }
  set tdo_drivers {}
  foreach port {jtag_tdo jtag_tdo_en scan_out*} {
    foreach cell [get_fanin -to [get_ports $port] -flat -startpoints_only -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
      }
      if {[dict exists $fenced $inst]} {
        error "[$inst getName] drives $port but stands in another fence"
      }
      if {![dict exists $tap_registers $inst]} {
        dict set tap_registers $inst 1
        lappend tap_flops $cell
      }
      if {$port ne "scan_out*"} {
        dict set tdo_drivers $inst $port
      }
    }
  }
  foreach port {jtag_tdo jtag_tdo_en} {
    if {$port ni [dict values $tdo_drivers]} {
      error "no register drives $port"
    }
  }

  # Leave free the gates that also feed the record bits, such as the shift and
  # capture enables and their buffer trees. Fenced here, they stretched those
  # trees from the TAP to every record fence.
  set shared {}
  foreach cell [get_fanin -to [get_pins -of_objects $record_flops -filter "direction == input"] -flat -only_cells] {
    dict set shared [get_full_name $cell] 1
  }
  set tap_cells $tap_registers
  foreach cell [concat [get_fanin -to [get_pins -of_objects $tap_flops -filter "direction == input"] -flat -only_cells] \
    [get_fanin -to [get_ports {jtag_tdo jtag_tdo_en scan_out*}] -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]
        && ![string match TIE* [[$inst getMaster] getName]] && ![dict exists $fenced $inst]
        && ![dict exists $shared [get_full_name $cell]]} {
      dict set tap_cells $inst 1
    }
  }
  set tap_registers [dict keys $tap_registers]
  set tap_area 0
  foreach inst [dict keys $tap_cells] {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * double([$master getHeight])}]
  }

  # Size the fence as a square filled to a fifth, in whole rows and sites, and
  # centre it on the JTAG pins. It stands at least 2.16 um clear of the core's
  # west and south edges, a channel for the port buffers and later repair.
  set jtag_low [$core_box yMax]
  set jtag_high [$core_box yMin]
  foreach bterm [$block getBTerms] {
    if {[string match jtag_* [$bterm getName]]} {
      set box [$bterm getBBox]
      set jtag_low [expr {min($jtag_low, [$box yMin])}]
      set jtag_high [expr {max($jtag_high, [$box yMax])}]
    }
  }
  if {$jtag_low > $jtag_high} {
    error "no JTAG pin found"
  }
  set tap_utilization 0.2
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set tap_side [expr {sqrt($tap_area / $tap_utilization)}]
  set tap_height [expr {int(ceil($tap_side / $row_height)) * $row_height}]
  set tap_width [expr {int(ceil($tap_area / $tap_utilization / $tap_height / $site_width)) * $site_width}]
  set channel [expr {round(2.16 * $dbu)}]
  set tap_left [expr {[$core_box xMin] + $channel}]
  set tap_bottom [expr {max([$core_box yMin] + $channel, ($jtag_low + $jtag_high - $tap_height) / 2)}]
  set tap_bottom [expr {[$core_box yMin] + ($tap_bottom - [$core_box yMin]) / $row_height * $row_height}]
  set tap_fence [list $tap_left $tap_bottom [expr {$tap_left + $tap_width}] [expr {$tap_bottom + $tap_height}]]
  if {[lindex $tap_fence 3] > [$west yMin] - $channel} {
    error "the TAP's fence of [expr {$tap_height / double($dbu)}] um does not fit in the band"
  }
  foreach region $record_regions {
    foreach box [$region getBoundaries] {
      if {[$box xMin] < [lindex $tap_fence 2] && [lindex $tap_fence 0] < [$box xMax]
          && [$box yMin] < [lindex $tap_fence 3] && [lindex $tap_fence 1] < [$box yMax]} {
        error "the TAP's fence overlaps the fence [$region getName]"
      }
    }
  }
  set tap_region [odb::dbRegion_create $block tap]
  odb::dbBox_create $tap_region {*}$tap_fence
  set tap_group [odb::dbGroup_create $tap_region tap]
  foreach inst [dict keys $tap_cells] {
    $tap_group addInst $inst
  }
  puts [format "TAP: %d registers, %d cells, %.1f um2 fenced at %.0f%% in %.2f %.2f %.2f %.2f um" \
    [llength $tap_registers] [dict size $tap_cells] [expr {$tap_area / double($dbu * $dbu)}] \
    [expr {100 * $tap_utilization}] {*}[lmap value $tap_fence {expr {$value / double($dbu)}}]]
}

if {$level eq "slice"} {
  # global placement, timing-driven
  global_placement -timing_driven -routability_driven -density 0.6
} else {
  # Place timing-driven. Global placement keeps every other cell out of a fence,
  # so the buffers of its timing repair are dropped rather than kept, or the spine
  # nets would detour around the spine.
  global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0

  # Bring back the cells that global placement left far from everything they
  # connect to. When its spine region diverges, the placer returns to an
  # earlier iteration at about 21% overflow, and cells stay where that
  # iteration had them: in R27 an XNOR of the request hash, whose inputs and
  # load stand in the band, was left 200 um away beside the east column, and
  # its path missed setup by 119 ps at global route. A cell outside a fence
  # that stands more than 30 um outside the box of the pins it connects to
  # (on nets of under 40 pins) is moved to their median, and detailed
  # placement legalizes it there.
  set dbu [$block getDbUnitsPerMicron]
  set stranded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      continue
    }
    lassign [$inst getLocation] x y
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set outside [expr {max([lindex $xs 0] - $x, 0, $x - [lindex $xs end]) + max([lindex $ys 0] - $y, 0, $y - [lindex $ys end])}]
    if {$outside > 30 * $dbu} {
      set middle [expr {[llength $xs] / 2}]
      $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
      incr stranded
      puts [format "cell %s: %.1f um outside its pins' box, moved to %.1f %.1f um" [$inst getName] \
        [expr {$outside / double($dbu)}] [expr {[lindex $xs $middle] / double($dbu)}] [expr {[lindex $ys $middle] / double($dbu)}]]
    }
  }
  puts "$stranded cells moved back beside the pins they connect to"

  # Drop the fences once their cells stand in place. Detailed placement would
  # keep every other cell out of them, the repair buffers among them.
  foreach group [concat [list $spine_group $control_group $tap_group] $record_groups] \
    region [concat [list $spine_region $control_region $tap_region] $record_regions] {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }

  # Give every load its own tie cell beside it. The tie cells made at the
  # floorplan stand where global placement left them, kept out of the spine's
  # fence: in run R15, 77 of 139 ties stood more than 20 um from the slice pin
  # that they drive, 10 mm of wire in all, much of it along the spine.
  repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
  repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
}

# Free the test inputs, at the top the scan enable alone, while the ports are
# buffered and the nets repaired. Under case analysis their nets count as
# constant, so buffer_ports would leave them unbuffered, yet scan_en reaches
# every scan flop and, at the top, every slice. All return to their functional
# value for the timing reports. The top's parked scan clock gets no port
# buffer, since the clock tree starts there.
set test_inputs [get_ports [expr {$level eq "slice" ? {test_mode scan_en mbist_en} : {scan_en}}]]
unset_case_analysis $test_inputs
if {$level eq "top"} {
  set_dont_touch [get_nets scan_clk]
}
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_inputs
if {$level eq "top"} {
  unset_dont_touch [get_nets scan_clk]
}

# detailed placement
if {$level eq "slice"} {
  detailed_placement
} else {
  # Legalize with room to move a repair buffer that landed over a slice to the
  # nearest row, up to half a slice away.
  detailed_placement -max_displacement {2000 400}
}
# No optimize_mirroring: its tie-break follows memory addresses, so the same
# input gave 3,923 or 3,924 mirrored cells and builds did not repeat (R26).
if {[catch {check_placement -verbose} message]} {
  lappend problems "placement: $message"
}
estimate_parasitics -placement

if {$level eq "top"} {
  # Count the spine registers outside the spine. A register in a gap between
  # slices may stand partly beyond the spine's edge, so its centre is taken.
  set outside 0
  foreach inst $spine_registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [lindex $spine 0] || $x > [lindex $spine 2] || $y < [lindex $spine 1] || $y > [lindex $spine 3]} {
      incr outside
    }
  }
  puts "$outside of [llength $spine_registers] spine registers lie outside the spine"
  if {$outside} {
    lappend problems "$outside spine registers lie outside the spine"
  }

  # Every TAP register, the drivers of jtag_tdo and jtag_tdo_en among them,
  # must stand with its centre inside the TAP's fence.
  lassign $tap_fence tap_left tap_bottom tap_right tap_top
  set outside 0
  set distances {}
  foreach inst $tap_registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {($x - [[$block getDieArea] xMin]) / double($dbu)}]
    lappend distances $distance
    if {$x < $tap_left || $x > $tap_right || $y < $tap_bottom || $y > $tap_top} {
      incr outside
      puts [format "TAP register %s stands outside the TAP's fence at %.2f %.2f um" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[dict exists $tdo_drivers $inst]} {
      puts [format "%s drives %s from %.2f um east of the west edge" [$inst getName] \
        [dict get $tdo_drivers $inst] $distance]
    }
  }
  puts [format "TAP registers %.2f to %.2f um east of the west edge, %d of %d outside the TAP's fence" \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] $outside [llength $tap_registers]]
  if {$outside} {
    lappend problems "$outside TAP registers lie outside the TAP's fence"
  }

  # Every tie cell must stand within 20 um of each of its loads.
  set far_ties 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          set pin [$load getBBox]
          set distance [expr {(abs([$pin xMin] - [$box xMin]) + abs([$pin yMin] - [$box yMin])) / double($dbu)}]
          if {$distance > 20} {
            incr far_ties
            puts [format "tie %s stands %.1f um from its load %s/%s" [$inst getName] $distance \
              [[$load getInst] getName] [[$load getMTerm] getName]]
          }
        }
      }
    }
  }
  if {$far_ties} {
    lappend problems "$far_ties tie cells stand more than 20 um from a load"
  }
}

# unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set report [open $reports/${stage}_check_setup.txt w]
puts $report $setup_text
close $report
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: (.*)} $line -> what]} {
    lappend problems "timing setup: $what"
  }
}

# The macros must stand placed and fixed inside the core, clear of each other.
# The slice's SRAMs have their pins to the east and on M4 tracks. The top's
# slices stand on the manufacturing grid, the west column unmirrored and the
# east column mirrored.
set core [$block getCoreArea]
if {$level eq "slice"} {
  set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set m4_first [lindex [$m4_tracks getGridY] 0]
  set m4_pitch [expr {[lindex [$m4_tracks getGridY] 1] - $m4_first}]
} else {
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name lies outside the core"
  }
  if {$level eq "slice"} {
    if {[$inst getOrient] ne "MY"} {
      lappend problems "macro $name is [$inst getOrient], its pins do not face east"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_first) % $m4_pitch} {
          lappend problems "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
        }
      }
    }
  } else {
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "macro $name is off the manufacturing grid"
    }
    regexp {g_slice\\\[(\d+)\\\]} $name -> k
    set orient [expr {$k < $count / 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      lappend problems "macro $name is [$inst getOrient], not $orient"
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macro $name overlaps [$other getName]"
    }
  }
}

# supply pins of every instance, then the grid of each net
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend problems "$floating supply pins are on no net"
}
if {$level eq "top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply $net: $message"
  }
}

# timing at SS
set worst_order [expr {$level eq "slice" ? "-sort_by_slack" : ""}]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$worst_order \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing_worst.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_timing_hold.txt
if {$level eq "top"} {
  report_checks -path_delay max -format end -group_path_count 10 -digits 1
}
report_worst_slack -max -digits 1
report_tns
if {$level eq "slice"} {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
}

if {$level eq "slice"} {
  # Report S2 of each level. Its registers are those that drive the result SRAM,
  # which the level reads at the end of S2, and it ends there or at a register.
  set registers {}
  set flops {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend flops $cell
    }
  }
  set lookup_levels {}
  foreach inst $macros {
    if {[regexp {^g_level\\\[(\d+)\\\]\.u_level\.u_result\.u_ram$} [$inst getName] -> lookup_level]} {
      lappend lookup_levels $lookup_level
    }
  }
  if {[llength $lookup_levels] == 0} {
    lappend problems "no result SRAM found for the S2 reports"
  }
  foreach lookup_level [lsort -integer $lookup_levels] {
    set sram_pins [get_pins "g_level\\\[$lookup_level\\\].u_level.u_result.u_ram/*_in*"]
    set s2_registers {}
    foreach cell [get_fanin -to $sram_pins -flat -startpoints_only -only_cells] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend s2_registers $cell
      }
    }
    puts "level $lookup_level: [llength $s2_registers] registers drive the result SRAM"
    report_checks -path_delay max -from $s2_registers -to $sram_pins \
      -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_timing_s2_sram_level$lookup_level.txt
    report_checks -path_delay max -from $s2_registers -to $flops \
      -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
      > $reports/${stage}_timing_s2_registers_level$lookup_level.txt
    report_checks -path_delay max -from $s2_registers -to $sram_pins -format end -digits 1
    report_checks -path_delay max -from $s2_registers -to $flops -format end -digits 1
  }
}

# area and utilization
report_design_area
if {$level eq "top"} {
  # Utilization counts the cells against the rows, which leave out the slices
  # and their halos.
  set cell_area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
      incr cells
    }
  }
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy]}]
  }
  puts [format "standard cells %d, %.1f um2 in %.1f um2 of rows, utilization %.1f%%" $cells \
    [expr {$cell_area / double($dbu * $dbu)}] [expr {$row_area / double($dbu * $dbu)}] \
    [expr {100.0 * $cell_area / $row_area}]]
}
sta::redirect_file_begin $reports/${stage}_cell_usage.txt
report_cell_usage -verbose
sta::redirect_file_end

if {[llength $problems]} {
  write_db $build/${stage}_place_failed.odb
  foreach problem $problems {
    puts "FAIL $problem"
  }
  error "placement stage failed with [llength $problems] problems"
}
write_db $build/${stage}_place.odb
