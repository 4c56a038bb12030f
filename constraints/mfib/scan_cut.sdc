# mfib scan hops into the slices, outside shift

# The slices' scan_en pins are held at 0 in this mode, so the scan flops inside every slice take D and nothing
# that reaches a slice's scan_in is stored. The slice's timing view cannot carry that case analysis, so these paths
# are cut here; the shift mode times them, and scripts/check_scan_paths.py shows that a slice's scan_in reaches only
# scan inputs.
set_false_path -through [get_pins {g_slice*/scan_in[*]}] \
  -comment "scan_en is 0 outside shift, so the slices' scan flops take D; proved by scripts/check_scan_paths.py"
