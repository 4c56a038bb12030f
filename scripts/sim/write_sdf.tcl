# Routed delays of the flat design at one corner

set corner $::env(SDF_CORNER)
set out $::env(SDF_OUT)
foreach name {SDF_VIEWS SDF_SLICE_NETLIST SDF_TOP_NETLIST SDF_SLICE_SPEF SDF_TOP_SPEF} {
  if {![file exists $::env($name)]} {
    error "$name: $::env($name) is missing"
  }
}

# libraries of the corner
source $::env(SDF_VIEWS)
suppress_msg 1212
switch $corner {
  SS { set libs $slow_libs }
  FF { set libs $fast_libs }
  default { error "unknown corner $corner, expected SS or FF" }
}
foreach lib $libs {
  read_liberty $lib
}
puts "read [llength $libs] libraries of the $corner corner"

# both netlists, linked through the slice instances
read_verilog $::env(SDF_SLICE_NETLIST)
read_verilog $::env(SDF_TOP_NETLIST)
link_design mfib
set slices [get_cells -filter "ref_name == mfib_slice" *]
if {![llength $slices]} {
  error "the top netlist holds no mfib_slice instance"
}
puts "linked mfib with [llength $slices] slices"

# the top's parasitics, then the slice's once for each copy
read_spef $::env(SDF_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SDF_SLICE_SPEF)
}
puts "read $::env(SDF_TOP_SPEF) and $::env(SDF_SLICE_SPEF)"

# Count the drivers without parasitics. An output that drives no net, such as
# a clock tree's dummy load, or a net without loads has none to lack and is
# counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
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
      } elseif {[llength $pin] && ![llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
        incr floating
        puts "drives a net without loads: $name"
      } else {
        incr unannotated
        puts "no parasitics: $name"
      }
    } else {
      error "cannot read the parasitic annotation report at: $line"
    }
  }
}
if {$section ne "partial"} {
  error "cannot read the parasitic annotation report"
}
puts "drivers without parasitics: $unannotated, partly without: $partial, driving no net or no load: $floating"
if {$unannotated || $partial} {
  error "[expr {$unannotated + $partial}] drivers lack parasitics"
}

# The block is written alone: no clocks and no port constraints, so every
# slew, the clock tree's included, is propagated from its driver, and the
# ports are ideal as the testbench drives them.
file mkdir [file dirname $out]
write_sdf -no_timestamp -no_version -digits 3 $out
puts "wrote $out at the $corner corner"
