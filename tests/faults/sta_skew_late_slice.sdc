# deliberate test bug: func mode with the clock entering g_slice[3] 250 ps late, which the skew check must fail
# Read from the repository root by scripts/sta/flat_run.py --sdc.

source constraints/mfib/func.sdc

# Give every buffer on the slice's clock input net a delay of 250 ps.
set late 0
foreach pin [get_pins -of_objects [get_nets {g_slice[3].u_slice/clk}] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[string match BUF* [get_property $cell ref_name]]} {
    set_assigned_delay -cell -from $pin -to [get_pins -of_objects $cell -filter "direction == output"] 250
    incr late
  }
}
if {!$late} {
  error "no clock buffer on the clock input of g_slice\[3\]"
}
