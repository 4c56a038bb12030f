# mfib: route a few nets of a routed database again, every other wire held
#
# The detailed router, run on a routed database, works over the whole die and
# moves wires that nobody changed: on the top it took 27 minutes an iteration
# at 8 threads, and left 154 violations on M1 and M2 that the first route did
# not have (run R22). Here the nets to route again are routed alone, with every
# other net's wires held as special wires, which the router takes as fixed.
# Special nets made in the database itself crashed the router as it wrote the
# pins' access points back, so the held design goes through DEF, as 'signoff
# help closing' (ECOs) describes. Sessions, chosen by ECO_ROUTE_STEP:
#
#   nets   the nets to route again into $work/nets.txt: those in ECO_CHANGED
#          (a file, one name a line, written by the ECO's repair sessions) and
#          those that the detailed router's report ECO_ROUTER_REPORT names,
#          when the input is the database it left with violations.
#   check  the router's checker on the whole of ECO_IN, into
#          $work/check_before.rpt.
#   hold   ECO_IN and the nets in nets.txt: destroys
#          their wires, turns every other signal and clock net special with its
#          shapes as special wires, and writes $work/held.def.
#   route  reads the LEFs and held.def, routes the listed nets globally on M4
#          to M7 (their pins are reached from there) and in detail, and writes
#          $work/routed.def, with the router's report in $work/drc.rpt.
#   apply  ECO_IN again: destroys the listed nets' wires, writes the new ones
#          from routed.def's wiring through the wire encoder, as the DEF
#          reader does, checks the die with the router's checker against
#          the same check of ECO_IN, and writes ECO_OUT. It fails if the
#          router left a violation, if a net has no wire, or if the check
#          finds a violation on a routed net or more violations on the other
#          nets than before.
#          A checker's violation on a routed net is written to
#          $work/keepouts.txt, which the next routing attempt keeps clear,
#          unless it lies over a pin of a net routed again, on the pin's
#          layer or the one above it; there a held signal net that it names
#          is written to $work/released.txt instead (keep_out). Where the
#          router's own marker names a held signal net, that net is written
#          to $work/released.txt. The next attempt routes the released nets
#          again with the others. $work/retry is written when the next
#          attempt has a new keep-out or a new net to route.

set build $::env(TOP_BUILD)
set work $::env(ECO_WORK)
set step $::env(ECO_ROUTE_STEP)
source $build/views.tcl
file mkdir $work

proc read_names {file} {
  set stream [open $file]
  set names {}
  foreach name [split [string trim [read $stream]] "\n"] {
    set name [string trim $name]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $stream
  return [lsort -unique $names]
}

# violations of a router or checker report, as {type layer box sources}
proc report_violations {file} {
  if {![file exists $file]} {
    error "no report $file"
  }
  set stream [open $file]
  set list {}
  set type ""
  set sources ""
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {^bbox = (.*) on Layer (\S+)$} $line -> box layer]} {
      lappend list [list $type $layer $box $sources]
    } elseif {$line ne "" && ![string match "cuts:*" $line] && ![string match "comment:*" $line]} {
      error "$file: line not understood: $line"
    }
  }
  close $stream
  return $list
}

# The pins of the nets routed again, as {name levels xMin yMin xMax yMax}:
# the routing levels of the pin's shapes and its box in database units.
proc routed_pins {block names} {
  set pins {}
  foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set levels {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend levels [$layer getRoutingLevel]
          }
        }
      }
      set box [$iterm getBBox]
      lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [lsort -unique -integer $levels] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set levels {}
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend levels [$layer getRoutingLevel]
          }
        }
      }
      set box [$bterm getBBox]
      lappend pins [list [$bterm getName] [lsort -unique -integer $levels] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pins
}

