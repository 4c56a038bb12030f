# mfib crossings between TCK and the core clock

# TAP to controller: test_mode and the pulse count, launched on the falling edge of TCK in Update-DR or
# Test-Logic-Reset, are synchronized on the free-running clk.
set_max_delay 943 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_pins {u_clock_controller.u_sync_test_mode.sync_stage1*/D u_clock_controller.u_sync_two_pulse.sync_stage1*/D}]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_pins {u_clock_controller.u_sync_test_mode.sync_stage1*/D u_clock_controller.u_sync_two_pulse.sync_stage1*/D}]

# TAP to sequencer: the start toggle and the TAP reset level, launched on the falling edge of TCK, are synchronized
# on the core clock.
set_max_delay 943 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_pins {u_mbist_sequencer.u_sync_start.sync_stage1*/D u_mbist_sequencer.u_sync_tap_active.sync_stage1*/D}]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_pins {u_mbist_sequencer.u_sync_start.sync_stage1*/D u_mbist_sequencer.u_sync_tap_active.sync_stage1*/D}]

# Sequencer to TAP: done and aborted are synchronized on TCK.
set_max_delay 943 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins {u_tap.u_sync_done.sync_stage1*/D u_tap.u_sync_aborted.sync_stage1*/D}]
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins {u_tap.u_sync_done.sync_stage1*/D u_tap.u_sync_aborted.sync_stage1*/D}]

# MBIST_STATUS takes pass and the records only once the synchronized done is high. They hold still from the
# core-clock edge that sets done, and Capture-DR comes two TCK edges later or more, so half a TCK period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins {u_tap.dr_shift*/D}]
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins {u_tap.dr_shift*/D}]
