# Level of a stage run

set level $::env(FLOW_LEVEL)
if {$level eq "slice"} {
  set design mfib_slice
  set build $::env(SLICE_BUILD)
} elseif {$level eq "top"} {
  set design mfib
  set build $::env(TOP_BUILD)
} else {
  error "FLOW_LEVEL must be slice or top, not $level"
}
