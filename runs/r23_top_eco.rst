R23: the top's last violations cleared on R22's routed database
================================================================

Command: in the clone of the repository that holds R22's build folder (the
stages up to detailed routing as R22 left them, keyed at fde4dba), with make:
``make top-route-fix TOP_ROUTE_FIX=1`` (commit 4e39d0c, then again at 78b0e37 and
d113660), ``make top-fill TOP_ROUTE_FIX=1``, ``signoff run signoff/mfib.toml
--only parasitics`` on that fill (its ``SS.spef`` and ``FF.spef`` copied to
``build/mfib/eco_parasitics``), ``make top-eco TOP_ROUTE_FIX=1 TOP_ECO=1``
(d113660), then ``make signoff TOP_ROUTE_FIX=1 TOP_ECO=1`` at 00ad0a8, which
found every stage current up to the ECO, filled, streamed and reported the
top, and ran both sign-offs, the own checks and the hand-off side by side.
Threads: 8 for the flow, ``-j 6`` for each sign-off.

After the run, the step that made the ECO's parasitics by hand became a make
target (``make top-eco-parasitics``: the fill of the database before the ECO
in ``build/mfib/eco_input``, then ``signoff run --only parasitics -D
final=build/mfib/eco_input``, the SPEF date lines blanked). Its commands, run
on a copy of the same ``7_route_fix.odb``, gave SPEF files equal to the ones
R23 used apart from the date line (both corners); OpenSTA reads them.

Why
---

