R22: both levels rebuilt on a new build machine, the top's hold margins narrowed
=================================================================================

Command: in a clone of the repository with an empty build folder,
``make slice-final slice-views`` at commit f3e0bc2 (the slice), then
``make top-gds top-report`` at commits 9e7a614 to fde4dba (the top, started
again after each change below; make ran only the stages whose keys changed).
``signoff run`` at each level as named below. The build machine was new to the
project: no build folder was kept from earlier runs.

Slice
-----

The slice rebuilt from an empty folder in 48 minutes at 8 threads (detailed
routing 1,724 s). It is not byte for byte R14's layout on this machine: the
flow's final report gives 1,736 hold cells (R14: 1,742) and::

  extracted, slow corner: setup WNS   10.8 ps   hold WNS   26.8 ps
  extracted, fast corner: setup WNS   91.2 ps   hold WNS    5.7 ps

``signoff run signoff/mfib_slice.toml -j 5``::

  SIGNOFF PASS mfib_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(setup +10.8 ps, hold +5.7 ps; the record check found every main figure
within 2% of ``runs/signoff.csv``.)

TAP reset by TMS alone
----------------------

The four-state start-up check of the top's gate netlist (``make xprop``)
failed in R10, R16 and R18 with the TAP reset by TMS alone: the 4-bit state
code is unknown at power-up, and in four-state gates its next state stays
unknown. The TAP now keeps its last four TMS samples (a plain shift, known
after four TCK edges) and loads Test-Logic-Reset on the fifth TCK edge with
TMS high. Five such edges reach Test-Logic-Reset from every state of the
diagram, so this changes no transition from a known state; Test-Logic-Reset is
all ones, so the load is an OR that dominates the unknown next state.

- ``signoff run signoff/mfib.toml --only lock,design,bench,coverage,mutants``:
  bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (the survivors are again
  top 19 and 105, each proved by ``make mutant-proofs``).
- ``scripts/sim/xprop.py --source gate`` on the top's synthesized netlist with
  the routed slice: XPROP PASS in both scenarios (TRST, and TMS alone with
  every register unknown at power-up: rsp_valid known from cycle 128).
- ``scripts/sim/tap_reset_proof.py`` on the same netlist: every value of the
  four state flops and the four history flops reaches Test-Logic-Reset within
  five TCK cycles with TMS high; four are not enough from some state. The
  proof's cone check now admits the history flops and checks their clock.

Hold margins of the top
-----------------------

R20 raised the top's hold margins (30 ps in the shift-mode repair, 25 ps at
global route, on every path). On this build:

- Shift repair at 30 ps with the D pins left out still took 1,305 hold
  buffers: nearly all on the scan hops (Q to SI). The 30 ps pass now reaches
  only the SE pins and the ports (D, SI and the slices' inputs other than
  scan_en are left out by a hold false path in that session): 143 buffers at
  15 ps, then 1 at 30 ps. (The stage's summary line for shift is read with
  that exception in place, so its hold figure covers the SE pins and ports
  only.)
- Global route at 25 ps on every path took 1,081 hold buffers, and routing
  them again sent walk nets round the spine: setup -432.1 ps at SS into
  ``g_slice[5].u_slice/walk_in[74]`` (an INVx2 driving 97 fF, 789 ps slew).
  Now every path keeps 15 ps and the paths that the top's own registers do
  not launch (the slices' outputs and the ports) 25 ps: 7 and 31 buffers.
- A first try of that pass left out the input ports too, and taking its
  exception off also took off the constraints' own hold exceptions on
  ``rst_n`` and ``jtag_trst_n`` (52 hold buffers on the reset path, hold
  -141.5 ps reported on a path that the constraints exclude). The pass now
  leaves out register clock pins only, and the stage fails if either reset
  port's exception is gone (seen to fail on a small design when the port is
  in the list).