# The pin of a net routed again that a place to keep out on a layer (x1 y1
# x2 y2 in um) covers on the pin's own level or the one above it, or "". Such
# a place is not kept out, since the router reaches the pin through it: in
# R39's ECO four attempts ended on shorts of net6377 with M2 keep-outs over its
# own M1 pins (_7217_/B1 and _7191_/B1 in the band). Higher ones stay: in
# R39's route-fix an M3 keep-out over the M1 pin _7969_/Y was needed.
proc covered_pin {block pins layer x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  set level [[[$block getTech] findLayer $layer] getRoutingLevel]
  set b1 [expr {round($x1 * $dbu)}]
  set c1 [expr {round($y1 * $dbu)}]
  set b2 [expr {round($x2 * $dbu)}]
  set c2 [expr {round($y2 * $dbu)}]
  foreach pin $pins {
    lassign $pin pin_name pin_levels p1 q1 p2 q2
    if {($level in $pin_levels || ($level - 1) in $pin_levels)
        && $p1 <= $b2 && $b1 <= $p2 && $q1 <= $c2 && $c1 <= $q2} {
      return $pin_name
    }
  }
  return ""
}

# Markers of a report that name a routed net. Each marker's box, grown by
# 0.1 um, is added to $work/keepouts.txt, which the next routing attempt keeps
# clear of its layer. Where that place would cover a pin of a routed net (see
# covered_pin), a held signal net that the marker names is written to
# $work/released.txt instead and routed again with the others in the next
# attempt, so that the router sees both as its own wires: the router does not
# apply every rule of its checker to held (special) wires. Releasing every
# held signal net that a marker named, also where a keep-out could stand,
# kept R40's route-fix at one M2 corner spacing between a released net's pin
# and a clock net for four attempts; keeping every such marker clear left
# R39's ECO on M2 corner spacings over net6377's own pins. A marker whose
# place covers such a pin and that names no held signal net (a clock or
# supply net, a cell, a slice) cannot be mended here and is listed.
# $work/retry is written only when the next attempt has a new keep-out or a
# new net to route: otherwise its input would be this attempt's, and the
# router repeats exactly at a fixed thread count.
# Returns how many markers name a routed net.
proc keep_out {violations names work} {
  set block [ord::get_db_block]
  set pins [routed_pins $block $names]
  set old_keepouts {}
  if {[file exists $work/keepouts.txt]} {
    set stream [open $work/keepouts.txt]
    foreach line [split [string trim [read $stream]] "\n"] {
      if {[string trim $line] ne ""} {
        lappend old_keepouts [string trim $line]
      }
    }
    close $stream
  }
  set old_released {}
  if {[file exists $work/released.txt]} {
    set old_released [read_names $work/released.txt]
  }
  set keepouts {}
  set released {}
  set count 0
  foreach violation $violations {
    set routed 0
    set held {}
    foreach source [regexp -all -inline {\S+} [lindex $violation 3]] {
      if {![regsub {^net:} $source {} source]} {
        continue
      }
      if {[lsearch -exact -sorted $names $source] >= 0} {
        set routed 1
        continue
      }
      set net [$block findNet $source]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isSpecial]} {
        lappend held $source
      }
    }
    if {!$routed} {
      continue
    }
    incr count
    puts "on a routed net: $violation"
    lassign $violation - layer box
    if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $box -> x1 y1 x2 y2]} {
      error "box $box not understood"
    }
    set keepout [list $layer [expr {$x1 - 0.1}] [expr {$y1 - 0.1}] [expr {$x2 + 0.1}] [expr {$y2 + 0.1}]]
    set covered [covered_pin $block $pins {*}$keepout]
    if {$covered eq ""} {
      if {$keepout ni $old_keepouts && $keepout ni $keepouts} {
        lappend keepouts $keepout
      }
    } elseif {[llength $held]} {
      puts "  its place covers pin $covered of a routed net: routed again next: $held"
      lappend released {*}$held
    } else {
      puts "  not mended here: its place covers pin $covered of a routed net and it names no held signal net"
    }
  }
  if {[llength $keepouts]} {
    set stream [open $work/keepouts.txt a]
    foreach keepout $keepouts {
      puts $stream $keepout
    }
    close $stream
    puts "[llength $keepouts] new places kept clear in the next attempt"
  }
  set new_released {}
  foreach name [lsort -unique $released] {
    if {$name ni $old_released} {
      lappend new_released $name
    }
  }
  if {[llength $new_released]} {
    set stream [open $work/released.txt a]
    puts $stream [join $new_released "\n"]
    close $stream
    puts "[llength $new_released] held nets that the checker's markers name are routed again in the next attempt: $new_released"
  }
  if {[llength $keepouts] || [llength $new_released]} {
    close [open $work/retry w]
  } elseif {$count} {
    puts "no new keep-out and no new net to route: a next attempt would repeat this one, and none is made"
  }
  return $count
}

