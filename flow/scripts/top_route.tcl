# Detailed routing of the top
#
# The top's route stage (flow/top.mk). The slice's route stage is route.tcl;
# that script's top branch is not run since this one was written, and it is
# left as it stands because the slice's stage key covers route.tcl, so that
# editing it builds the slice and then the whole top again.
#
# The router's iterations are bounded at 10. On R38's global route (commit
# 59006cb) the first ten iterations took 97 minutes at 12 threads and left 21
# violations (3,209 after the first); the twenty after them took about three
# hours more, most of them "guides tiles" iterations that ran on one thread for
# 8 to 23 minutes each, and at the 30th 5 violations were still left (M6, at
# the slices' edges). R37 went the same way (8 left after 2 h 48 min). What
# the router leaves is written to 7_route_failed.odb and its report, and the
# route-fix stage routes those nets again with every other wire held
# (top_eco_route.tcl).

source [file dirname [info script]]/level.tcl
if {$level ne "top"} {
  error "top_route.tcl routes the top; the slice's stage is route.tcl"
}
set reports $build/reports
source $build/views.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/6_groute.odb

# Route on the global guides, on M2 to M7; M8 was named to the global router
# only (top_layers.tcl). The router writes its report and database only at its
# end.
set_routing_layers -signal M2-M7 -clock M4-M7
set report $reports/7_route_drc.rpt
detailed_route \
  -output_drc $report \
  -droute_end_iter 10 \
  -verbose 1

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
  write_db $build/7_route_failed.odb
  error "detailed routing left $violations violations, see $report"
}
write_db $build/7_route.odb
