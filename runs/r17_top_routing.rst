R17: why the top's global route overflowed, and three fixes
==========================================================

Experiments with ``global_route`` on the databases of run R15 (the top on the
slice of R14, at its clock tree, ``build/mfib/5_cts.odb``) and on a placement
made with the fixes below; scripts run by hand in a scratch folder, one thread
each, at commit 08209d0 with the changes of commit e150753. The fixes are in
commit e150753.

M7 over the slices had no capacity
----------------------------------

The slice's abstract blocks M1 to M6 over the whole slice, so the top can
cross a slice only on M7. The global router's resource table for the top
(``-verbose``) gave M7 an original resource of 536,743, about what the spine,
band and gaps alone hold, and no guide of the routed top of R16 lay on M7 over
a slice (668 M7 guides in all). The router treats the highest routing layer
as blocked from above, and a layer blocked above and below over a macro as
blocked there. With M8 named as a routing layer whose capacity is all taken
away (``set_global_routing_layer_adjustment M8 1.0``), M7 over the slices
counts::

  routing layers      M7 resource (derated)   overflow, no extra iterations
  M2-M7                          414,877        39,230
  M2-M8, M8 at 1.0             1,168,687         8,185

Over a slice the router still gives M7 only half its tracks (3 a gcell
against 7 in the spine), since it halves a layer's capacity above a macro's
obstruction on the layer below, to leave room for wide vias. Removing the
top's M7 power straps left that at 3; an M7 adjustment of 0 made it 4.
Detailed routing is held to M2 to M7 (``top_route.tcl`` and the ECO stage).

What still crossed the spine
----------------------------

With M7 open, the overflow of a route without extra iterations lay in the
lower spine and the edges of the two lower slices beside it (x 90 to 120 um,
y 40 to 200 um). Tracing each overflowing net back through its buffers to its
driver (one gcell row at y 145 to 165 um)::

  433  walk_in of the slices, from spine registers and tie cells
  160  MBIST records (fail bit and first failing address) of slices 1 and 4,
       with their capture path into the TAP's status register
   31  TAP status-register bits and their jtag_tck tree
   60  the clock mux, scan inputs, TAP state and controls

The walk buses belong in the spine; the records do not. The records of the
slices above the lower row left the slice's south edge and ran down the spine
to the status register's capture gates, which placement had gathered in the
band near the TAP.

Tie cells stood far from their loads: the ties made at the floorplan stage
were moved by global placement, which kept them out of the spine's fence. In
R15's placement 77 of the 139 ties stood more than 20 um from the slice pin
that they drive, 10.0 mm of wire in all. ``repair_tie_fanout`` after global
placement, tried on the same database, left none further than 20 um (245 um
of wire in all).

Fixes (commit e150753)
----------------------

- ``flow/scripts/top_layers.tcl``: signals on M2 to M8 for the global router,
  M8 with no capacity; sourced by the global-route and ECO stages.
- ``flow/scripts/top_place.tcl``: ``repair_tie_fanout`` after global
  placement, and a check that fails the stage on a tie more than 20 um from a
  load; each slice's 81 status-register bits and their capture gates (243 to
  261 cells a slice) fenced in the rows below the slice's record pins (the gap
  under it, or the band for the lower row) during global placement.

With both, a placement of the top (from the scan-swapped database of this
commit) routed globally with no overflow after 8 extra iterations, at the
flow's layer adjustments (M3 0.3, M4 to M7 0.15) and at lower ones (M3 0.2,
M4 to M6 0.1, M7 0.05)::

  adjustments          demand     overflow after 8 iterations
  M3 0.3, M4-M7 0.15   437,615    0
  M3 0.2, M4-M6 0.1    436,337    0

That placement had neither the clock trees nor the stitched chains, which the
full build adds. Two runs that lacked a fix were stopped: R15's database with
M7 opened (records and ties as before) at 29 of 50 extra iterations, and a
full build with the ties fixed but the records free at 24 of 50.

The slice rebuilt from an empty build folder
--------------------------------------------

In a clone of commit 08209d0 with an empty build folder, ``make signoff-slice
SLICE_THREADS=8`` built the slice from synthesis to its views and ran
``signoff run`` in 61 minutes 42 seconds. Its abstract, its three Liberty
views and its DEF are byte for byte those of R14. 27 checks passed; the lock
check had no locked limits to compare in the folder that clone stood in and
was not applicable; the record check failed because ``runs/signoff.csv``
carried 96 figures that the command no longer reports (``all_levels_cells``,
``bench_max_*``, ``branches_percent`` and the clock arrivals among them). The
same build, run again with ``--record`` from a clone beside the project's
folder, gave::

  SIGNOFF PASS mfib_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the slice's rows of ``runs/signoff.csv`` now hold the 18 figures that the
command reports, with the values of R14.
