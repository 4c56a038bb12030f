# Floorplan of a level

source [file dirname [info script]]/level.tcl
set stage [dict get {slice 2_floorplan top 2_1_floorplan} $level]
source $build/views.tcl

# read the netlist
puts "$design floorplan: reading the netlist"
foreach lef $lefs {
  read_lef $lef
}
if {$level eq "top"} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/[dict get {slice 1_synth.v top synth/1_synth.v} $level]
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core margin and site
set margin 1.08
set site_width 0.054

if {$level eq "slice"} {
  # measure cells, flops and macros
  set cell_area 0.0
  set scan_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]

    # price every flop as the scan twin that scan.tcl puts in its place
    if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
      incr flops
      set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set scan_area [expr {$scan_area + $area}]
  }

  # Size the core for 53% utilization at an aspect ratio of 1.6. Where a column
  # of three SRAMs with rows above and below it needs more height, keep 53% and
  # narrow the core instead.
  set utilization 0.53
  set aspect 1.6
  set core_needed [expr {($scan_area + $macro_area) / $utilization}]
  set sram [[ord::get_db] findMaster fakeram_256x64]
  set sram_height [expr {[$sram getHeight] / double($dbu)}]
  set column_height [expr {2 * ceil($sram_height / 2.16 - 1e-6) * 2.16 + $sram_height}]
  set min_height [expr {$column_height + 2 * 2.16}]
  set core_height [expr {max(sqrt($core_needed * $aspect), $min_height)}]

  # Round the height up to a multiple of 2.16 um, a whole number of rows and of
  # M4 tracks, and the width to sites.
  set core_height [expr {ceil($core_height / 2.16 - 1e-6) * 2.16}]
  set core_width [expr {round($core_needed / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]

  set lines [list \
    [format "standard cells          %6d  %9.1f um2 as synthesized" $cells $cell_area] \
    [format "of which flops          %6d" $flops] \
    [format "standard cells                  %9.1f um2 with scan flops" $scan_area] \
    [format "SRAMs                   %6d  %9.1f um2" $macros $macro_area] \
    [format "core at %.0f%%                   %9.1f um2" [expr {$utilization * 100}] $core_needed] \
    [format "height at aspect %.1f            %9.3f um" $aspect [expr {sqrt($core_needed * $aspect)}]] \
    [format "height of SRAM column and rows  %9.3f um" $min_height] \
    [format "core                    %.3f x %.3f um (%.1f um2, aspect %.2f)" \
      $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_height / $core_width}]] \
    [format "die                     %.3f x %.3f um, margin %.2f um" $die_width $die_height $margin] \
    [format "utilization of the core %.1f%%" \
      [expr {100 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]]
} else {
  # count the top's own cells
  set cells 0
  set flops 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential]} {
      incr flops
    }
  }

  # Find the slices in walk order. The first half climbs the west column from
  # the south, and the second half comes down the east column from the north.
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_slice"} {
      incr count
    }
  }
  if {$count < 2 || $count % 2} {
    error "$count slices found, which do not fill two columns"
  }
  set per_column [expr {$count / 2}]
  set slices {}
  for {set k 0} {$k < $count} {incr k} {
    set inst [$block findInst "g_slice\\\[$k\\\].u_slice"]
    if {$inst eq "NULL"} {
      error "slice $k (g_slice\[$k\].u_slice) is missing from the netlist"
    }
    lappend slices $inst
  }
  set master [[lindex $slices 0] getMaster]
  set slice_width [expr {[$master getWidth] / double($dbu)}]
  set slice_height [expr {[$master getHeight] / double($dbu)}]

  # Derive the die from the slice outline. Slices start on multiples of 2.16 um,
  # a whole number of rows and of M4 tracks, so that their walk pins are on track.
  # A column's slices stand about 10.8 um apart, room for the test wires of the
  # slice above and a few rows of cells between the halos.
  set spine 12.0
  set band 39.96
  set slice_pitch [expr {floor(($slice_height + 10.8) / 2.16 + 1e-6) * 2.16}]
  set column_gap [expr {$slice_pitch - $slice_height}]
  set core_width [expr {ceil((2 * $slice_width + $spine) / $site_width) * $site_width}]
  set core_height [expr {$band + ($per_column - 1) * $slice_pitch + $slice_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]

  set lines [list \
    [format "top cells                %6d  %9.1f um2, %d flops" $cells $cell_area $flops] \
    [format "slices                   %d in two columns, outline %.3f x %.3f um" \
      $count $slice_width $slice_height] \
    [format "core width  %8.3f um = 2 x %.3f slice + %.3f spine, rounded up to sites" \
      $core_width $slice_width $spine] \
    [format "core height %8.3f um = %.3f band + %d x %.3f slice + %d x %.3f gap" \
      $core_height $band $per_column $slice_height [expr {$per_column - 1}] $column_gap] \
    [format "die         %8.3f x %.3f um, margin %.3f um" $die_width $die_height $margin]]
}

