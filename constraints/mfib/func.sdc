# mfib functional mode

# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Park the scan clock and hold scan_en low, as the functional mode has it. Another engine's shift may toggle
# scan_en here: the scan enable gate, which the controller shuts outside test mode, keeps it from every SE pin,
# and its synchronizer acts only in test mode.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_en]

# Hold the controller's test_mode register low. Its only output, QN, is the inverse.
set_case_analysis 1 [get_pins {u_clock_controller.test_mode$*/QN}]

# Hold the sequencer's MBIST enable low, since MBIST is idle in this mode. QN is its inverse.
set_case_analysis 1 [get_pins {u_mbist_sequencer.mbist_en$*/QN}]

set core_clock clk

# Time the scan ports at the 40% share of the period that they have in shift, since nothing samples them here.
set scan_budget 380

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossings.sdc]

source [file join [file dirname [info script]] scan_cut.sdc]
