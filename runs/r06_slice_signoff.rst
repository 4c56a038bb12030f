R06: mfib_slice to GDS and its first full sign-off run
======================================================

Command: ``make slice-final SLICE_THREADS=8`` from an empty build folder at
commit dda04ad (slice scripts unchanged since), then ``make slice-views`` and
``signoff run signoff/mfib_slice.toml -j 6 --record``. The slice RTL is that of
commit 64963f0.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - WNS +6.3 ps, TNS 0 (SS, ideal clock), design area 8,678 um2 (54% of
       the core), 152 s
   * - stitching
     - 3,420 flops on 16 chains of 213 to 214 (0.47% apart), 6,712 um of
       chain wire, each ending in a lockup latch
   * - clock tree, before repair
     - registers clocked from 199.0 to 250.0 ps at SS; setup -4.4 ps (SS),
       hold -33.7 ps (FF)
   * - global route, repaired
     - setup +1.0 ps (SS), hold +1.1 ps (FF), no overflow
   * - detailed route
     - 0 violations, 1,572 s
   * - extracted (``final_report.tcl``)
     - setup +9.9 ps SS, +91.4 ps FF; hold +27.2 ps SS, +3.4 ps FF
   * - hold buffers
     - 1,551 cells, 113.1 um2, 4.54% of 2,493.2 um2 of cells
   * - clock arrival at 3,436 registers and latches, SS
     - 169.9 to 222.3 ps, mean 209.3 ps, spread 52.4 ps

Sign-off
--------

``SIGNOFF FAIL mfib_slice: 26 passed; failed: gatesim``. Every layout,
timing, logic and function check passed but one gate-level run. The figures
of the run are in ``runs/signoff.csv`` (written by ``--record``), among them::

  setup_slack_func_SS_ns=0.009862  hold_slack_func_FF_ns=0.003356
  setup_slack_shift_SS_ns=0.33586  clock_skew_ns=0.052403  port_skew_ns=0.039449
  ir_drop_pct=0.28271  drc_violations=0  router_violations=0  power_mw=39.855
  utilisation_pct=55.536  cell_area_um2=2493.2  macro_area_um2=6320.2
  mutants_percent=93.333  control_mutants_percent=85  lines_percent=100  branches_percent=100

The DRC deck ran on 38 of the die's 187 windows, as signoff draws them, and
18,699 markers fell in the rules that stock blocks break too.

The failing item::

  FAIL  gatesim      19 of 20 items passed, 926 s
        fail final/test=test_exit: fails from seed1, seed2, seed3, ones: BENCH FAIL at 11240.000 ns,
        cycle 11919: rsp_data changed 0 times in a capture of 1 pulses

The same run passes on the RTL and on the synthesized netlist. The bench
counts changes of rsp_data to confirm the number of capture pulses. In this
run the top is RTL, which ties every slice's scan_in to 0; with the chains
stitched, a long shift leaves each chain holding a fixed pattern, so the
result register is offered the value it already holds. That cause is reasoned
from the bench and the netlist and has not been shown on a waveform. The run
stays in as a listed miss (``signoff/pending``).

Views for the top
-----------------

``make slice-views`` wrote the Liberty views from ``6_final.odb`` with its
SPEF, one corner a session, from constraints without the design-wide derate.
The slow view gives the clock pin a max_clock_tree_path of 183.8 ps and a
min_clock_tree_path of 67.6 ps; the fast view 126.4 ps (max). The early views
written from the placed slice, which CI uses, give 1,910.6 ps (max) and
72.0 ps (min) with ideal clocks; a trial clock tree of the top on them
inserted 1,140 delay buffers and clocked the top's flops near 15 ns, so only
the final views serve the top's tree.

Outline at RTL freeze
---------------------

The floorplan stage sizes the slice from its synthesized netlist, and the
RTL freeze (commit d7e0ba3) changed only the top's TAP, so this outline
stands::

  standard cells           13756     1931.9 um2 as synthesized
  of which flops            3420
  standard cells                     2181.2 um2 with scan flops
  SRAMs                        9     6320.2 um2
  core at 53%                     16040.4 um2
  height at aspect 1.6              160.202 um
  height of SRAM column and rows    132.720 um
  core                    99.036 x 162.000 um (16043.8 um2, aspect 1.64)
  die                     101.196 x 164.160 um, margin 1.08 um
  utilization of the core 53.0%

The die is 16,612.3 um2. The top die that follows, with two columns of three
slices, gaps of 10.8 um in the columns, an 11.97 um spine and a 39.96 um band,
is 216.594 x 556.200 um (120,469.6 um2). Routed, the slice's core holds 55.5%
(signoff's utilisation_pct, with the tree and hold cells).
