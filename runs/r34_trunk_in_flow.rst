R34: R33's trunk in the flow, with the ECO's hold margin on slice-launched paths
=================================================================================

This run built R33's trunk change (a buffer at every slice clock pin, clock
nets on M6 and M7, the branch nets on the root's rule, the pin buffers sized
on the tree stage's global route) from the flow on main, together with a
second hold pass in the ECO at 25 ps on the paths that the slices launch. It
is a development build, not a release: it started from an empty folder in a
clone at 222069a with the default ``make signoff`` at 12 threads, and two
fixes to the ECO were pulled into the clone while it ran (below), so three
invocations of ``make signoff`` built it.

Invocations
-----------

1. At 222069a, from empty: the slice (byte-equal to release 1.0.2's: final
   DEF sha256 1207535bf99e), the top through detailed routing, the route-fix
   and the ECO's repair sessions. The first ECO session stopped on
   ``STA-0100 unsupported object type Port``: ``get_nets -of_objects`` takes
   no port. Fixed in 5be5f03 (the input ports' nets are found by name).
2. At a95a031, in the same folder, from the ECO on: the repair passed, and
   its routing step failed. The router left one short on M2 between
   ``net7736`` (a new hold buffer's net) and the held net ``_1662_`` at
   (112.89, 108.76) um. Keeping the marker's box clear in later attempts
   (a95a031) left the same short in all four attempts.
3. At 9862231: a held signal net that the router's markers name is routed
   again in the next attempt. The route-fix, the ECO and its routing ran
   again: attempt 1 left the short, attempt 2 routed ``_1662_`` with the
   others and the checker found 7 markers on routed nets, which attempt 3
   kept clear, with 0 markers found again on the die. Then fill, GDS, the
   final report and the sign-off steps.

The ECO's exception check was seen to fail: a copy of ``top_eco.tcl`` with
the line that takes the pass's exception off the top's registers removed
stopped the func session on R34's route-fix database with "the top's own
hold paths did not come back after the slice-launched pass".

Layout
------

The figures compared with R33's trial (built from R30's stitched top at 4 to
6 threads) are equal: global route 303,898 um with 0 overflow, 1 violation
left by detailed routing after 30 iterations (here an M6 short against slice
1's abstract at (102.26, 280.32) um, which the route-fix mended in one
attempt), and the ECO's report up to its slice-launched pass line for line,
slice pins at a mean of 539.2 ps at SS on sign-off's parasitics before the
ECO.

The ECO's report (``build/mfib/reports/7_eco.txt``):

.. code-block:: text

   func     routed    setup WNS    57.3 ps (SS)   hold WNS     2.8 ps, TNS      0.0 ps (FF)   6 slew, 0 load violations
   slice clock pins all buffered: mean 539.2 ps at SS
   0 top flops hung on a nearer leaf net
   slice registers at SS 704.6 to 765.2 ps (mean 749.0), top flops kept within 675.2 to 794.6 ps
   0 top flops hung on a leaf net nearer the slices' mean
   port registers: 159, mean arrival 735.4 ps at SS, hung when more than 37.7 ps off
   0 port registers hung on a leaf net nearer their mean
   func     slice-launched paths: hold WNS 14.2 ps before and 25.3 ps after the 25 ps pass (FF)
   func     repaired  setup WNS    57.3 ps (SS)   hold WNS     7.3 ps, TNS      0.0 ps (FF)   0 slew, 0 load violations
   func: 12 cells added or resized, 24 nets to route again

The other three modes changed nothing. The 12 cells are R33's 3 and 9 hold
buffers, one in front of each of the nine spine flops between
``spine[1014]`` and ``spine[1027]`` that a walk_out bit of slice 5 reached
with under 25 ps (14.2 to 24.4 ps on R33's sign-off). So the ECO hung no flop and
no port register and resized no pin buffer.

Final report, every mode: setup +57.3 ps at SS, hold +7.2 ps at FF, no slew
or load miss.

Checks run on R34's databases
-----------------------------

- Slice sign-off (``--release``): SIGNOFF PASS, 29 checks.
- Hand-off step: failed as it must on a new layout, 11 of 13 descriptions
  differing in their source line only (the top's DEF sha256 1763a4fc2cb5
  against dcb50c0a96f5). ``make test-docs`` then wrote them; the committed
  descriptions at 263b9cf are R34's.
- Flat timing at FF in func and shift (``scripts/sta/flat_run.py`` and
  ``flat_timing.py``, the steps of ``make flat-timing``, in a folder of their
  own): hold +5.1 ps in func (inside slice 0, as in release 1.0.2) and +5.0
  ps in shift (``req_data[86]`` into ``u_request.request[86]``); setup at FF
  +264.0 and +516.6 ps. R33's miss of -1.8 ps into ``spine[1024]`` is gone.
- The timed capture check was stopped after its four SS runs had run 19
  minutes, to give the release build the cores; it has no result here.
