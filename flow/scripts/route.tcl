# Detailed routing

source [file dirname [info script]]/level.tcl
set reports $build/reports
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}

# stage names and layers of each level
if {$level eq "slice"} {
  set input 10_groute
  set stage 11_route
  set top_layer M6
} else {
  set input 6_groute
  set stage 7_route
  set top_layer M7
}
read_db $build/$input.odb

# Route on the global guides. The top routes on M2 to M7; M8 was named to the
# global router only (top_layers.tcl). At the top R18 routed clean in 12
# iterations and R20 held 2 violations from the 30th to the 57th. The router
# writes its report and database only at its end, so the top's iterations are
# bounded and what is left then is written and located.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set report $reports/${stage}_drc.rpt
if {$level eq "slice"} {
  detailed_route \
    -output_drc $report \
    -verbose 1
} else {
  detailed_route \
    -output_drc $report \
    -droute_end_iter 30 \
    -verbose 1
}

# Count what the router left. Its report holds one block a violation, each
# opening with the rule's name. The router's log gives the wire length and
# vias on each layer.
set violations 0
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "detailed routing left $violations violations"
if {$violations} {
  write_db $build/${stage}_failed.odb
  error "detailed routing left $violations violations, see $report"
}
write_db $build/$stage.odb