# The checker's whole-die run works in tiles and also reports markers at the
# rim of a tile's extended box, where the tile holds only part of the wiring.
# A marker counts only when a check of its own box finds it again.
proc confirmed_violations {violations work} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set kept {}
  foreach violation $violations {
    lassign $violation type layer box
    if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $box -> x1 y1 x2 y2]} {
      error "box $box not understood"
    }
    set corners [list [expr {round(($x1 - 0.05) * $dbu)}] [expr {round(($y1 - 0.05) * $dbu)}] \
      [expr {round(($x2 + 0.05) * $dbu)}] [expr {round(($y2 + 0.05) * $dbu)}]]
    file delete -force $work/check_again.rpt
    drt::check_drc -box $corners -output_file $work/check_again.rpt
    foreach again [report_violations $work/check_again.rpt] {
      lassign $again again_type again_layer again_box
      regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $again_box -> a1 b1 a2 b2
      if {$again_type eq $type && $again_layer eq $layer
          && $a1 <= $x2 && $x1 <= $a2 && $b1 <= $y2 && $y1 <= $b2} {
        lappend kept $violation
        break
      }
    }
  }
  return $kept
}

if {$step eq "nets"} {
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  set names {}
  if {[info exists ::env(ECO_CHANGED)]} {
    foreach name [read_names $::env(ECO_CHANGED)] {
      lappend names $name
    }
  }
  if {[info exists ::env(ECO_ROUTER_REPORT)]} {
    set violations [report_violations $::env(ECO_ROUTER_REPORT)]
    if {![llength $violations]} {
      error "$::env(ECO_ROUTER_REPORT) lists no violation"
    }
    # A supply net in a violation keeps its wires, and the signal net beside
    # it is routed again (R28: VSS and net6429 on M3 in the spine). A
    # violation with no signal net cannot be mended here.
    foreach violation $violations {
      puts "left by the router: $violation"
      set signal_nets 0
      foreach source [regexp -all -inline {\S+} [lindex $violation 3]] {
        if {![regsub {^net:} $source {} source]} {
          continue
        }
        set net [$block findNet $source]
        if {$net ne "NULL" && ([$net getSigType] in {POWER GROUND} || [$net isSpecial])} {
          puts "supply net $source held"
          continue
        }
        lappend names $source
        incr signal_nets
      }
      if {!$signal_nets} {
        error "a violation names no signal net to route again: $violation"
      }
    }
  }
  # held nets that an earlier attempt's router markers named
  if {[file exists $work/released.txt]} {
    foreach name [read_names $work/released.txt] {
      puts "released by an earlier attempt: $name"
      lappend names $name
    }
  }
  set kept {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in $::env(ECO_IN)"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      error "net $name is a supply or special net"
    }
    lappend kept $name
  }
  if {![llength $kept]} {
    error "no net to route again"
  }
  set stream [open $work/nets.txt w]
  puts $stream [join $kept "\n"]
  close $stream
  puts "[llength $kept] nets to route again"
  exit
}

set names [read_names $work/nets.txt]
if {![llength $names]} {
  error "no net to route again in $work/nets.txt"
}

