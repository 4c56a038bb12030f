# mfib: clear what detailed routing left, on its database
#
# Reads the router's report of the database it left, takes the nets that each
# violation names, destroys their wires, routes them again globally and in
# detail, and fails if any violation is left. Everything else keeps its wires.

set build $::env(TOP_BUILD)
set reports $build/reports
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/7_route_failed.odb
set block [ord::get_db_block]

# the nets that the report names, and where
set file [open $reports/7_route_drc.rpt]
set text [read $file]
close $file
set violations 0
set names {}
set type ""
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
    incr violations
  } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      regsub {^net:} $source {} source
      set net [$block findNet $source]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names $source 1
      }
    }
  } elseif {[regexp {^bbox = (.*)$} $line -> where]} {
    puts "left by the router: $type at $where"
  }
}
if {$violations == 0} {
  error "$reports/7_route_drc.rpt lists no violation, so there is nothing to clear"
}
if {[dict size $names] == 0} {
  error "the $violations violations name no signal net"
}
puts "$violations violations, nets: [join [dict keys $names] {, }]"

source [file join [file dirname [info script]] top_layers.tcl]
global_connect
set destroyed 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# The database keeps each net's global guides, so the nets are routed again
# on their own guides: a new global route in this session would give every
# net new guides, and the detailed router then reroutes the whole die (run R19).
puts "[dict size $names] nets to route again, $destroyed of them had wires"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/7_route_fix_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1

set left 0
set file [open $reports/7_route_fix_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr left
  }
}
close $file
puts "routing again left $left violations"
if {$left} {
  write_db $build/7_route_fix_failed.odb
  error "routing again left $left violations, see $reports/7_route_fix_drc.rpt"
}
write_db $build/7_route_fix.odb
