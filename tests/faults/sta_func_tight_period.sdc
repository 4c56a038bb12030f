# deliberate test bug: func mode with the core clock at 800 ps instead of 943 ps, which flat timing must fail at SS
# Read from the repository root by scripts/sta/flat_run.py --sdc.

source constraints/mfib/func.sdc

# Redefine the core clock. OpenSTA keeps the port delays and uncertainty that name it.
create_clock -name clk -period 800 [get_ports clk]
