R36: trial, 30 ps of hold at global route on slice-launched paths
==================================================================

Release 1.0.3 (R35) misses flat hold on its database before the ECO by 1.8
ps at FF, at ``spine[1024]`` (a walk_out bit of slice 5 into a spine flop).
The global-route stage repairs the paths that the slices and the ports
launch to 25 ps on its estimates; there the worst of them read 26.9 ps
(``spine[982]``) and needed no buffer, while after detailed routing
sign-off's parasitics read them 14.2 ps through the slice's view and flat
timing 16 ps worse again. This trial raised that pass to 30 ps
(``runs/r36_slice_hold_margin.patch``, on ``flow/scripts/groute.tcl``) to see
whether the database before the ECO then passes flat timing. It is not in
the flow.

How it ran
----------

In a clone of ff4b4e8, on copies of R35's slice and of R35's top up to its
tree stage, the global-route and detailed-route stages were run by hand with
the changed script (the same commands, environment and 12 threads as the
flow's; a copy of the script, so that the slice's stage keys stayed as they
were), then ``make top-route-fix`` and ``make top-eco-parasitics
TOP_ROUTE_FIX=1``, then ``scripts/sta/flat_run.py``, ``flat_timing.py`` and
``skew.py`` on the ECO's input (the route-fix database, filled, with
sign-off's SPEF), in func and shift at SS and FF only. The ECO's stage
(``make top-eco TOP_ROUTE_FIX=1``) ran after that; the fill, sign-off and
the other checks were not run.

Results
-------

- Global route: 303,898 um, 0 overflow, as in R35. The 30 ps pass inserted
  3 hold buffers (worst 26.9 ps before, 32.0 ps after); R35's 25 ps pass
  inserted none. The stage ended at setup +124.7 ps at SS and hold +15.0 ps
  at FF on its estimates.
- Detailed route: 3 violations after 30 iterations (R35: 1), all at the
  slices' east edges on M6 (two metal spacing, one short against slice 1's
  abstract), the class that the route-fix mends; it did so in 1 attempt,
  with 0 markers found again on the die (94 raw before, 91 of them not on
  the nets routed again).
- Flat timing on the route-fix database: hold +0.6 ps at FF in func and
  shift (``spine[1020]``), setup +12.2 ps at SS; skew 77.3 ps at SS and
  52.2 ps at FF; every net annotated. So the database before the ECO passes
  flat timing in the two modes run, with 0.6 ps to spare, against R35's
  -1.8 ps.

- The ECO (``build/mfib/reports/7_eco.txt``): setup +63.4 ps at SS (R35:
  +57.3), slice pins at a mean of 541.0 ps, 0 top flops and 0 port
  registers hung; slice-launched paths 17.0 ps before its 25 ps pass (R35:
  14.2) and 26.0 ps after; 11 cells added or resized and 22 nets to route
  again in func (R35: 12 and 24), none in the other modes. Its routing took
  all four attempts (the checker found 6, then 1, then 0 markers on the
  routed nets again) and ended with 0 found again on the die.

What it shows
-------------

Three hold buffers at global route close the flat miss that R35's ECO
mends, but with 0.6 ps of flat margin, and the ECO still added about as
many cells as in R35, because its pass works on the slice's view, which
reads these paths 16 ps better than flat timing, and the estimate of these
paths at global route stays about 12 ps optimistic. The detailed route left
3 violations in place of 1, and the ECO's routing needed four attempts in
place of three. Sign-off and the capture and mbist modes were not run on
it, and it was not built from empty; it is not a result of release 1.0.3.
Closing the gap at its cause means correlating the global route's estimate
of the walk_out nets with extraction, and the slice's view with flat timing
on these paths.
