R33: the trunk on the clock layers (trial, not in a release)
============================================================

R30 left the ECO to hang 12 spine flops by its window rule, because the tree
stage's global route read the trunk to the north row of slices 26 ps slow and
the one to the south row 17 ps fast against sign-off's parasitics. This run
found the cause and tried a fix. The fix is kept as
``runs/r33_trunk_layers.patch`` against 9ba8cd5; it is not in release
1.0.2. It went into the flow on main at 222069a, with a hold pass for
slice-launched paths in the ECO (``runs/r34_trunk_in_flow.rst``).

Cause
-----

The last trunk nets (``clknet_1_1_1_core_clk`` to slices 2, 3 and 4,
``clknet_1_0_1_core_clk`` to slices 0, 1 and 5) each run about 96 um from
their buffer to the far row. The global router treats a net that reaches a
macro's clock pin as a leaf, so these nets took the signal layers, where
either vertical layer (M5 or M7) serves, and congestion chose. On R30's
databases the two global routes chose differently. Guides of the long legs:

.. list-table::
   :header-rows: 1

   * - Route
     - North leg (y 377 to 473 um)
     - South leg (y 123 to 219 um)
   * - tree stage's own global route (margin strips open)
     - M5
     - M7
   * - global-route stage (the guides that detailed routing follows)
     - M7
     - M5

The estimate that the tree stage balanced on therefore had the north leg on
M5 and the south leg on M7. Elmore delays from each branch buffer, computed
from the SPEF that ``estimate_parasitics -global_routing -spef_file`` writes
and from sign-off's SS SPEF, agree with that: the path resistance to slices
2 and 3 was 2,104 ohm estimated and 1,457 ohm extracted, and to slices 0 and
5 1,452 ohm estimated and 2,027 ohm extracted (north 56 against 39 ps, south
38 against 46 ps of wire delay).

Fix tried
---------

- The tree stage puts a buffer at every slice clock pin, not only at slices 1
  and 4. The trunk nets then drive only buffers, count as clock nets, and
  take the clock layer range.
- ``top_layers.tcl`` gives clock nets M6 and M7 (was M4 to M7), so every
  vertical trunk leg is on M7. The ECO's routing step takes the same range.
- The two branch nets get the root's non-default rule (double spacing).
- After its own global route the tree stage sizes the six pin buffers on the
  global-route parasitics, each slice nearest the mean of the six pins, and
  the ECO takes the mean of all six pins as its target when every slice has
  a buffer.

It ran on a folder started from R30's stitched top and R30's slice, at 4 to
6 threads (``nice``) beside R31 and R32.

Result
------

Both global routes now put every long trunk leg on M7 (north 176 um, south
178 um of M7 on each). Figures against R30, whose databases equal R31's and
R32's:

.. list-table::
   :header-rows: 1

   * - Figure
     - R30
     - R33
   * - tree stage, slices' registers on its global route (SS)
     - 736.3 to 773.1 ps
     - 713.5 to 718.9 ps
   * - global route: overflow, wire, setup, hold
     - 0, 303,671 um, +142.4 ps, +15.0 ps
     - 0, 303,898 um, +124.7 ps, +15.0 ps
   * - spine track budget at its narrowest cut
     - 6.0% free
     - 6.4% free (fails)
   * - detailed route after 30 iterations
     - 1 violation
     - 1 violation (route-fix in 1 attempt)
   * - slice clock pins on sign-off's parasitics before the ECO (SS)
     - 500.4 to 550.1 ps
     - 534.3 to 542.6 ps
   * - ECO: pin buffers resized, flops hung (far leaf, window), port registers hung
     - 2, 0 and 12, 0
     - 0, 0 and 0, 0
   * - ECO: cells changed, nets routed again
     - 5 + 1, 16
     - 3, 6
   * - final report, worst of four modes
     - setup +61.3 ps SS, hold +5.9 ps FF
     - setup +57.3 ps SS, hold +7.2 ps FF, 0 slew

So on this layout the tree stage's balance holds on sign-off's parasitics
and the ECO hangs no flop and resizes no pin buffer, but flat timing misses
hold by 1.8 ps (below). The estimate still
reads the whole tree about 33 ps earlier than the extraction, evenly over the
six pins.

Flat timing and skew
--------------------

``scripts/sta/flat_run.py``, ``flat_timing.py`` and ``skew.py`` (the steps of
``make flat-timing`` and ``make skew``) ran on the trial's final netlists and
parasitics. Skew passes: 77.1 ps at SS and 52.1 ps at FF over 22,053
register clock pins (release 1.0.2: 87.3 and 70.4 ps). Flat timing fails on
hold at FF in every mode::

    func     ff          264.0     264.0         0.0      -1.8       -1.8            0  FAIL (hold)
    func     ff  hold      -1.8  spine[1024]$_DFF_P_/D

Setup is +12.2 ps at SS. ``spine[1024]`` is one of the spine flops that the
ECO of R30 to R32 hangs on an earlier leaf net by its window rule. Here the
window held them, so they stay on their later leaf, and the path into them
from a slice loses hold margin that the top's sign-off, which reads the slice
as its timing view, does not see (+7.2 ps there). The ECO's hold margin of 5
ps on sign-off's parasitics does not cover the flat check's extra 4 to 6 ps
on such paths. The patch therefore needs a hold margin for slice-launched
paths into the spine, or flat timing in the ECO, before it can go into the
flow.

Not done
--------

Sign-off
--------

``signoff run signoff/mfib.toml --record`` on the trial's final top, in a
folder of its own, with the slice's sign-off of R30 beside it:
SIGNOFF PASS (29 checks; record not applicable with ``--record``), setup
+57.3 ps, hold +7.2 ps, 248.86 mW, wire 2.8138e+05 um, DRC on the sampled
windows as in every run. That record was written in the trial's clone only;
``runs/signoff.csv`` on main stays release 1.0.2's.

Not done
--------

The trial has no build from an empty folder, and its timed capture check,
simulations and hand-off were not run; of the own checks only flat timing
and skew ran (above). Its slice is R30's (the patch changes only
the top's part of ``cts.tcl``, but a changed script gives the slice new keys,
and no slice was rebuilt with it). It ran at 4 to 6 threads, not the flow's
12, so a build of the patch at 12 threads will not give the same layout.
