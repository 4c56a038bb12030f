# Hand-off constraints and timing views from a final database

set level $::env(HANDOFF_LEVEL)
set build $::env(HANDOFF_BUILD)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
source $build/views.tcl

# The typical corner uses the slow corner's libraries at TT, with the slice's
# typical view in place of its slow one.
set typical_libs [string map {_SS_ _TT_ mfib_slice_slow.lib mfib_slice_typical.lib} $slow_libs]
foreach lib [set ${corner}_libs] {
  if {![file exists $lib]} {
    error "library $lib is missing"
  }
}

# load the level at one corner with its extracted wires
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
foreach name {6_final.odb 6_final.spef} {
  if {![file exists $build/$name]} {
    error "$build/$name is missing"
  }
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1

# Resolve the mode file: the port budgets that count from the mean clock
# arrival take the register nearest that mean in this database.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_sdc constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  file mkdir $out
  write_sdc -no_timestamp -digits 3 $out/$mode.sdc
  puts "wrote $out/$mode.sdc, $level $mode at the $corner corner"
}

# The block's own views: its functional timing at this corner, and the
# abstract with the slow view.
# write_timing_model counts the inputs' driving cell into every arc, so the
# view reads the level's constraints without set_driving_cell: a copy of them,
# with those lines dropped, in a folder that is removed afterwards.
if {[info exists ::env(HANDOFF_MODEL)]} {
  set copies [file join $out .view_constraints_$corner]
  file delete -force $copies
  file mkdir $copies
  set dropped 0
  foreach file [glob constraints/$level/*.sdc] {
    set stream [open $file]
    set lines {}
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*set_driving_cell} $line]} {
        incr dropped
      } else {
        lappend lines $line
      }
    }
    close $stream
    set stream [open [file join $copies [file tail $file]] w]
    puts -nonewline $stream [join $lines "\n"]
    close $stream
  }
  if {!$dropped} {
    error "no set_driving_cell found in constraints/$level: the view's constraints were not checked"
  }
  puts "view constraints: $dropped set_driving_cell lines dropped"
  read_sdc [file join $copies func.sdc]
  file delete -force $copies
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  file mkdir $out
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
  puts "wrote $out/${level}_$corner.lib"
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "wrote $out/$level.lef"
  }
}