Global route (fde4dba)::

  global route     setup WNS  -47.2 ps (SS)   hold WNS    9.6 ps (FF)
  slew repaired    setup WNS  124.4 ps (SS)   hold WNS    9.6 ps (FF)
  slew on routes   setup WNS  124.4 ps (SS)   hold WNS    9.6 ps (FF)
  repaired         setup WNS  124.4 ps (SS)   hold WNS   15.0 ps (FF)
  no overflow (after 28 extra iterations of the first route); no slew or load violation

Detailed routing
----------------

Detailed routing at 8 threads, bounded at 30 iterations (``top_route.tcl``),
took 7,959 s (a second top route ran beside it for 80 minutes, below).
Violations after each iteration::

  3604 841 701 154 112 110 106 105 102 101 101 101 99 3 3 3 1 1 ... 1 (iterations 17 to 30)

R20 (R20's margins, 1,668 shift-mode hold buffers) stalled the same way at
2; R18 reached 0 after 12. The one violation left, from the router's report::

  violation type: Metal Spacing
    srcs: inst:g_slice\[1\].u_slice net:net8182
    bbox = (102.2760, 238.7840) - (102.3250, 238.8160) on Layer M6

``net8182`` joins two long-wire repeaters, ``wire8184`` in the gap above
slice 0 (43.6, 214.7 um) and ``wire8183`` in the spine (104.8, 264.4 um); its
M6 wire passes the spine-edge corner of slice 1 (x 102.276 um, the slice's
east edge) too close to the slice's own M6. Nothing of the top stands in the
closed margin strips (checked on the global-routed database: no slice pin,
special wire or cell overlaps them), and the strips lie on the die edges, far
from this place.

The stage failed, as written, and left ``7_route_failed.odb`` and the report.

Route-fix stage
---------------

``flow/scripts/top_route_fix.tcl`` (``make top-route-fix``, commit
7e63c9b) reads that database, destroys the wires of the nets that the
report names (here ``net8182`` only) and routes them again on the global
guides that the database keeps, bounded at 30 iterations. It did not work:
the detailed router still worked over the whole die, its first iteration
took about 27 minutes, and it found 154 violations (metal spacing, 66 on M1
and 84 on M2; shorts, 2 on M4, 1 on M5, 1 on M6), which stayed 154 after the
second and third iterations. The run was stopped there (about 70 minutes in);
the M1 and M2 spacing markers, which the first route did not leave, were not
located. The stage stays in the flow as a failed trial and is not part of any
result.

Sign-off's timing checks on the database routed to one violation
-----------------------------------------------------------------

Not a sign-off run: ``top_fill.tcl`` on a copy of ``7_route_failed.odb`` (in
the second build folder below, by hand), then ``signoff run signoff/mfib.toml
--only parasitics,slack,electrical,clocks,corners -j 6``. Sign-off extracts
its own parasitics from that database::

  PASS  slack        72 of 72 items passed
  PASS  parasitics, corners
  OPEN  electrical   21 of 25: slew, 3 pins over at SS in every mode; worst spine[51]$_DFF_P_/D 339.3 ps,
                     _7665_/Y 336.7 ps (limit 320)
  FAIL  clocks       28 of 32: clock slew at TT 162.53 ps (limit 60) at spine[809]$_SDFF_PP0_/CLK, 1 of 1,971 pins
  figures: setup +108.8 ps (func SS), hold +1.9 ps (shift FF), +3.4 ps (func FF), +9.0 ps (func SS);
           clock skew 72.7 ps, port skew 39.5 ps

Against R18's full run: setup +34.5 -> +108.8 ps; the six scan-input slew
pins (508 ps) are gone; hold is met in every mode at every corner, but only
by 1.9 ps in shift at FF (R18: +0.5 ps). Two new misses:

- ``spine[51]$_DFF_P_/D`` is driven by the INVx1 ``_7665_`` in the band
  (102.3, 31.1 um), 77 um below the flop (103.5, 108.5 um); both stood there
  from placement on. The slew repairs at global route (margin 20 ps) read the
  net under the limit.
- The clock-tree stage hung ``spine[809]$_SDFF_PP0_`` (111.7, 498.4 um) on the
  leaf buffer ``clkbuf_leaf_30_core_clk_regs`` (111.8, 348.8 um), 150 um away,
  whose other ten sinks stand within 17 um of it (``5_1_cts.odb``; the flop
  did not move after placement). R18's tree had no such leaf; the TAP change
  altered synthesis and so placement.

The project's flat checks on the same database (``make flat-timing skew
hold-area STA_JOBS=4`` in that build folder, after the flow's final-report
session for func at SS had written its SPEF; that session failed on the 3
slew pins, setup +108.8 ps, hold +9.0 ps)::

  flat timing: PASS in all 8 sessions; setup +10.7 ps (SS, inside slice 2), hold +3.4 ps (FF,
               u_tap.dr_shift[37]), shift at SS hold +16.5 ps (u_request.request[7]/SE)
  skew:        PASS, spread 96.5 ps at SS and 64.2 ps at FF over 22,053 register clock pins
               (latest spine[809] at 727.7 ps, the far leaf above)
  hold area:   PASS, 5.03% of the whole design's cell area (slice 5.05%, top 4.88%), flat hold met