if {$step eq "hold"} {
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in $::env(ECO_IN)"
    }
    if {[$net isSpecial]} {
      error "net $name is special"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held 0
  set shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    $net clearGuides
    if {[$net isSpecial] || [lsearch -exact -sorted $names [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # a net without wires (a single pin, or none) stays unrouted
      $net setSpecial
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "[llength $names] nets to route again; $held nets held as $shapes special shapes"
  write_def $work/held.def

} elseif {$step eq "check"} {
  read_db $::env(ECO_IN)
  set_routing_layers -signal M2-M7 -clock M4-M7
  drt::check_drc -output_file $work/check_before.rpt
  puts "[llength [report_violations $work/check_before.rpt]] violations in $::env(ECO_IN)"

} elseif {$step eq "route"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $work/held.def
  set block [ord::get_db_block]
  set regular 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr regular
    }
  }
  puts "$regular regular nets in the held design"
  if {$regular != [llength $names]} {
    error "$regular regular nets in the held design, for [llength $names] to route"
  }
  # places where an earlier attempt broke a rule against a held wire
  set dbu [$block getDbUnitsPerMicron]
  # A place over a pin of a net routed again is not kept out (covered_pin):
  # a net released since the place was written can have a pin under it.
  set pins [routed_pins $block $names]
  if {[file exists $work/keepouts.txt]} {
    set stream [open $work/keepouts.txt]
    foreach line [split [string trim [read $stream]] "\n"] {
      lassign $line layer x1 y1 x2 y2
      set covered [covered_pin $block $pins $layer $x1 $y1 $x2 $y2]
      if {$covered ne ""} {
        puts "not kept out of $layer: $x1 $y1 $x2 $y2 um, over pin $covered of a net routed again"
        continue
      }
      odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
      puts "kept out of $layer: $x1 $y1 $x2 $y2 um"
    }
    close $stream
  }
  source [file join [file dirname [info script]] top_layers.tcl]
  # Alone on the die, the nets would take the lowest layers; the first route
  # gave such long nets M4 and up.
  set_routing_layers -signal M4-M8 -clock M6-M7
  global_route -verbose
  foreach name $names {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      error "net $name got no global guide"
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  file delete -force $work/drc.rpt
  detailed_route -output_drc $work/drc.rpt -droute_end_iter 30 -verbose 1
  set left [llength [report_violations $work/drc.rpt]]
  puts "the router left $left violations"

  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "net $name has no wire after routing"
    }
  }
  set stream [open $work/router.txt w]
  puts $stream $left
  close $stream
  # The new wires go to the database through DEF, whose patches (RECT) the
  # Tcl interface to the wire decoder cannot read.
  write_def $work/routed.def

} elseif {$step eq "apply"} {
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set stream [open $work/router.txt]
  set router_violations [string trim [read $stream]]
  close $stream
  if {$router_violations != 0} {
    # A held signal net that the router's markers name is routed again in
    # the next attempt, its wires taken off with the others (R34: a new hold
    # buffer's pin was reached on M2 only across a held net, and keeping the
    # marker's box clear left the same short in four attempts).
    set released {}
    foreach violation [report_violations $work/drc.rpt] {
      foreach source [regexp -all -inline {\S+} [lindex $violation 3]] {
        if {![regsub {^net:} $source {} source] || [lsearch -exact -sorted $names $source] >= 0} {
          continue
        }
        set net [$block findNet $source]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
          continue
        }
        lappend released $source
      }
    }
    set old_released {}
    if {[file exists $work/released.txt]} {
      set old_released [read_names $work/released.txt]
    }
    set new_released {}
    foreach name [lsort -unique $released] {
      if {$name ni $old_released} {
        lappend new_released $name
      }
    }
    set released $new_released
    if {[llength $released]} {
      set stream [open $work/released.txt a]
      puts $stream [join $released "\n"]
      close $stream
      close [open $work/retry w]
    }
    error "the router left $router_violations violations on the nets it routed, see $work/drc.rpt;\
      [llength $released] held nets that they name are routed again in the next attempt: $released"
  }

  # each routed net's entry in the NETS section of routed.def
  set stream [open $work/routed.def]
  set text [read $stream]
  close $stream
  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text]
  if {$nets_start < 0 || $nets_end < 0} {
    error "routed.def has no NETS section"
  }
  set entries {}
  foreach entry [split [string range $text $nets_start $nets_end] ";"] {
    set tokens [regexp -all -inline {\S+} $entry]
    set at [lsearch -exact $tokens "-"]
    if {$at >= 0} {
      dict set entries [lindex $tokens [expr {$at + 1}]] [lrange $tokens [expr {$at + 2}] end]
    }
  }

  # DEF wiring to the wire encoder, as the DEF reader does it
  set encoder [odb::dbWireEncoder]
  foreach name $names {
    set net [$block findNet $name]
    if {![dict exists $entries $name]} {
      error "net $name is not in routed.def"
    }
    set tokens [dict get $entries $name]
    set at [lsearch -exact $tokens "ROUTED"]
    if {$at < 1 || [lindex $tokens [expr {$at - 1}]] ne "+"} {
      error "net $name has no + ROUTED wiring in routed.def"
    }
    set rule [$net getNonDefaultRule]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set i [expr {$at + 1}]
    set count [llength $tokens]
    set x ""
    set y ""
    set new_path 1
    while {$i < $count} {
      set token [lindex $tokens $i]
      if {$new_path} {
        set layer [$tech findLayer $token]
        if {$layer eq "NULL"} {
          error "net $name: layer $token not in the technology"
        }
        incr i
        set taper 0
        if {[lindex $tokens $i] eq "TAPER"} {
          set taper 1
          incr i
        }
        if {$rule ne "NULL" && !$taper} {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule eq "NULL"} {
            error "net $name: rule [$rule getName] has no $token"
          }
          $encoder newPath $layer ROUTED $layer_rule
        } else {
          $encoder newPath $layer ROUTED
        }
        set new_path 0
        continue
      }
      switch -- $token {
        "(" {
          set close [lsearch -start $i -exact $tokens ")"]
          set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
          if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
          if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
          if {[llength $values] == 3} {
            $encoder addPoint $x $y [lindex $values 2]
          } elseif {[llength $values] == 2} {
            $encoder addPoint $x $y
          } else {
            error "net $name: point ( $values ) not understood"
          }
          set i [expr {$close + 1}]
        }
        RECT {
          if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
            error "net $name: RECT not understood"
          }
          $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
          incr i 7
        }
        NEW {
          set new_path 1
          incr i
        }
        "+" {
          # the next option of the net ends its wiring
          break
        }
        default {
          if {[string is integer $token] || $token in {MASK VIRTUAL STYLE TAPERRULE}} {
            error "net $name: $token in the wiring is not handled"
          }
          set tech_via [$tech findVia $token]
          if {$tech_via ne "NULL"} {
            $encoder addTechVia $tech_via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
              error "net $name: via $token is neither in the technology nor in the block"
            }
            $encoder addVia $via
          }
          incr i
        }
      }
    }
    $encoder end
  }
  puts "[llength $names] nets given their new wires"

  # The router's checker on the whole die, against its check of ECO_IN.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set before [report_violations $work/check_before.rpt]
  drt::check_drc -output_file $work/check_after.rpt
  set after [confirmed_violations [report_violations $work/check_after.rpt] $work]
  # The router does not see every rule against held wires (R22's first try:
  # a corner spacing on M4 to a held net). Each such marker releases the held
  # net or is kept out in the next routing attempt (keep_out).
  set on_routed [keep_out $after $names $work]
  # Before routing, the routed nets' old wires, destroyed since, can touch
  # new or moved cells; only the other violations are compared.
  set before_other 0
  foreach violation $before {
    set named 0
    foreach source [regexp -all -inline {\S+} [lindex $violation 3]] {
      regsub {^net:} $source {} source
      if {[lsearch -exact -sorted $names $source] >= 0} {
        set named 1
      }
    }
    if {!$named} {
      incr before_other
    }
  }
  set after_other [expr {[llength $after] - $on_routed}]
  set line "check of the die: [llength $before] violations before ($before_other not on the nets routed again), [llength $after] after found again in their own tiles ($on_routed on the routed nets)"
  puts $line
  set report [open $build/reports/7_eco.txt a]
  puts $report $line
  close $report
  # Every marker found again fails, on any net: the repair sessions can break
  # rules on nets that are not routed again, and ECO_IN already holds those.
  if {[llength $after]} {
    write_db $build/7_eco_failed.odb
    error "the routed nets break the router's rules: $line"
  }
  write_db $::env(ECO_OUT)
} else {
  error "ECO_ROUTE_STEP is check, hold, route or apply, not $step"
}
