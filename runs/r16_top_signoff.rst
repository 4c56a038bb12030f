R16: the top built on R06's views, signed off with the slice of R14
===================================================================

Command: the trial top of R12 (``build/mfib_try``: synthesis to global route
at commits c532cb6 and 2112537, on a copy of R06's slice views), then
``flow/scripts/top_route.tcl`` (8 threads), the seven scan-enable branch nets
renamed (an instance and a net of one name stop both simulators; stitching
names them apart since commit 4418703), ``top_fill.tcl``, the GDS with the
slice of R14, and ``top_final_report.tcl`` in every mode and corner on the
views of R14. Sign-off: ``signoff run`` with a copy of ``signoff/mfib.toml``
whose ``[files]`` name this build, on the slice of R14, ``-j 6``.

This top was not rebuilt from committed files alone: its stages before
detailed routing read R06's views, and the top built on R14's (R15) stopped at
global route. Its clock tree predates the move of trunk-net flops (14910d0).
Its figures show what the changes of this session did to the top, not a
release.

Flow figures
------------

::

  detailed routing left 0 violations
  extracted, func    slow: setup WNS  -15.4 ps, TNS    -15.4 ps   hold WNS   12.3 ps   42 slew violations
  extracted, func    fast: setup WNS  223.4 ps                     hold WNS   -5.8 ps   38 slew violations
  extracted, shift   slow: setup WNS  228.0 ps                     hold WNS   23.9 ps
  extracted, shift   fast: setup WNS  523.7 ps                     hold WNS   -5.8 ps

Sign-off
--------

::

  PASS  equiv        6 of 6 items passed, 158 s
  FAIL  rtl          7 of 8 items passed, 882 s
        fail pending/registers: nothing fails under the pending row mfib:rtl:registers: remove the row
  FAIL  ir           2 of 4 items passed, 944 s
        fail pending/drop/VDD: nothing fails under the pending row mfib:ir:drop/VDD: remove the row
  FAIL  slack        65 of 73 items passed, 650 s
        fail setup/func/SS: -0.01544 ns (at least 0), u_mbist_sequencer.mbist_addr[1]$_DFF_P_/QN to g_slice[5].u_slice/mbist_addr[1]
        fail pending/setup/shift/*: nothing fails under the pending row mfib:slack:setup/shift/*: remove the row
        fail hold/func/FF: -0.005807 ns (at least 0), u_result.rsp_data[14]$_DFF_P_/QN to u_request.request[86]$_DFF_P_/SI
  OPEN  clocks       28 of 32 items passed, 839 s
        fail slew/func/TT: 127.01 ps (at most 60), spine[485]$_SDFF_PP0_/CLK; 1 of 1967 pins over
  OPEN  electrical   13 of 25 items passed, 646 s
        fail slew/func/SS: 14 pins over; worst wire4220/A 0.6599 ns (at most 0.32), wire4215/A 0.4615 ns (at most 0.32)
  PASS  crossings 15/15, sdc 40/40, exceptions, constrained, gatesim 20/20, lvs, routing, placement, grid, power, coverage, bench

VDD dropped 1.26% and VSS 1.47% (8.8 and 10.3 mV) against 1.9%. The DRC deck
found no judged marker; the V6 spacing markers of R08 are gone::

  FAIL  drc          3 of 4 items passed, 4037 s
        fail pending/rule/V6.S.1-2-3: nothing fails under the pending row mfib:drc:rule/V6.S.1-2-3: remove the row
        note: the deck ran on 247 of the die's 1232 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  ERROR record       0 of 1 items passed: runs/signoff.csv has no row for mfib
  SIGNOFF FAIL mfib (not signed off): 23 passed; failed: rtl, ir, drc, slack, record; open: clocks, electrical

rtl, ir and drc failed only on pending rows that nothing failed under; those
rows are removed. record failed because the top's rows had been taken out of
``runs/signoff.csv``; the R08 rows are back. slack fails as listed.

.. list-table::
   :header-rows: 1

   * - Item
     - R08 (before)
     - R16 (after)
   * - IR drop VDD / VSS
     - 3.49% / 4.26%
     - 1.26% / 1.47%
   * - equiv, rtl
     - 96 slice scan inputs differ, 8 registers undecided
     - equal; every register proved
   * - shift setup (scan_en)
     - -421 ps at the synchronizer
     - +228.0 ps (capture bound)
   * - shift hold at SE pins
     - -26.7 ps, 12 endpoints
     - -5.4 ps, 1 endpoint (flat); sign-off's worst shift hold is a scan hop
   * - worst hold, FF
     - -0.46 ps (TAP)
     - -5.8 ps (scan hop)
   * - worst setup, SS
     - met (+74.8 ps flow)
     - -15.4 ps (MBIST address to g_slice[5])
   * - slew pins over 320 ps, SS
     - 26 (727 ps worst)
     - 14 (660 ps worst)
   * - clock pins over 60 ps, TT
     - 2 (194.9 ps)
     - 1 (127.0 ps)

Gate-level checks on the final netlists of this top and the slice of R14
(``make ... TOP_BUILD=build/mfib_try``)::

  SHIFT PASS: top, 32 of 32 chains as in 4_chains.txt (686 to 687 flops), 0011, 1100 and 32 walking-one loads, 27113 shift cycles
  MBIST PASS: 5345 core-clock cycles from Update-DR to the status read that showed done
  CAPTURE PASS: 8 patterns through 32 chains of 686 to 687 flops (21957 in all), one and two pulses, netlist equals RTL; zero-delay
  TAP-RESET PASS: every value of the 4 TAP state flops reaches Test-Logic-Reset within 5 TCK cycles with TMS high and stays for 3 more; 4 cycles are not enough from some state; yosys sat, 16 s
  MBIST-FAULTS PASS: good passes as expected (5466 cycles); planted fails as expected with 4 macro records (5466 cycles); records decoded with mbist.json

The capture ran without delays (neither simulator here reads the routed
SDF). The four-state run of the gate netlist passed with jtag_trst_n and
failed with TMS alone, as on R08's netlist (listed)::

  [xprop] tms: XPROP FAIL at 178.416 ns, cycle 189: rsp_valid is x
  XPROP FAIL: gate, 1 of 2 power-up scenarios ...; failed: tms; 243 s

``make handoff`` wrote the package from this top and the slice of R14 (40
files, checksums in SHA256SUMS), and read it back in every mode: top setup
-15.4 ps in func, capture and mbist, +228.0 ps in shift at SS.

Static own checks on this database: skew
85.4 ps at SS and 64.3 ps at FF across 22,053 register clock pins (PASS),
SLVT 7.48% (PASS), chain balance (PASS), clock rule (PASS), floorplan checks
of both final databases (PASS), scan paths into the slices (PASS), slice shift
simulation (PASS). Flat timing failed: setup -46.2 ps at SS on the same MBIST
address path read through the slice's own wires, hold -5.8 ps at FF on the
scan hop, and in shift the capture bound named the slices' scan_en pins, which
are not endpoints in a flat netlist. The constraint now takes the slices' SE
pins when it is read flat and their scan_en pins otherwise; a rerun of the
flat shift session at SS gave no warning and setup +228.0 ps, and a session
with the slice as a macro found 6 slice pins among 1,446 loads and the same
+228.0 ps. shift.sdc was changed for that while the sign-off's DRC
and mutant checks were still running, after its timing checks had ended.
