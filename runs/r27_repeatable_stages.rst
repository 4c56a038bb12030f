R27: the release machinery at 6c9437f, a build from an empty folder
====================================================================

Commit 6c9437f made ``make signoff`` build the released configuration by
default (the ECO included, the route-fix choice kept for later targets), run
the slice's sign-off beside the top's build, and add the timed capture check
with all eight patterns. It also dropped ``optimize_mirroring`` from the
placement and tree stages, whose tie-break follows memory addresses (R26).
``make signoff SIGNOFF_ARGS="--release --record"`` ran from an empty build
folder on a machine of 15 cores (slice at 8 threads, top at 12), and a second
clone built the slice alone from another empty folder beside it.

Repeatability and the cost of mirroring
---------------------------------------

Every slice stage database up to the tree stage was byte-equal between the two
builds. The global-route and later databases differ in bytes, as before, but
the final DEF, the netlist, the four views, the chain report and the final
report are equal, and so is the SPEF but for its ``*DATE`` line.

``optimize_mirroring``, run on the slice's placed database afterwards, mirrors
3,923 cells and shortens the wire estimate by 0.8% (HPWL 117,278 to 116,318
um). The routed slice without it has 144,020 um of wire, 0.13% more than R24
and R25's 143,836 um, and its sign-off slack is within the spread of earlier
builds:

.. list-table::
   :header-rows: 1

   * - Slice
     - R25 (mirrored)
     - R26 (mirrored)
     - R27 (not mirrored)
   * - setup at SS
     - +7.7 ps
     - +10.8 ps
     - +12.1 ps
   * - hold at FF
     - +6.3 ps
     - +5.7 ps
     - +5.1 ps
   * - wire length
     - 143,836 um
     - \-
     - 144,020 um

The slice's sign-off passed with ``--record`` (SIGNOFF PASS, 28 checks) and
then with ``--release`` (SIGNOFF PASS, 29 checks, record among them). The two
flags cannot go in one run: ``signoff`` answers "CI and releases compare
figures with the record; write it in a run of your own", so the slice's first
sign-off in ``make signoff`` stopped at once. ``make signoff-record`` now
writes the record in runs of their own.

The top
-------

Global placement diverged in the spine's region and went back to an earlier
iteration::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  307 overflow: 0.212 HPWL: 212529760

Cells stayed where that iteration had them. An XNOR of the request hash
(``_4599_``), whose two inputs (``request[43]`` and ``request[44]``) and load
stand in the band, was legalized at (179.3, 206.3) um beside the east column,
and its path ran through eight long-wire repeaters::

    u_request.request[44] -> _4599_ -> u_request.walk[63]   -119.4 ps (SS, after the global-route repair)

The placement stage's worst slack was -309.7 ps. The placement stage now
moves each cell that stands more than 30 um outside the box of the pins it
connects to (nets under 40 pins, fenced cells left alone) to their median
before legalization. On the same input it moved 119 cells (``_4599_`` by 286
um), and the placement stage's worst slack became +86.8 ps. A build from
placement on gave +28.1 ps after the tree and +58.4 ps after the global-route
repair, with hold +15.0 ps.

Detailed routing left two M6 violations at the spine edge of slices 0 and 1
after 30 iterations, and the route-fix stage cleared them.

The ECO then read sign-off's parasitics: func setup -55.5 ps, and the slices'
clock pins at 542.5, 571.3, 527.2, 526.7, 552.4 and 542.0 ps. Slices 1 and 4
carry the tree stage's delay buffers, sized on placement estimates, so the
slices' registers alone spread from 697.0 to 793.9 ps, and the window left to
the top's flops was 713.9 to 777.0 ps. The ECO hung 66 top flops that stood 0.1
to 7 ps past it and routed 54 nets again. Each of three routing attempts left
violations on the routed nets (6, 7 and 1), with 117 to 138 markers of the
router's checker on other nets, and the build stopped without a final
database. After the failure, the own checks, the hand-off and the top's
sign-off each started the ECO's routing again in the same folder, and were
stopped by hand; ``make signoff`` now runs no step after a failed build.

Trials of the ECO's func session on the same routed database and parasitics:

.. list-table::
   :header-rows: 1

   * - ECO
     - flops hung
     - cells added or resized
     - nets routed again
   * - as built (hold 5 ps, window margin 20 ps)
     - 66
     - 14
     - 54
   * - hold 15 ps, 25 ps on paths the top does not launch
     - 66
     - 52
     - 123
   * - slice delay buffers resized first (BUFx4 to BUFx6f on slices 1 and 4)
     - 49
     - 10
     - 40
   * - and a window margin of 10 ps
     - 0
     - 8
     - 16

The ECO keeps 5 ps of hold, since 15 and 25 ps more than doubled the nets it
routes again in a spine that is short of tracks, and it now resizes the
slices' delay buffers and keeps 10 ps of the skew limit. The tree stage now
judges the window and the port registers on a global route of its own; on
this placement that route found nothing to move (top flops 746.7 to 802.7 ps,
slices' registers 787.9 to 795.8 ps), so the error is in the long trunk wires,
which only the routed parasitics show.

``make track-budget`` on this build's global route found 6.9% of the spine's
M5 and M7 tracks free at y = 273.6 um, under the 10% reserve (plan, Track
budget). Nothing of this build was signed off at the top.
