# Flat timing of one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set slice_build $::env(SLICE_BUILD)
set top_build $::env(TOP_BUILD)
set slices 6
file mkdir $out
set result [open $out/result.txt w]
puts $result "mode $mode"
puts $result "corner $corner"
puts $result "sdc $sdc"
flush $result

# libraries of the corner
source $slice_build/views.tcl
suppress_msg 1212
switch $corner {
  ss { set libs $slow_libs }
  ff { set libs $fast_libs }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# both netlists, linked through the slice instances
read_verilog $slice_build/6_final.v
read_verilog $top_build/6_final.v
link_design mfib
set instances [get_cells -filter "ref_name == mfib_slice" *]
if {[llength $instances] != $slices} {
  error "found [llength $instances] mfib_slice instances, expected $slices"
}
puts "linked mfib with [llength $instances] slices"

# the top's parasitics, then the slice's once for each copy
read_spef $top_build/6_final.spef
for {set k 0} {$k < $slices} {incr k} {
  read_spef -path "g_slice\\\[$k\\\].u_slice" $slice_build/6_final.spef
}

# Count the drivers that lack parasitics. An output that drives no net, such
# as that of a clock tree's dummy load, has none to lack and is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listing [open $out/annotation.txt w]
puts $listing $annotation
close $listing
set section ""
set unannotated 0
set floating 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      incr partial
    } elseif {$section eq "full"} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [$pin net] eq "NULL"} {
        incr floating
      } else {
        incr unannotated
      }
    } else {
      error "cannot read the parasitic annotation report at: $line"
    }
  }
}
if {$section ne "partial"} {
  error "cannot read the parasitic annotation report"
}
puts "drivers without parasitics: $unannotated, partly without: $partial, driving no net: $floating"
puts $result "unannotated_drivers $unannotated"
puts $result "partially_unannotated_drivers $partial"
puts $result "floating_drivers $floating"

# The constraints measure the port delays from the mean clock arrival, so
# they are read with the tree propagated and the wires annotated.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![info exists core_clock]} {
  error "$sdc does not name the core clock"
}
puts $result "core_clock $core_clock"

# setup and hold
foreach side {max min} check {setup hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $check $wns $tns]
  puts $result [format "%s_wns %.3f" $check $wns]
  puts $result [format "%s_tns %.3f" $check $tns]
  report_checks -path_delay $side -group_path_count 10 -format end -no_line_splits -digits 1 > $out/${check}_end.txt
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -no_line_splits -digits 1 > $out/${check}_paths.txt
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Lockup latches borrow time and end at zero slack, so the worst setup slack
# at flop data pins is written as well.
set ends [find_timing_paths -path_delay max -to [all_registers -edge_triggered -data_pins] \
  -group_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  error "no setup path ends at a flop"
}
set worst [lindex $ends 0]
puts [format "%s %s setup at flops: WNS %.1f ps at %s" $mode $corner [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]]]
puts $result [format "flop_setup_wns %.3f" [get_property $worst slack]]
flush $result

# Write the rising clock arrival at every register's clock pin, midway between
# its early and late values, for the skew check. The SRAM macros are left out.
set arrivals [open $out/arrivals.txt w]
set count 0
foreach pin [all_registers -clock_pins -clock $core_clock] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  puts $arrivals [format "%.3f %s %s" [expr {($late + $early) / 2}] $master [get_full_name $pin]]
  incr count
}
close $arrivals
puts "$count clock pins of $core_clock written"
puts $result "clock_pins $count"
puts $result "complete"
close $result
