# Scan chain stitching

source [file dirname [info script]]/level.tcl
set stage_files {
  slice {7_place.odb 8_stitch.odb 8_chains.txt}
  top {3_place.odb 4_stitch.odb 4_chains.txt}
}
lassign [dict get $stage_files $level] input output chain_report
set reports $build/reports
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/$input
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [dict get {slice 16 top 32} $level]

# centre of a box in dbu
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Plan the chains: paths holds each chain's flops in shift order (at the top
# only the top's own), chain_order the order of stitching.
if {$level eq "slice"} {
  # find the SRAM columns by their west edges
  set column_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set column_edges [$box xMin] [$box xMax]
    }
  }
  set column_west [lsort -integer [dict keys $column_edges]]
  puts "[llength $column_west] SRAM columns at x [lmap x $column_west {format %.3f [expr {$x / double($dbu)}]}] um"

  # Give each flop its channel, the region east of a column. A flop above or
  # below a column is counted at the nearer edge of that column, so that it
  # joins the lane beside it and never splits a lane across the column.
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    if {![string match SDFH* [$master getName]]} {
      error "[$inst getName] is a [$master getName], not a scan flop"
    }
    lassign [centre [$inst getBBox]] x y
    set channel -1
    set lane_x $x
    foreach west $column_west {
      set east [dict get $column_edges $west]
      if {$x >= $west} {
        incr channel
      }
      if {$x >= $west && $x <= $east} {
        if {$x - $west < $east - $x && $channel > 0} {
          incr channel -1
          set lane_x $west
        } else {
          set lane_x $east
        }
      }
    }
    lappend flops [list $channel $lane_x $y $inst]
  }
  set flop_count [llength $flops]
  puts "$flop_count scan flops"

  # Order the chains west to east by their scan_in pins.
  set chain_order {}
  for {set i 0} {$i < $chains} {incr i} {
    set pin [$block findBTerm "scan_in\[$i\]"]
    lappend chain_order [list [[$pin getBBox] xMin] $i]
  }
  set chain_order [lmap item [lsort -integer -index 0 $chain_order] {lindex $item 1}]

  # Cut the flops, sorted by channel and x, into equal groups, one a chain. A
  # chain climbs north through its west lane and returns south through its
  # east lane. A group that spans two channels takes each channel as a lane
  # and crosses the column between them once, at its north end.
  set flops [lsort -real -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set base [expr {$flop_count / $chains}]
  set extra [expr {$flop_count % $chains}]
  set start 0
  set paths {}
  foreach chain $chain_order {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set group [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set channels [lsort -unique [lmap flop $group {lindex $flop 0}]]
    if {[llength $channels] == 1} {
      set half [expr {$size / 2}]
      set west_lane [lrange $group 0 [expr {$half - 1}]]
      set east_lane [lrange $group $half end]
    } elseif {[llength $channels] == 2} {
      set west_lane [lsearch -all -inline -integer -index 0 $group [lindex $channels 0]]
      set east_lane [lsearch -all -inline -integer -index 0 $group [lindex $channels 1]]
    } else {
      error "chain $chain spans the channels $channels"
    }
    set path [concat [lsort -real -increasing -index 2 $west_lane] [lsort -real -decreasing -index 2 $east_lane]]
    dict set paths $chain [lmap flop $path {lindex $flop 3}]
    dict set chain_channels $chain $channels
  }

  # Put a new cell beside a pin on the south edge, left for detailed
  # placement to legalize.
  proc place_near {inst bterm} {
    set pin [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    $inst setLocation [expr {[$pin xMin] - [[$inst getMaster] getWidth] / 2}] [$core yMin]
    $inst setPlacementStatus PLACED
  }
} else {
  # read the slice chains from the slice's own chain report
  set slice_chain_flops {}
  set file [open $::env(SLICE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s+(inverted|true)\s} $line -> chain flops parity]} {
      dict set slice_chain_flops $chain $flops
    }
  }
  close $file
  set slice_chains [dict size $slice_chain_flops]
  if {!$slice_chains} {
    error "no chains read from $::env(SLICE_CHAINS)"
  }

  # list the slices in walk order
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_slice"} {
      regexp {g_slice\\\[(\d+)\\\]} [$inst getName] -> k
      lappend slices [list $k $inst]
    }
  }
  set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
  set segments_per_chain [expr {[llength $slices] * $slice_chains / $chains}]
  if {$segments_per_chain * $chains != [llength $slices] * $slice_chains} {
    error "[llength $slices] slices of $slice_chains chains do not split into $chains chains"
  }

  # collect the top's scan flops
  set band_top [[[lindex $slices 0] getBBox] yMin]
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [string match SDFH* [$master getName]]} {
      lappend flops $inst
    }
  }
  set flop_count [llength $flops]
  set slice_flop_count [expr {[llength $slices] * [tcl::mathop::+ {*}[dict values $slice_chain_flops]]}]
  puts "$flop_count top scan flops, $slice_flop_count in the slices"

  # Give each point a place along the path that the chains take home: down the
  # spine from the north, then west along the band. The band is walked in 5 um
  # columns and the spine in 5 um rows, each the other way from the last, so
  # that neighbours on a chain stand close.
  set die [$block getDieArea]
  set lane [expr {5 * $dbu}]
  proc home_key {x y} {
    global band_top die lane
    if {$y >= $band_top} {
      set row [expr {([$die yMax] - $y) / $lane}]
      set across [expr {$row % 2 ? $x : [$die xMax] - $x}]
      return [expr {double($row) * 1e7 + $across}]
    }
    set column [expr {([$die xMax] - $x) / $lane}]
    set across [expr {$column % 2 ? $y : $band_top - $y}]
    return [expr {1e12 + double($column) * 1e7 + $across}]
  }

  # Set aside the flops that end the chains: chain c ends on bit 64 + c of
  # the request register, whose 32 upper bits load from the westmost req_data
  # pins. The ends are named, not taken as the westmost flops, because those
  # change with placement and the shift-mode crossing entry lists the ends by
  # name. Stop if one is missing or is no scan flop.
  set tail_register u_request.request
  set tail_base 64
  set tail_names {}
  for {set c 0} {$c < $chains} {incr c} {
    dict set tail_names "$tail_register\[[expr {$tail_base + $c}]\]" $c
  }
  set tails {}
  set body {}
  foreach inst $flops {
    regsub {\$.*} [string map {\\ ""} [$inst getName]] "" register
    if {![dict exists $tail_names $register]} {
      lappend body $inst
      continue
    }
    set c [dict get $tail_names $register]
    if {[dict exists $tails $c]} {
      error "$register is held by both [[dict get $tails $c] getName] and [$inst getName]"
    }
    dict set tails $c $inst
  }
  dict for {register c} $tail_names {
    if {![dict exists $tails $c]} {
      error "chain $c must end on $register, which is no scan flop of the top"
    }
  }

  # The segments of each chain: consecutive slice chains, three a chain, in
  # walk order of the slices.
  set segment_chains {}
  for {set c 0} {$c < $chains} {incr c} {
    set segments {}
    for {set s 0} {$s < $segments_per_chain} {incr s} {
      set g [expr {$c * $segments_per_chain + $s}]
      lappend segments [list [lindex $slices [expr {$g / $slice_chains}]] [expr {$g % $slice_chains}]]
    }
    dict set segment_chains $c $segments
  }

  # Share out the top flops so that every chain has the same length, within one.
  set total [expr {$flop_count + $slice_flop_count}]
  set remaining $total
  set shares {}
  for {set c 0} {$c < $chains} {incr c} {
    set in_slices 0
    foreach segment [dict get $segment_chains $c] {
      incr in_slices [dict get $slice_chain_flops [lindex $segment 1]]
    }
    set length [expr {$remaining / ($chains - $c)}]
    incr remaining -$length
    set share [expr {$length - $in_slices}]
    if {$share < 1} {
      error "chain $c holds $in_slices slice flops, more than its length of $length"
    }
    dict set shares $c $share
  }

  # Hand the body out along the home path. The chain whose last slice pin lies
  # furthest from home takes the first stretch, so a chain leaving a north
  # slice collects flops on its way down the spine.
  set exits {}
  for {set c 0} {$c < $chains} {incr c} {
    lassign [lindex [dict get $segment_chains $c] end] inst j
    lassign [centre [[$inst findITerm "scan_out\[$j\]"] getBBox]] x y
    lappend exits [list $c [home_key $x $y]]
  }
  set keyed [lsort -real -index 1 [lmap inst $body {list $inst [home_key {*}[centre [$inst getBBox]]]}]]
  set start 0
  set paths {}
  foreach exit [lsort -real -index 1 $exits] {
    set c [lindex $exit 0]
    set size [expr {[dict get $shares $c] - 1}]
    dict set paths $c [lmap item [lrange $keyed $start [expr {$start + $size - 1}]] {lindex $item 0}]
    incr start $size
  }
  if {$start != [llength $keyed]} {
    error "[llength $keyed] body flops, $start handed out"
  }

  # close each chain with its own tail
  for {set c 0} {$c < $chains} {incr c} {
    dict lappend paths $c [dict get $tails $c]
  }

  # Take a pin off its net, and remove a tie that is left with no load.
  proc release {iterm} {
    global removed_ties
    set net [$iterm getNet]
    $iterm disconnect
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      return
    }
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed_ties
    }
  }

  # Put a new cell beside a west-edge pin, left for detailed placement to
  # legalize.
  proc place_near {inst bterm} {
    set pin [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    $inst setLocation [$core xMin] [expr {max([$core yMin], [$pin yMin] - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }

  # Net at the start of the buffers that drive a pin
  proc source_net {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
  }

  # stitch the chains by index
  set chain_order {}
  for {set c 0} {$c < $chains} {incr c} {
    lappend chain_order $c
  }
}

# create a net with a checked name
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  return [odb::dbNet_create $block $name]
}

# Stitch each chain. At the top, the RTL already runs scan_in through the
# slice chains, each closed by the slice's own lockup latch, so the chain
# enters a slice only from a port or from another slice's latch and never from
# the top's tree. Check those links, buffer the chain input at its pin, and
# append the top flops, the chain's own tail last, ahead of scan_out.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set removed_ties 0
foreach chain $chain_order {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # buffer the chain input at its pin
  set input_net [$scan_in getNet]
  if {$level eq "slice"} {
    if {$input_net eq "NULL"} {
      set input_net [new_net "scan_in\[$chain\]"]
      $scan_in connect $input_net
    }
    if {[llength [$input_net getITerms]]} {
      error "scan_in\[$chain\] already drives [llength [$input_net getITerms]] pins"
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    place_near $buffer $scan_in
    [$buffer findITerm A] connect $input_net
    set link [new_net scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $link
  } else {
    if {$input_net eq "NULL"} {
      error "scan_in\[$chain\] has no net"
    }
    set loads [$input_net getITerms]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    place_near $buffer $scan_in
    set link [new_net scan_in_buffered_$chain]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $link
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $link
  }

  # check the links through the slice chains
  if {$level eq "top"} {
    set expected $input_net
    foreach segment [dict get $segment_chains $chain] {
      lassign $segment inst j
      set si [$inst findITerm "scan_in\[$j\]"]
      if {[source_net $si] ne $expected} {
        error "[$inst getName] scan_in\[$j\] is not reached from [$expected getName] through buffers"
      }
      set so [$inst findITerm "scan_out\[$j\]"]
      set link [$so getNet]
      if {$link eq "NULL"} {
        set link [new_net scan_chain_${chain}_slice_[string map {\[ _ \] _ . _} [$inst getName]]$j]
        $so connect $link
      }
      set expected $link
    }
    if {[llength [$link getITerms]] > 1} {
      error "the last slice chain of chain $chain already drives [expr {[llength [$link getITerms]] - 1}] pins"
    }
  }

  # Join each flop's SI to the QN of the flop before it. SI followed D until
  # now, so it leaves the D net first.
  set path [dict get $paths $chain]
  set position 0
  foreach inst $path {
    incr position
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $link
    set qn [$inst findITerm QN]
    set link [$qn getNet]
    if {$link eq "NULL"} {
      set link [new_net scan_chain_${chain}_$position]
      $qn connect $link
    }
  }

  # End a slice chain in a lockup latch, open while the clock is low, so that
  # the next clock tree may capture late without losing the last bit.
  if {$level eq "slice"} {
    set last [lindex $path end]
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
    place_near $latch $scan_out
    [$latch findITerm D] connect $link
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set link [new_net scan_lockup_out_$chain]
    [$latch findITerm Q] connect $link
  }

  # Replace the tie that drives scan_out in the RTL: the port's buffer now
  # takes the chain's end, and a tie left with no load goes.
  set port_net [$scan_out getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by one port buffer"
  }
  set port_buffer [[lindex $drivers 0] getInst]
  if {$level eq "slice"} {
    set tie_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $link
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] was driven by [[$tie getMaster] getName], not a tie"
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr removed_ties
    }
  } else {
    release [$port_buffer findITerm A]
    [$port_buffer findITerm A] connect $link
  }
}
puts "$removed_ties ties removed from scan_out"

# Every slice chain input at the top must now be on a chain.
if {$level eq "top"} {
  foreach inst $slices {
    for {set j 0} {$j < $slice_chains} {incr j} {
      set net [[$inst findITerm "scan_in\[$j\]"] getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "[$inst getName] scan_in\[$j\] is on no chain"
      }
    }
  }
}

# Check that every flop of the level is on exactly one chain and the chains
# balance.
set on_chain {}
dict for {chain path} $paths {
  foreach inst $path {
    dict incr on_chain [$inst getName]
  }
}
if {[dict size $on_chain] != $flop_count || [llength [lsort -unique [dict values $on_chain]]] != 1} {
  error "[dict size $on_chain] flops on chains of $flop_count, some more than once"
}
if {$level eq "slice"} {
  set lengths [lmap chain $chain_order {llength [dict get $paths $chain]}]
} else {
  set lengths {}
  foreach chain $chain_order {
    set length [llength [dict get $paths $chain]]
    foreach segment [dict get $segment_chains $chain] {
      incr length [dict get $slice_chain_flops [lindex $segment 1]]
    }
    dict set chain_length $chain $length
    lappend lengths $length
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.02 * $shortest} {
  error "chains of $shortest to $longest flops differ by more than 2%"
}

# legalize and check the placement, within bounds at the top
set displacement [dict get {slice {} top {-max_displacement {2000 400}}} $level]
proc legalize {after} {
  global displacement
  detailed_placement {*}$displacement
  if {[catch {check_placement -verbose} message]} {
    error "placement after $after: $message"
  }
}

# legalize the new cells and connect their supplies
legalize stitching
global_connect

if {$level eq "top"} {
  # Plan the scan enable's tree: the gate that qualifies scan_en with test mode
  # and a root buffer at the pin, and one branch for each slice and one for the
  # band, instead of the chain of load buffers that repair left along the
  # spine. A top flop between the slices joins the nearest slice's branch. The
  # port's other loads, the controller's synchronizer and its scan clock gate,
  # stay on the port's net.
  set enable_gate [$block findInst u_scan_enable_gate]
  if {$enable_gate eq "NULL"} {
    error "the scan enable gate u_scan_enable_gate is missing"
  }
  set enable_net [[$enable_gate findITerm Y] getNet]
  set old_buffers {}
  set enable_loads {}
  set pending [list $enable_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend enable_loads $iterm
      }
    }
  }
  foreach iterm $enable_loads {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan enable: [llength $old_buffers] buffers removed, [llength $enable_loads] loads"

  # sort the loads into branches
  set branch_loads {}
  foreach iterm $enable_loads {
    set inst [$iterm getInst]
    lassign [centre [$inst getBBox]] x y
    set branch band
    if {[[$inst getMaster] isBlock]} {
      set branch [$inst getName]
    } elseif {$y >= $band_top} {
      set nearest ""
      foreach slice $slices {
        lassign [centre [$slice getBBox]] sx sy
        set gap [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set branch [$slice getName]
        }
      }
    }
    dict lappend branch_loads $branch $iterm
  }

  # place the gate and the root at the pin, then a buffer at the middle of each
  # branch's loads
  place_near $enable_gate [$block findBTerm scan_en]
  set root [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] scan_en_root]
  place_near $root [$block findBTerm scan_en]
  [$root findITerm A] connect $enable_net
  set trunk [new_net scan_en_trunk]
  [$root findITerm Y] connect $trunk
  set branch_index 0
  dict for {branch loads} $branch_loads {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - px py
      incr sum_x $px
      incr sum_y $py
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_en_branch_$branch_index]
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk
    set net [new_net scan_en_branch_net_$branch_index]
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    puts [format "scan enable branch %d (%s): %d loads" $branch_index $branch [llength $loads]]
    incr branch_index
  }
  legalize "the scan enable's tree"

  # Distribute the scan clock from its west-edge pin to the clock controller
  # as a clock: repeaters about every 40 um along the way, on clock nets that
  # later repair leaves alone.
  set clock_net [[$block findBTerm scan_clk] getNet]
  set clock_loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend clock_loads $iterm
    }
  }
  lassign [centre [[$block findBTerm scan_clk] getBBox]] from_x from_y
  set to_x 0
  set to_y 0
  foreach iterm $clock_loads {
    lassign [$iterm getAvgXY] - px py
    incr to_x $px
    incr to_y $py
  }
  set to_x [expr {$to_x / [llength $clock_loads]}]
  set to_y [expr {$to_y / [llength $clock_loads]}]
  set span [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set repeaters [expr {max(1, int(ceil($span / 40.0)))}]
  foreach iterm $clock_loads {
    $iterm disconnect
  }
  set driven $clock_net
  for {set k 0} {$k < $repeaters} {incr k} {
    set fraction [expr {double($k) / $repeaters}]
    set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_clk_repeater_$k]
    $repeater setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
      [expr {int($from_y + $fraction * ($to_y - $from_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $driven
    set driven [new_net scan_clk_tree_$k]
    $driven setSigType CLOCK
    [$repeater findITerm Y] connect $driven
  }
  foreach iterm $clock_loads {
    $iterm connect $driven
  }
  $clock_net setSigType CLOCK
  puts [format "scan clock: %d repeaters over %.1f um to %d loads" $repeaters $span [llength $clock_loads]]
  legalize "the scan clock's repeaters"
}

# Repair slew and load on the new nets with the test controls free, then hold
# them at their functional values again. The slice frees its test inputs as at
# placement. The top frees the scan enable, test_mode and the MBIST enable: in
# the functional mode they are constant, so placement left test_mode and
# mbist_en driven by one small gate each across all six slices.
read_sdc $::env([dict get {slice SLICE_SDC top TOP_SDC} $level])
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$level eq "slice"} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
  set_routing_layers -signal M2-M6 -clock M4-M6
  set test_inputs [get_ports {test_mode scan_en mbist_en}]
  unset_case_analysis $test_inputs
} else {
  set_dont_use $dont_use
  set_max_transition 320 [current_design]
  set_routing_layers -signal M2-M7 -clock M4-M7
  set scan_enable [get_ports scan_en]
  set test_controls [get_pins {u_clock_controller.test_mode$*/QN u_mbist_sequencer.mbist_en$*/QN}]
  unset_case_analysis $scan_enable
  unset_case_analysis $test_controls
  set_dont_touch [get_nets scan_clk*]
}
estimate_parasitics -placement
repair_design
if {$level eq "slice"} {
  set_case_analysis 0 $test_inputs
} else {
  set_case_analysis 0 $scan_enable
  set_case_analysis 1 $test_controls
  unset_dont_touch [get_nets scan_clk*]
}
legalize repair

# Check that each top chain's own tail still drives its scan_out, through
# buffers alone, after repair.
if {$level eq "top"} {
  foreach chain $chain_order {
    set tail [dict get $tails $chain]
    set driver [[source_net [$block findBTerm "scan_out\[$chain\]"]] getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] ne $tail || [[$driver getMTerm] getName] ne "QN"} {
      error "scan_out\[$chain\] is not driven by [$tail getName] through buffers"
    }
  }
  puts "every top chain ends on its own bit of $tail_register, $tail_base and up"
}