R18's flat hold misses (-2.7 ps at FF on the walk_out hop, -5.5 ps at SS in
shift on a scan-enable pin) are met here. These figures are of a database
with one routing violation, not of a final one.

Gate-level checks on the netlist that the fill wrote from the same database
(``6_final.v``; the route-fix stage changes wires only, not cells), run by
make in that build folder::

  make xprop                  XPROP PASS (RTL and gate): TMS alone, every register unknown at power-up,
                              rsp_valid known from cycle 128, IDCODE 1f1b0001
  make tap-reset-proof        TAP-RESET PASS: the 4 state and 4 TMS history flops reach Test-Logic-Reset
                              within 5 TCK cycles with TMS high; 4 are not enough
  make tap-reset-proof-fault  the complemented next-state gate fails the proof, as it must
  make shift-sim LEVEL=top    SHIFT PASS: 32 of 32 chains as in 4_chains.txt (686 to 687 flops), 27,113 shift cycles

Both are for the ECO stage (slew on sign-off's parasitics) and the clock-tree
stage (a check on each leaf's span, or a repair of long clock wires); neither
was done in this session.

Margin strips as a global-routing adjustment (not kept)
-------------------------------------------------------

A second top build (a copy of this build folder from the clock-tree stage,
on a branch) closed the margin strips to the global router only
(``set_global_routing_region_adjustment`` at 1.0 on M2 to M6) instead of by
obstructions, to judge whether the obstructions held R20's route. Its global
route: setup +122.6 ps, hold +15.1 ps, no overflow. Its detailed route gave
3,488 violations after the first iteration and was stopped in the second once
the main route had reached one violation, to give its cores to the
route-fix. It is not part of any result; the strips stay obstructions.


Checks run on this machine
--------------------------

- CI from a clean clone of fde4dba, ``.ci/run`` with an empty HOME and 4
  threads while the top routed beside it: 10 of 10 steps in 2,297 s.
- On the slice of this run: ``make check-scan-paths`` (16 of 16 scan inputs
  reach only scan inputs), ``make check-scan-paths-fault`` (fails on the
  planted leak, as it must), ``make check-final-slice`` (0 failed) and
  ``make shift-sim LEVEL=slice`` (16 of 16 chains, 213 to 214 flops).
- Not run: the other own checks, which need a final top.

Next steps
----------

- Clear the one routing violation: find why the route-fix session sees M1
  and M2 spacing markers that the first route did not (its session reads the
  failed database, sources the layer settings and runs global_connect), or
  hold the other nets as special wires as ``signoff help closing`` describes
  (section "ECOs"); then ``make top-eco TOP_ECO=1`` for the three slew pins on
  sign-off's parasitics.
- The clock-tree stage: fail on, or repair, a leaf whose sinks stand far
  from its buffer (``spine[809]``).
- Then ``make signoff TOP_ROUTE_FIX=1`` and the release run.
