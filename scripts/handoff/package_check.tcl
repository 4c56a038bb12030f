# Hand-off package read back on its own

set package $::env(HANDOFF)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's slow libraries, and the package's views of what the level holds.
# The kit's cells carry timing groups on output pins, which the reader skips.
suppress_msg 1212
foreach vt {L R SL} {
  set name [string map {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "no single SS library of $group $name in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
if {$level eq "mfib"} {
  read_liberty $package/mfib_slice/mfib_slice_slow.lib
}

# the netlist, its wires and one mode's constraints
read_verilog $package/$level/$level.v
link_design $level
read_spef $package/$level/$level.spef
read_sdc $package/$level/sdc/$mode.sdc
with_output_to_variable findings {
  check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
  puts $findings
  error "$level $mode: the package's constraints leave findings"
}
puts [format "package %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $level $mode [worst_slack -max] [worst_slack -min]]