# list a chain's flops in shift order, at their origins in um
proc report_flops {report path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set k 0
  foreach inst $path {
    incr k
    set box [$inst getBBox]
    puts $report [format "  %4d  %8.3f %8.3f  %s" $k [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [$inst getName]]
  }
}

# Write the chain report: a summary, then each chain in shift order. Every
# SDFH flop drives the chain from QN, so a bit is inverted at each flop and
# reaches scan_out inverted when the chain holds an odd number of flops. The
# lockup latches do not invert.
set report [open $reports/$chain_report w]
puts $report "Scan chains of $design, stitched in placement order"
puts $report ""
if {$level eq "slice"} {
  # distance between two instances in um
  proc distance {from to} {
    set a [$from getBBox]
    set b [$to getBBox]
    set dx [expr {abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2}]
    set dy [expr {abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2}]
    return [expr {($dx + $dy) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  puts $report [format "%-5s %5s  %-9s  %-6s  %8s  %8s  %8s" chain flops parity channels "hop max" "hops um" "pins um"]
  set total_wire 0.0
  foreach chain [lsort -integer $chain_order] {
    set path [dict get $paths $chain]
    set hops {}
    for {set k 1} {$k < [llength $path]} {incr k} {
      lappend hops [distance [lindex $path [expr {$k - 1}]] [lindex $path $k]]
    }
    set ends [expr {[distance [$block findInst scan_in_buffer_$chain] [lindex $path 0]]
      + [distance [lindex $path end] [$block findInst scan_lockup_$chain]]}]
    set wire [tcl::mathop::+ {*}$hops]
    set total_wire [expr {$total_wire + $wire + $ends}]
    set parity [expr {[llength $path] % 2 ? "inverted" : "true"}]
    set line [format "%-5d %5d  %-9s  %-6s  %8.1f  %8.1f  %8.1f" $chain [llength $path] $parity \
      [join [lmap c [dict get $chain_channels $chain] {string index ABCDEFGH $c}] ""] \
      [tcl::mathfunc::max {*}$hops] $wire $ends]
    puts $report $line
    puts $line
  }
  set line [format "%d flops on %d chains of %d to %d (%.2f%% apart), %.0f um of chain wire" \
    $flop_count $chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $total_wire]
  puts $report ""
  puts $report $line
  puts $line
  puts $report ""
  puts $report "Parity \"inverted\" means that scan_out shows the complement of the bit shifted in"
  puts $report "at scan_in, because each flop passes it on from QN. Flop k of a chain, counted"
  puts $report "from 1 at scan_in, drives the complement of that bit on QN when k is odd. The"
  puts $report "lockup latch after the last flop opens while clk is low and does not invert."
  foreach chain [lsort -integer $chain_order] {
    puts $report ""
    puts $report "chain $chain: scan_in\[$chain\] -> scan_in_buffer_$chain"
    report_flops $report [dict get $paths $chain]
    puts $report "  scan_lockup_$chain -> scan_out\[$chain\]"
  }
} else {
  # distance between two points in um
  proc distance {a b} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
  }

  puts $report "Chain c ends on $tail_register\[$tail_base + c\], which drives scan_out\[c\] through buffers."
  puts $report ""
  puts $report [format "%-5s %5s  %-9s  %11s  %9s  %9s  %8s  %s" chain flops parity "slice flops" "top flops" \
    "top wire" "tail x" "slice chains"]
  set top_wire 0.0
  foreach chain $chain_order {
    set path [dict get $paths $chain]
    set wire 0.0
    for {set k 1} {$k < [llength $path]} {incr k} {
      set wire [expr {$wire + [distance [centre [[lindex $path [expr {$k - 1}]] getBBox]] \
        [centre [[lindex $path $k] getBBox]]]}]
    }
    set top_wire [expr {$top_wire + $wire}]
    set length [dict get $chain_length $chain]
    set names [lmap segment [dict get $segment_chains $chain] {
      format "%s:%d" [[lindex $segment 0] getName] [lindex $segment 1]
    }]
    set line [format "%-5d %5d  %-9s  %11d  %9d  %9.1f  %8.2f  %s" $chain $length \
      [expr {$length % 2 ? "inverted" : "true"}] [expr {$length - [llength $path]}] [llength $path] $wire \
      [expr {[[[lindex $path end] getBBox] xMin] / double($dbu)}] [join $names " "]]
    puts $report $line
    puts $line
  }
  set line [format "%d flops on %d chains of %d to %d (%.2f%% apart), %d in the top, %.0f um of top chain wire" \
    $total $chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $flop_count $top_wire]
  puts $report ""
  puts $report $line
  puts $line
  puts $report ""
  puts $report "Parity \"inverted\" means that scan_out shows the complement of the bit shifted in"
  puts $report "at scan_in. Each scan flop passes the bit on from QN; the lockup latch at the end"
  puts $report "of every slice chain does not invert."
  foreach chain $chain_order {
    puts $report ""
    puts $report "chain $chain: scan_in\[$chain\] -> scan_in_buffer_$chain"
    foreach segment [dict get $segment_chains $chain] {
      lassign $segment inst j
      puts $report [format "  slice %s chain %d, %d flops, scan_in\[%d\] -> scan_out\[%d\]" [$inst getName] $j \
        [dict get $slice_chain_flops $j] $j $j]
    }
    report_flops $report [dict get $paths $chain]
    puts $report "  -> scan_out\[$chain\]"
  }
}
close $report

write_db $build/$output