# report the derivation
set report [open $build/reports/$stage.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}

# die, core and rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

# routing tracks
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

if {$level eq "top"} {
  # Place the west column unmirrored and the east column mirrored (MY), so that
  # both face the spine. place_macro moves each slice onto the track grid of its
  # pins.
  set west_x $margin
  set east_x [expr {$margin + $slice_width + $spine}]
  for {set k 0} {$k < $count} {incr k} {
    set row [expr {$k < $per_column ? $k : $count - 1 - $k}]
    set y [expr {$margin + $band + $row * $slice_pitch}]
    if {$k < $per_column} {
      place_macro -macro_name [[lindex $slices $k] getName] -location [list $west_x $y] -orientation R0
    } else {
      place_macro -macro_name [[lindex $slices $k] getName] -location [list $east_x $y] -orientation MY
    }
  }

  # Mirrored, the east column's test pins reach their M3 tracks only at some
  # spine widths. Where the nearest one is wider than 12 um, the column moves west
  # by one more M3 track to the next one.
  set west [[lindex $slices 0] getBBox]
  set east [[lindex $slices end] getBBox]
  set spine_placed [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
  set m3_pitch [expr {[[[ord::get_db_tech] findLayer M3] getPitch] / double($dbu)}]
  if {$spine_placed > $spine + 1e-6} {
    set east_x [expr {$east_x - ($spine_placed - $spine) - $m3_pitch}]
    for {set k $per_column} {$k < $count} {incr k} {
      set y [expr {[[[lindex $slices $k] getBBox] yMin] / double($dbu)}]
      [lindex $slices $k] setPlacementStatus UNPLACED
      place_macro -macro_name [[lindex $slices $k] getName] -location [list $east_x $y] -orientation MY
    }
  }

  # Report every gap between slices, the spine included
  set gaps {}
  for {set row 0} {$row < $per_column - 1} {incr row} {
    foreach {south north} [list $row [expr {$row + 1}] [expr {$count - 1 - $row}] [expr {$count - 2 - $row}]] {
      set gap [expr {([[[lindex $slices $north] getBBox] yMin] - [[[lindex $slices $south] getBBox] yMax]) / double($dbu)}]
      lappend gaps [list "slices $south and $north" $gap]
    }
  }
  for {set row 0} {$row < $per_column} {incr row} {
    set west [[lindex $slices $row] getBBox]
    set east [[lindex $slices [expr {$count - 1 - $row}]] getBBox]
    lappend gaps [list "spine, slices $row and [expr {$count - 1 - $row}]" [expr {([$east xMin] - [$west xMax]) / double($dbu)}]]
  }
  foreach slice $slices {
    set box [$slice getBBox]
    set line [format "%-22s %-3s at %8.3f %8.3f um" [$slice getName] [$slice getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    puts $line
    puts $report $line
  }
  foreach gap $gaps {
    lassign $gap name width
    set line [format "gap %-26s %7.3f um" $name $width]
    puts $line
    puts $report $line
    if {$width > 12.0 + 1e-6} {
      error "gap $name is $width um, over the 12 um limit"
    }
  }
}
close $report

# Cut the rows around the slices and add taps
if {$level eq "top"} {
  set halo 1.08
  tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo
}

# Give every tie cell one load, or a single TIELO would feed much of the block.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

puts "$design floorplan: writing $stage.odb"
write_db $build/$stage.odb