R22's detailed route stopped after 30 iterations with one M6 spacing
violation (``net8182`` at slice 1's spine-edge corner). R22's route-fix stage
(destroy the named nets' wires, route again on the kept guides) did not work:
the detailed router, run on a routed database, works over the whole die,
took 27 minutes an iteration, and held 154 violations that the first route
did not have. Sign-off's checks on that database also showed 3 pins over the
slew limit (339 ps) and one clock pin at 162.5 ps.

The router's own checker
------------------------

``drt::check_drc`` (OpenROAD's detailed-router checker, run over the whole die
in 3 minutes at 6 threads) on R22's ``7_route_failed.odb`` lists 100 markers:
the router's one (net8182) and 99 that the router's last iteration did not
report (68 Lef58EolKeepOut, 10 Lef58SpacingEndOfLine, 15 Metal Spacing, 5
Corner Spacing, 1 Min Width), most on single nets. They are in the routed
database as written; whether sign-off's deck sees them is for its DRC check
(below). The ECO's routing is judged against this list: it must add none.

Routing again with every other wire held
----------------------------------------

``flow/scripts/top_eco_route.tcl``, the way that ``signoff help closing``
(ECOs) describes:

1. ``nets``: the nets to route again (the router's report for the route-fix,
   the repair sessions' list for the ECO).
2. ``check``: the router's checker over the input.
3. ``hold``: destroy those nets' wires, make every other net special with its
   shapes as special wires, write DEF. Made in the database itself, such
   special nets crashed the router as it wrote pin access points back
   (``free(): invalid pointer`` in ``dbITerm::setAccessPoint``), so the held
   design goes through DEF.
4. ``route``: read the LEFs and that DEF, route globally (only those nets are
   regular; M4 to M7, since alone on the die a net took M2 and M3 with dozens
   of jogs) and in detail, write DEF.
5. ``apply``: on the input again, write each routed net's DEF wiring through
   the wire encoder, run the checker over the die, and fail on a marker that
   names a routed net or on more markers on the other nets than before.

A held net is fixed for the router, so it cannot move other wires, and some
rules between a routed wire and a held one are not seen while routing: each
such marker that the apply step finds is kept out of its layer (grown by
0.1 um) in the next attempt, up to four attempts.

Route-fix (``7_route_fix.odb``)::

  1 nets to route again; 11187 nets held as 176245 special shapes
  attempt 1: the router left 0 violations; check: 100 before (99 not on the net), 100 after, 1 on the
             routed net: Corner Spacing M4 (104.653, 217.560) net7909 / net8182; kept out
  attempt 2: the router left 0 violations; check: 100 before, 99 after, 0 on the routed net

The routed ``net8182`` now runs on M4 and M5 down the spine instead of on M7
over slice 1. About three minutes a routing attempt, two to three for each check.

ECO (``7_eco.odb``), one repair session a mode on sign-off's parasitics of the
route-fix's fill (slew margin 5%, hold margin 5 ps: the parasitics are
sign-off's)::

  func     routed    setup WNS   108.9 ps (SS)   hold WNS     3.4 ps (FF)   3 slew, 0 load violations
  flop spine\[809\]$_SDFF_PP0_: 150 um from its leaf buffer, 772.8 ps, now on
       clknet_leaf_23_core_clk_regs (flops there 708.3 ps, target 715.6 ps)
  func     repaired  setup WNS   108.9 ps (SS)   hold WNS     5.3 ps (FF)   0 slew, 0 load violations
  func: 9 cells added or resized, 20 nets to route again
  shift    routed    setup WNS   225.6 ps (SS)   hold WNS     2.1 ps (FF)   0 slew
  shift    repaired  setup WNS   225.6 ps (SS)   hold WNS     5.3 ps (FF)   0 slew
  shift: 2 cells added or resized, 4 nets to route again
  capture, mbist: nothing to repair
  23 nets to route again; 11175 nets held as 176075 special shapes
  attempt 1: check: 134 before (99 not on the nets routed again), 105 after, 6 on the routed nets
             (Lef58EolKeepOut on M5 at (103.70, 46.25) and (103.87, 95.18)); kept out
  attempt 2: check: 134 before (99 not on the nets routed again), 99 after, 0 on the routed nets

(In func: one resize and 5 buffers for slew, 3 hold buffers; in shift, 1 buffer
and 1 hold buffer. The 35 markers before routing that name the nets routed
again are their old wires against the new cells, 16 of them shorts.) The
repair and routing took about 18 minutes.

A first run of the ECO (at 78b0e37) compared the total count (134 before)
and would have passed a wire left touching a new cell on a net not routed
again; the comparison now leaves out the markers before that name the
routed nets. The route-fix and ECO results above are from d113660.

The flow's final report on the filled ECO database, every mode at SS and FF
(its own extraction)::

  extracted, func    slow: setup WNS  108.9 ps   hold WNS    9.0 ps   0 slew, 0 load violations
  extracted, func    fast: setup WNS  230.9 ps   hold WNS    4.6 ps   0 slew, 0 load violations
  extracted, shift   slow: setup WNS  225.6 ps   hold WNS   31.1 ps   0 slew, 0 load violations
  extracted, shift   fast: setup WNS  522.6 ps   hold WNS    4.6 ps   0 slew, 0 load violations
  (capture and mbist read as func)

Sign-off
--------

``make signoff TOP_ROUTE_FIX=1 TOP_ECO=1`` at 00ad0a8 found every stage
current up to the ECO (the route stage's failed database is newer than its
key, so it was not routed again), then filled, streamed and reported the top
(the flow's report as above), and ran its four steps side by side:

- the slice's sign-off::

    SIGNOFF PASS mfib_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    (setup +10.8 ps, hold +5.7 ps, IR drop 0.283%, as R22)

- the top's sign-off failed one check, then was stopped in its DRC::

    FAIL  crossings    14 of 15 items passed
          fail other/req_valid: u_request.walk: matches no crossing that an earlier entry has not taken

  The shift-mode entry of ``signoff/mfib.toml`` named ``u_request.walk``,
  which ended a chain in R18's stitching; in R22's stitching the 32 chains end
  on ``u_request.request`` (the 707 crossings that sign-off lists all match an
  entry). The name was taken out (91adf98). Everything else that had run
  passed, slew and clock slew among them.
- the own checks: passed (below);
- the hand-off: failed, since the committed test descriptions were generated
  from R18's databases. ``make test-docs`` wrote them again from these
  databases (3000b89); ``make handoff`` then passed (40 files and their
  checksums).

The top's sign-off in full at 91adf98, ``signoff run signoff/mfib.toml -j 6
--record``::

  PASS  lock, size, structure, design, placement, crossings (15/15), grid, equiv, parasitics,
        electrical (25/25), corners, slack (72/72), macros, power, bench (15/15), rtl, coverage,
        routing, constrained, clocks (32/32), exceptions, sdc (40/40), lvs, gatesim (20/20), ir,
        mutants, drc, levels, goals
  N/A   frozen, antenna, rebuilt, faults; record (18 figures were written to runs/signoff.csv)
  notes: the deck ran on 247 of the die's 1232 windows; 295798 markers lie in 19 rules that
         stock blocks break too, and are not judged; asap7 has no LVS deck: the GDS's metal and
         vias were traced to the cells' pins; IR static, with ideal supplies on the M9 pins
  figures: setup +108.9 ps (func SS), hold +4.6 ps (FF, func and shift), shift setup +225.6 ps,
           clock skew 73.6 ps, port skew 40.9 ps, IR drop 1.47%, power 248.4 mW, 0 DRC violations
  SIGNOFF PASS mfib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Then ``signoff run signoff/mfib.toml --release -j 10`` on the same database
(at 3000b89, whose configuration is 91adf98's, with the figures just
recorded)::

  PASS  ... drc (247 of 1,232 windows, 2,559 s), levels, goals, record (20 of 20)
  SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/mfib_slice.toml --release -j 6`` on the slice's database
(R22's layout, the one that the top reads), at the same commit::

  SIGNOFF PASS mfib_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  (record 20 of 20)

A second draw of DRC windows on the same top, ``signoff run
signoff/mfib.toml --only drc --seed 2 -j 8`` (not a sign-off run)::

  PASS  drc          3 of 3 items passed, 3339 s
        note: the deck ran on 247 of the die's 1232 windows; 292651 markers lie in 19 rules
        that stock blocks break too, and are not judged

Before and after, the top:

======================  ==================  ==============================  ==================
figure                  R18 (full run)      R22 (one-violation database)    R23
======================  ==================  ==============================  ==================
router violations       0                   1                               0 (99 checker markers)
setup WNS (SS)          +34.5 ps            +108.8 ps                       +108.9 ps
hold WNS (FF)           +0.5 ps             +1.9 ps                         +4.6 ps
slew pins over 320 ps   6 (508 ps)          3 (339 ps)                      0
clock slew              pass                1 pin, 162.5 ps                 pass
flat hold (FF)          -2.7 ps             +3.4 ps                         +4.6 ps
flat skew (SS)          87.0 ps             96.5 ps                         90.9 ps
verdict                 FAIL                (not a run)                     PASS
======================  ==================  ==============================  ==================

Own checks
----------

``make own-checks`` inside ``make signoff`` at 00ad0a8, on the same databases::

  check-scan-paths   PASS (the slice's 16 scan inputs each reach one SI pin)
  shift-sim-all      SHIFT PASS: slice 16 of 16 chains (213 to 214 flops); top 32 of 32 (686 to 687)
  mbist-gate         MBIST PASS: 5345 core-clock cycles from Update-DR to the status read that showed done
  mbist-faults       MBIST-FAULTS PASS: good run passes; planted faults fail with 4 macro records, decoded with mbist.json
  capture-gate       CAPTURE PASS: 8 patterns through 32 chains, one and two pulses, netlist equals RTL; zero-delay
  tap-reset-proof    TAP-RESET PASS: the 4 state and 4 TMS history flops reach Test-Logic-Reset within 5 TCK cycles
  xprop              XPROP PASS: rtl and gate, TRST and TMS alone (rsp_valid known from cycle 128)
  flat-timing        PASS in all 8 sessions: setup +10.7 ps (SS, inside slice 2), hold +4.6 ps (FF,
                     u_tap.dr_shift[3]), shift at SS hold +26.8 ps
  skew               PASS: 90.9 ps at SS, 54.4 ps at FF over 22,053 register clock pins
  hold-area          PASS: 5.03% of the whole design (slice 5.05%, top 4.90%), flat hold met
  slvt               PASS: 7.58% of 111,206 standard cells (slice 6.96%, top 14.04%)
  chain-balance      PASS: 32 chains of 686 to 687 flops, 0.15% apart
  clock-rule         PASS: 20,520 slice and 1,437 top scan flops through the controller, 0 violations
  check-final-slice  PASS
  check-final-top    PASS

The routed top's pictures were drawn again from these databases
(``make images``).

The capture simulation ran zero-delay, in Verilator. Run R16's record says
that neither simulator here reads the routed SDF. A small test here showed
otherwise: Icarus Verilog 13 applied an SDF IOPATH delay of 0.5 ns to a
module's specify path (``$sdf_annotate``), and the platform's cell models
(``verilog/stdcell``) carry specify paths. An SDF-annotated capture run at SS
and FF is therefore possible; it was not made.

The clock-tree stage (a trial, not part of this result)
-------------------------------------------------------

The ECO hung ``spine[809]`` on a nearer leaf; the cause is in the tree stage.
The builder's clustering put that flop (y 498 um) with eleven flops around
y 331 um; in R22 every other top flop stood within 30 um of its leaf buffer.
A copy of R22's build folder from the tree stage, on a branch, ran the tree
stage with a rule that hangs a top flop more than 40 um from its leaf buffer
on the leaf net within 60 um nearest the target arrival::

  flop spine\[809\]$_SDFF_PP0_: 788.8 ps, now on clknet_leaf_28_core_clk_regs (736.4 ps)
  balanced     slow: top flops 717.2 to 753.1 ps (mean 731.3), spread 59.5 ps   (before: 717.2 to 788.8)
  legalized    setup WNS 102.1 ps (SS), hold WNS 14.2 ps (FF); hold repair 939 cells, 4.65%
  global route: setup +130.0 ps, hold +15.1 ps (R22: +124.4, +15.0)
  detailed route, violations after each iteration: 3901 879 760 141 84 19 15 15 11 11 5 5 2 2

Its detailed route was stopped in the fifteenth iteration to give its cores to
this sign-off (R22's route had 99 violations at the same iteration). It
decides nothing, and the change is not in this result; it was committed after
R23, so the next build runs the top again from the tree stage.
