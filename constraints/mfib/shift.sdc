# mfib scan shift mode

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name clk -period 943 [get_ports clk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Take the core clock from scan_clk. The controller gates its clk branch off for the whole shift, so that
# branch's arc through the joining OR is disabled, which also keeps clk out of the timer's clock network.
set_disable_timing -from A -to Y [get_cells {u_clock_controller.u_clock_mux.u_select}]

# Hold the scan branch's mask open, since scan_select is high for the whole of test mode.
set_case_analysis 1 [get_pins {u_clock_controller.u_clock_mux.u_scan_mask/B}]

# Hold the controller's test_mode register high. Its only output, QN, is the inverse.
set_case_analysis 0 [get_pins {u_clock_controller.test_mode$*/QN}]

# Hold the scan enable gate open, since the controller's scan_allow register is high for the whole shift, so
# that scan_en reaches every SE pin through the gate.
set_case_analysis 1 [get_pins {u_scan_enable_gate/B}]

set core_clock scan_clk
set scan_budget 4000

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# Only the controller's own registers run on clk in this mode. Their outputs into the core stay still for the
# whole shift (test mode is set, and no capture is pending), and a reset reaches only D pins, which scan flops
# ignore while scan_en is high. One clk period, which the same paths meet in func, bounds them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks scan_clk]

# scan_en falls ahead of a capture. The controller samples it on clk through
# its two-stage synchronizer and gives the first capture pulse on the fifth clk
# edge after the first stage sees the fall, so every SE pin of both levels must
# settle within four clk periods of the fall at the port, wherever the
# synchronizer is tapped (doc/constraints.rst, scan enable). The bound counts
# from the port's arrival and ignores clock latency, so it keeps 300 ps for the
# spread of the core clock and the slice's own tree, and the port's mean
# reference arrival is added back.
set capture_bound [expr {4 * 943 - 300}]
if {[catch {mean_clock_arrival scan_clk} reference_arrival]} {
  # With both of the flow's corners loaded, take the slow one's, the later.
  set reference_arrival [mean_clock_arrival scan_clk slow]
}
# Read flat, the slices' own SE pins take the place of their scan_en pins.
set slice_enable_pins {}
foreach pin [get_pins -quiet -hierarchical */SE] {
  if {[string match g_slice* [get_full_name $pin]]} {
    lappend slice_enable_pins $pin
  }
}
if {![llength $slice_enable_pins]} {
  set slice_enable_pins [get_pins {g_slice*/scan_en}]
}
set scan_enable_loads [concat [get_pins -quiet {*/SE}] $slice_enable_pins \
  [get_pins {u_clock_controller.u_sync_scan_en.sync_stage1*/D}]]
set_max_delay [expr {$scan_budget + $reference_arrival + $capture_bound}] -ignore_clock_latency \
  -from [get_ports scan_en] -to $scan_enable_loads

# The synchronizer's first stage takes scan_en asynchronously to clk. The
# capture bound holds whenever it sees the fall, and the same bound keeps the
# crossing bounded.
set_false_path -hold -from [get_ports scan_en] -to [get_pins {u_clock_controller.u_sync_scan_en.sync_stage1*/D}]
