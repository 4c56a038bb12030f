R08 and R09: mfib to GDS and its full sign-off run
==================================================

Command: ``make top-final`` at commit d7e0ba3 (RTL, scripts and constraints of
that commit; the slice views of R06), 8 threads, then ``signoff run
signoff/mfib.toml -j 6 --record`` (R08). While R08 ran, three files changed:
the cut of the scan hops moved into ``constraints/mfib/scan_cut.sdc`` (the same
exception, now set only once the chains are stitched and with a -comment),
``signoff/mfib.toml`` gained the crossing entries and the port entries below,
and the structure allowance. Run R09 repeated the logic and timing checks with
those files on the same database (``--only structure, crossings, slack,
clocks, electrical, sdc, constrained, exceptions, corners, parasitics, levels,
goals``).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - WNS +202.3 ps (SS, ideal clocks), 13,274 cells, 9.0% of the rows, 0 of
       1,037 spine registers outside the spine, 175 s
   * - stitching
     - 21,957 flops on 32 chains of 686 to 687 (0.15%), 1,437 of them in the
       top, 128 ties removed, 38 s
   * - clock tree (``top_cts.tcl``)
     - balanced: top flops 709.6 to 785.0 ps, slices' mean register arrival
       765.1 to 771.7 ps (SS); setup +100.2 ps SS, hold +9.4 ps FF after
       repair; 1,018 hold cells, 4.77% of the top's cells; 271 s
   * - global route
     - no overflow (M3 26.1% the fullest); setup +92.8 ps SS, hold +6.3 ps FF
       after repair, 422 s
   * - detailed route
     - 0 violations, 1,946 s
   * - extracted (``top_final_report.tcl``)
     - setup +74.8 ps SS, +243.2 ps FF; hold +16.7 ps SS, -0.5 ps FF; hold
       cells 1,356, 6.27% of 1,583.7 um2 of top cells

Chain report (``build/mfib/reports/4_chains.txt``), first lines::

  chain flops  parity     slice flops  top flops   top wire    tail x  slice chains
  0       686  true               642         44      184.6     82.40  g_slice\[0\].u_slice:0 g_slice\[0\].u_slice:1 g_slice\[0\].u_slice:2
  1       686  true               642         44      176.8     83.75  g_slice\[0\].u_slice:3 g_slice\[0\].u_slice:4 g_slice\[0\].u_slice:5
  21957 flops on 32 chains of 686 to 687 (0.15% apart), 1437 in the top, 10062 um of top chain wire

Every chain ends with one of the 32 top scan flops nearest the west edge (tail
x 81.22 to 86.08 um); no top scan flop stands further west, since the TAP at
the band's west end is not scanned.

Sign-off
--------

