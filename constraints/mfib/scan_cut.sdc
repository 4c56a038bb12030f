# mfib scan hops into the slices, outside shift

# scan_en is held at 0 in this mode, so the scan flops inside every slice take D and nothing that reaches a slice's
# scan_in is stored. The slice's timing view cannot carry that case analysis, so these paths are cut here; the shift
# mode times them, and scripts/check_scan_paths.py shows that a slice's scan_in reaches only scan inputs. The chains
# are stitched after placement, and until then the slices' scan inputs are tied low and carry no path to cut.
set slice_scan_inputs [get_pins {g_slice*/scan_in[*]}]
set stitched 0
foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $slice_scan_inputs] -filter "direction == output"] {
  if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set stitched 1
  }
}
if {$stitched} {
  set_false_path -through $slice_scan_inputs \
    -comment "scan_en is 0 outside shift, so the slices' scan flops take D; proved by scripts/check_scan_paths.py"
}
