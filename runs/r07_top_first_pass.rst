R07: mfib from placement to GDS, first pass
===========================================

Commands: ``make top-final`` (``top_stitch``, ``top_cts``, ``top_groute``,
``top_route``, ``top_fill``, ``top_final_report`` and the stream), 8 threads,
on the slice views of R06. The trials below each stopped at the stage named and
changed a script or a constraint before the next.

R07a: the top's tree on the early views
---------------------------------------

The first trial ran ``top_cts.tcl`` on the top placed with the early views,
which are written from the placed slice with ideal clocks::

  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 1140 delay buffers
  tree built   slow: top flops 15032.0 to 15099.4 ps (mean 15058.4)

Those views give the slice's clock pin a max_clock_tree_path of 1,910.6 ps,
which the tree builder tried to match. The tree is now built only on the final
views from the routed slice (183.8 ps), and the early views serve placement in
CI alone.

R07b: scan paths into the slices in the functional mode
-------------------------------------------------------

On the final views the tree placed the top's flops at 720 to 815 ps (SS), and
timing after the tree failed by 102.3 ps::

  Startpoint: scan_in[16] (input port clocked by clk)
  Endpoint: g_slice[3].u_slice (rising edge-triggered flip-flop clocked by clk)
  -102.3   slack (VIOLATED)
  Startpoint: g_slice[3].u_slice (falling edge-triggered flip-flop clocked by clk)
  Endpoint: g_slice[4].u_slice (rising edge-triggered flip-flop clocked by clk)
  -59.0   slack (VIOLATED)

These are the scan hops into the slices, timed at 943 ps because the slice's
view carries no case analysis for scan_en. The functional modes now cut the
paths through the slices' scan_in pins (``set_false_path -through``), with
``scripts/check_scan_paths.py`` as the proof; a cut written with ``-to`` was
valid at the top but not in flat timing, where the pin is no endpoint (OpenSTA
warning 1551, 96 times). The same run failed rst_n by 47.6 ps because its input
delay counted from the tree's 737.5 ps mean arrival under a bound that ignores
latency; rst_n and jtag_trst_n now have a plain input delay of 0.

R07c: balancing the tree to the slices
--------------------------------------

The builder balanced the slices' pins by their insertion delay, but left 72
flops of the band 50 to 60 ps late behind a long wire, and slices 1 and 4
about 40 ps early. ``top_cts.tcl`` now moves each late leaf buffer onto an
earlier tree net nearby and delays an early slice with a buffer at its clock
pin::

  tree built   slow: top flops 719.7 to 815.2 ps (mean 740.0), slice registers 735.3 to 775.4 ps (mean), spread 95.5 ps
  balanced     slow: top flops 719.7 to 784.5 ps (mean 741.1), slice registers 766.0 to 772.8 ps (mean), spread 64.8 ps

The slice figures are each slice's clock pin plus the slice's own mean register
latency (209.3 ps at SS), so the spread leaves out the 52.4 ps within a slice;
the flat skew check measures the whole.

R07d: repair at global route, and hold with the scan enable free
----------------------------------------------------------------

``repair_design`` at global route legalized the die after every few nets and
had not finished after 30 minutes; slew and load are repaired at placement and
stitching, so the stage now repairs timing only. A single hold pass with
scan_en free stopped early::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  hold repair  setup WNS  101.0 ps, TNS      0.0 ps (SS)   hold WNS  -25.8 ps, TNS  -2038.8 ps (FF)

The same repair with scan_en held at 0 mended every endpoint (469 buffers, hold
+10.0 ps). Hold is now repaired in the functional mode first, then again with
the test controls free. Setup is repaired with scan_en at 0, since the chain
hops between the band and the slices are far longer than a core-clock period.

R07e: what the flat check found on the tree stage
-------------------------------------------------

The flat timing script (``make flat-timing``), run on a copy of the tree-stage
database with wires estimated from placement, found three faults of the flow
and the constraints:

- mbist_en and test_mode were each driven by one small gate across all six
  slices (140 fF, 2.2 ns slew, -787.8 ps in capture and mbist at SS), because
  repair ran with the functional case analysis, which holds them constant.
  ``top_stitch.tcl`` and the hold repairs now free them.
- In shift mode, scan_en into the controller's synchronizer missed by 755 ps:
  the same latency error as rst_n. The bound now adds the mean arrival back.
- The ``-to`` cut of R07b, as above.

R07f: the TAP after power-up
----------------------------

The four-state simulation (``make xprop``) on a gate netlist of the top failed
in its scenario without jtag_trst_n: synthesis had recoded the TAP state into
16 one-hot flops, and from an all-zero power-up state TMS never reaches
Test-Logic-Reset. The RTL now keeps the 4-bit code (``fsm_encoding = "none"``),
and Test-Logic-Reset clears the MBIST start toggle as jtag_trst_n does, as the
specification's TAP reset requires; the first synthesis after the change has 4
state flops. On that netlist the scenario still shows jtag_tdo_en and rsp_valid
unknown: with the state unknown, the gates' next state stays unknown in a
four-state simulation, though every code reaches Test-Logic-Reset in five TCK
cycles. It stays a listed miss.
