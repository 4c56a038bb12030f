# mfib detailed routing

set build $::env(TOP_BUILD)
set reports $build/reports
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/6_groute.odb

# route on the global guides
# on M2 to M7; M8 was named to the global router only (top_layers.tcl)
# R18 routed clean in 12 iterations. R20 held 2 violations from the 30th to
# the 57th, and the router writes its report and database only at its end, so
# the iterations are bounded: what is left then is written and located.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1

# Count what the router left, one block a violation in its report.
set violations 0
if {[file exists $reports/7_route_drc.rpt]} {
  set file [open $reports/7_route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "detailed routing left $violations violations"
if {$violations} {
  write_db $build/7_route_failed.odb
  error "detailed routing left $violations violations, see $reports/7_route_drc.rpt"
}
write_db $build/7_route.odb
