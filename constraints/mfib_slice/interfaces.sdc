# mfib_slice interfaces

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
set outside [at_mean_arrival clk]

# walk bus and reset from the spine
set_input_delay {*}$outside -max 470 [get_ports {walk_in[*] rst}]
set_input_delay {*}$outside -min 0 [get_ports {walk_in[*] rst}]
set_output_delay {*}$outside -max 470 [get_ports {walk_out[*]}]
# Keep walk_out stable 50 ps past the mean clock arrival. Flat timing of run
# R10 read the hop into the spine 8.7 ps short of hold at FF where the slice's
# view read it as met, and the registers alone give about 20 ps, so the budget
# puts the rest inside the slice, where its own repair meets it.
set_output_delay {*}$outside -min -50 [get_ports {walk_out[*]}]

# The strap is tied at the top and never switches, so it is bounded like a static input and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {cfg_slice_id[*]}]
set_false_path -hold -from [get_ports {cfg_slice_id[*]}]

# MBIST from the sequencer
set_input_delay {*}$outside -max 600 [get_ports {mbist_en mbist_clear mbist_we mbist_re mbist_addr[*] mbist_inv}]
set_input_delay {*}$outside -min 0 [get_ports {mbist_en mbist_clear mbist_we mbist_re mbist_addr[*] mbist_inv}]
set_output_delay {*}$outside -max 600 [get_ports {mbist_fail[*] mbist_fail_addr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_fail[*] mbist_fail_addr[*]}]

# scan chains
# Each slice chain ends on its own lockup latch (DLLx1, open while clk is low), and
# the next slice chain of a top chain takes that latch's output, so data reaches
# scan_in on the falling edge. The top builds no lockup latch of its own.
set_input_delay {*}$outside -clock_fall -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
