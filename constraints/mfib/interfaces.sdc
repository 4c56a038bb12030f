# mfib interfaces

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# request and result buses
set core [at_mean_arrival $core_clock]
set_input_delay {*}$core -max 380 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max 425 [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid rsp_data[*]}]

# scan chains
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# TAP pins
# The tester drives TMS and TDI on the falling edge of TCK and samples TDO on the rising edge.
set tap [at_mean_arrival jtag_tck]
set_input_delay {*}$tap -clock_fall -max 8000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -clock_fall -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap -max 8000 [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$tap -min 0 [get_ports {jtag_tdo jtag_tdo_en}]

# The core reset is asynchronous and enters only the controller's synchronizer, so one clk period bounds it.
# Its input delay names clk only so that the synchronizer's first stage has a clocked arrival. It does not count
# from the tree's mean arrival, because the bound ignores clock latency and would then lose the tree's delay.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The TAP reset is asynchronous to TCK and is released with TMS high, so the TAP stays in Test-Logic-Reset
# whichever rising edge sees the release, and the registers on the falling edge load there the values that the
# reset gave them. Half a TCK period bounds it, and its input delay only names TCK.
set_input_delay 0 -clock jtag_tck [get_ports jtag_trst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