R08 passed lock, size, design, grid, bench, placement, power (247.5 mW on the
workload at TT), coverage (432 of 432 lines, 207 of 207 branches),
parasitics, corners, macros, routing (0 violations, 0 opens in 11,778 nets),
gatesim (20 of 20 on the synthesized and final netlists, where the slice
run's miss does not appear), LVS and constrained. R09 then passed structure
(with the three zero result bits allowed) and crossings (15 of 15, with the
TAP reset and the shift-mode port crossings listed as ``other``).

What failed, with the tool's lines:

::

  FAIL  slack        63 of 72 items passed
        fail hold/func/FF: -0.000456 ns, u_tap.dr_shift[454]$_DFFE_PP_/QN to u_tap.dr_shift[453]$_DFFE_PP_/D
        fail setup/shift/SS: -0.42111 ns, scan_en to u_clock_controller.u_sync_scan_en.sync_stage1$_DFF_P_/D
        fail hold/shift/FF: -0.026712 ns, scan_en to u_request.request[93]$_DFF_P_/SE; 12 of 5925 endpoints miss
  FAIL  electrical   13 of 25 items passed
        fail slew/func/SS: 26 pins over; worst _6363_/A 0.7271 ns (at most 0.32)
  FAIL  clocks       28 of 32 items passed
        fail slew/func/TT: 194.88 ps (at most 60), spine[485]$_SDFF_PP0_/CLK; 2 of 1967 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.491 % (at most 1.9), 24.4 mV at g_slice[3].u_slice (164.844, 471.237)
        fail drop/VSS: 4.2564 % (at most 1.9), 29.8 mV at g_slice[1].u_slice (51.678, 295.893)
  FAIL  sdc, exceptions (R08 only, see below)

Diagnosis:

- scan_en reaches the controller's synchronizer at the end of a chain of load
  buffers that climbs the spine, 1.3 ns after the port, against a bound of one
  clk period after the port's 4 ns. The flow times only the functional mode.
- The shift-mode hold misses are scan_en at SE pins of the request register,
  whose clock arrives 60 ps later than the mean through a leaf net with 170 ps
  of slew. The flow's own extraction saw these paths up to 21 ps better than
  sign-off's.
- The slew misses are nets whose wires, as sign-off extracts them, are far
  longer than placement estimated (a BUFx2 with 11 loads at 727 ps, repeater
  chains at 540 ps); the flow's own extraction showed 2 pins over.
- IR drop: sign-off feeds the top over its M9 straps as ideal supplies; the drop
  lies in the M7 straps and vias that carry each slice's current down to its M6
  pins. The slice alone drops 0.283%.
- sdc (R08): scan_out had an output delay outside shift with no port entry;
  ``signoff/mfib.toml`` now gives the scan ports their 40% share in func,
  capture and mbist as entries, which R09 passed against.
- exceptions (R08): the files changed during the run; R09 judged the cut in
  ``scan_cut.sdc``.

equiv and rtl stopped in R08 on ``[[inserted]] hold: scan_clk is the design's
clock or reset``; scan_clk left the hold list, and the rerun (R09b, ``--only
size,equiv,rtl``) gave::

  FAIL  equiv        5 of 6 items passed
        fail macros: 96 of 1200 macro inputs differ from the synthesised netlist: g_slice[5].u_slice/scan_in[0], ...
  FAIL  rtl          4 of 6 items passed
        error registers: 8 of 2118 registers' next states are undecided, with differences elsewhere: u_request.walk[56], ...

The slices' scan_in pins are tied low in the RTL and joined to the chains by
stitching. ``[[inserted]] ports`` accepts only the design's ports (``g_slice*/
scan_in* matches no port of the final netlist``), so these stand as a
``tool:`` row, with ``scripts/check_scan_paths.py`` as the own check.

An ECO on the routed database was tried: a branch of six buffers from the
scan_en port to the synchronizer and hold repair in shift mode (a margin of 30
ps took 2,836 buffers, one of 10 ps took 54). The incremental detailed route
then started over the whole top and stood at 165,569 violations at 30%, so it
was stopped and the script left out of the flow. These misses stand in
``signoff/pending``.

DRC ran on 247 of the top's 1,232 windows, as signoff draws them, in 4,246 s::

  FAIL  drc          3 of 4 items passed
        fail rule/V6.S.1-2-3: 19647 of 'Min. spacing between V6 : 45nm' at (105.42, 283.23) in mfib, ...
        note: 180090 markers lie in 18 rules that stock blocks break too, and are not judged

The markers lie in the core grid's via arrays: ``top_pdn.tcl`` connects M2 to
M7 with pdngen's default cut pitch, and the V6 cuts stand 34 nm apart. The
M6 to M7 connection over the slices already has a ``-cut_pitch``; the core
connection needs one too, which takes a new top build.

R08's last line::

  SIGNOFF FAIL mfib (not signed off): 17 passed; failed: equiv, rtl, structure, crossings, ir, drc, slack,
  clocks, electrical, sdc, exceptions; open: levels

R09 and R09b cleared structure, crossings, sdc and exceptions and turned equiv
and rtl from errors into the listed ``tool:`` rows. Mutants in R08: 28 of 30
and 18 of 20 control mutants caught.
