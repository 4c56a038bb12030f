# Pin placement of a level

source [file dirname [info script]]/level.tcl
set stages {slice {2_floorplan 3_pins} top {2_1_floorplan 2_2_pins}}
lassign [dict get $stages $level] input_stage stage
puts "$design pins: reading $input_stage.odb"
read_db $build/$input_stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Expand one line of the pin-order file. Buses on one line are interleaved bit
# by bit, each in the order written.
proc expand_line {terms} {
  set buses {}
  foreach term $terms {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $term -> name from to]} {
      set bits {}
      set step [expr {$from > $to ? -1 : 1}]
      for {set i $from} {$i != $to + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
      }
      lappend buses $bits
    } else {
      lappend buses [list $term]
    }
  }
  set pins {}
  for {set i 0} {$i < [llength [lindex $buses 0]]} {incr i} {
    foreach bits $buses {
      lappend pins [lindex $bits $i]
    }
  }
  return $pins
}

# Read the pin order. An axis line marks where the top's south edge crosses
# the spine axis.
set edges {}
set file [open flow/pins/$design.pins]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    lassign $line - edge layer pitch
    lappend edges $edge
    dict set layers $edge $layer
    dict set pitches $edge $pitch
    dict set order $edge {}
    continue
  }
  if {$level eq "top" && $line eq "axis"} {
    dict set axis_index $edge [llength [dict get $order $edge]]
    continue
  }
  dict lappend order $edge {*}[expand_line $line]
}
close $file

# check that the file names every port exactly once
set listed {}
foreach edge $edges {
  foreach pin [dict get $order $edge] {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which is no port of $design"
    }
    if {[dict exists $listed $pin]} {
      error "pin order names $pin twice"
    }
    dict set listed $pin 1
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $listed [$bterm getName]]} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

# find the spine axis between the southern slices of the two columns
if {$level eq "top"} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_slice"} {
      incr count
    }
  }
  set west [[$block findInst {g_slice\[0\].u_slice}] getBBox]
  set east [[$block findInst "g_slice\\\[[expr {$count - 1}]\\\].u_slice"] getBBox]
  set spine_axis [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set band_middle [expr {([$core yMin] + [$west yMin]) / 2.0 / $dbu}]
  puts [format "spine axis at x = %.3f um, band middle at y = %.3f um" $spine_axis $band_middle]
}

# The slice centres each group on its edge: the east edge runs north to south
# on a horizontal layer, the south edge west to east on a vertical one. The top
# puts the south edge's axis mark on the spine axis and centres the west edge
# on the band below the slices. The first pin of each edge goes on a track of
# its layer.
set die [$block getDieArea]
foreach edge $edges {
  set layer [dict get $layers $edge]
  set pitch [dict get $pitches $edge]
  set pins [dict get $order $edge]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set step $pitch
  if {$level eq "slice"} {
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set span [expr {([llength $pins] - 1) * $pitch}]
    if {$edge eq "east"} {
      set start [expr {$die_height / 2 + $span / 2}]
      set step [expr {-$pitch}]
      set size {0.240 0.024}
      set edge_position [expr {$die_width - [lindex $size 0] / 2}]
    } else {
      set start [expr {$die_width / 2 - $span / 2}]
      set size {0.018 0.240}
      set edge_position [expr {[lindex $size 1] / 2}]
    }
  } else {
    if {$edge eq "south"} {
      set start [expr {$spine_axis - ([dict get $axis_index south] - 0.5) * $pitch}]
      set size {0.024 0.240}
      set edge_position [expr {[$die yMin] / double($dbu)}]
    } else {
      set start [expr {$band_middle - ([llength $pins] - 1) * $pitch / 2}]
      set size {0.240 0.024}
      set edge_position [expr {[$die xMin] / double($dbu)}]
    }
  }
  set vertical [expr {$edge in {east west}}]
  if {$vertical} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set track_offset [expr {[lindex $tracks 0] / double($dbu)}]
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set start [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
  puts [format "%-5s %3d pins on %s, pitch %.3f um, from %.3f to %.3f um" \
    $edge [llength $pins] $layer $pitch $start [expr {$start + $step * ([llength $pins] - 1)}]]

  set position $start
  foreach pin $pins {
    if {$vertical} {
      set location [list $edge_position $position]
    } else {
      set location [list $position $edge_position]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# check the sides of the buses
if {$level eq "top"} {
  foreach bterm [$block getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set name [$bterm getName]
    if {[string match req_* $name] && $x >= $spine_axis} {
      error "$name lies east of the spine axis"
    }
    if {[string match rsp_* $name] && $x <= $spine_axis} {
      error "$name lies west of the spine axis"
    }
  }
}

puts "$design pins: writing $stage.odb"
write_db $build/$stage.odb
