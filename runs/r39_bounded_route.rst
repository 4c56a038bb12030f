R39: the top's detailed route bounded, the few-net routing's keep-outs
======================================================================

R39 lays out the RTL of commit 59006cb (the exit reset repair with R37's
three repairs) again, after R38's detailed route was stopped by the end of
its session. It runs ``make signoff SIGNOFF_ARGS=--record`` in a clone of
its own, in R38's build folder: the slice's stages and the top's stages up
to global route have the same stage keys as R38's and were not run again.
The top runs at 12 threads, the slice's sign-off beside it at 3 cores.

Three invocations were made, each after a change to the top's routing
scripts:

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - Change before it
     - End
   * - 1, from 21:56:39 UTC
     - a5cb56b
     - the top's detailed route in a script of its own
       (``flow/scripts/top_route.tcl``), ``-droute_end_iter 10``
     - build failed at 01:06:15: the ECO's routing left 3 violations after
       its fourth attempt
   * - 2, from 01:18:18
     - cfbc455
     - few-net routing: a keep-out over a pin of a net routed again is
       dropped
     - stopped at 01:44, in the route-fix's third attempt, which would have
       repeated the second
   * - 3, from 01:45:20
     - 9520462
     - only a keep-out on the pin's own layer or the one above it is
       dropped
     - build failed at 03:08:39: after the ECO routing's fourth attempt the
       checker found 3 markers on routed nets

Invocation 1
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - slice sign-off (``--record``), beside the top's route
     - ended 22:39:22
     - SIGNOFF PASS, 28 checks: setup +12.1 ps, hold +5.1 ps, 39.935 mW
       (release 1.0.3's slice database, as in R37 and R38)
   * - detailed route
     - 7,120 s (21:57 to 23:55)
     - 19 violations after 11 passes (the router counts its iterations
       from 0 to 10); wire 274,072 um
   * - route-fix
     - 18 min, 2 attempts
     - 10 nets routed again; attempt 1 left 2 markers on routed nets (M5
       corner spacing of ``spine[73]`` to a clock net, M3 corner spacing
       of ``spine[323]`` to ``_1958_``), attempt 2 with both kept out
       left none: 164 markers of the checker on the die before, 145 of
       them not on the routed nets, 0 found again after
   * - ECO repair, four sessions
     - 256 s
     - func: 29 slew violations on sign-off's parasitics, 38 buffers at
       the slew limit less 5%; 1 hold buffer (worst 0.9 ps before, 7.3 ps
       after, at FF); the 25 ps pass on slice-launched paths 19.6 to
       25.1 ps with 5 buffers; one top flop, ``spine[971]``, 58 um from
       its leaf buffer at 787.4 ps, hung on a nearer leaf net; no flop hung
       by the skew window and no port register (159 within 37.7 ps of
       their mean); 44 cells added or resized, 90 nets to route again.
       Shift, capture and MBIST: nothing. Setup +105.9 ps at SS in every
       mode but shift (+199.9 ps)
   * - ECO routing
     - 4 attempts, 01:06:15
     - failed (below)

Detailed routing's violations after each pass, with the pass's elapsed
time; the counts equal R38's pass for pass (R38 ran the same global route
with the bound at 30):

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
     - Elapsed (min)
   * - 0 to 4 (optimization)
     - 3,209, 643, 564, 106, 95
     - 13.3, 17.4, 5.9, 4.4, 2.1
   * - 5 to 8 (guide tiles)
     - 59, 29, 26, 26
     - 22.4, 9.2, 9.7, 8.8
   * - 9 (stubborn tiles), 10 (guide tiles)
     - 21, 19
     - 9.7, 14.4

In the guide-tile passes the CPU time stayed near the elapsed time (for
example 22:56 CPU for 22:21 elapsed in pass 5). All 19 violations lie at x
102.0 to 102.4 um, the east edges of slices 0 and 1 along the spine (the
slice's edge is at x 102.276 um), on M3 to M6 and V3 and V6: shorts of top
wires with the slice's own shapes and with each other, on 10 nets
(``spine[73]``, ``spine[216]``, ``spine[318]``, ``spine[323]``,
``slice_walk_out[58]``, ``slice_walk_out[287]``, ``slice_walk_out[318]``
and three repeater nets). R37's 8 and R22's 1 were of the same class at the
same edge.

The ECO's routing of the 90 nets: attempt 1's router named a held net,
``net6377`` (a long-wire repeater's net with ten MBIST pins in the band),
which was routed again from attempt 2; attempt 2's router left none, but
the checker found 50 markers on the routed nets (27 of them M5 end-of-line
keep-out rules in the spine), all kept out in attempt 3; attempts 3 and 4
left 5 and 3 violations in the router. Attempt 4's three were shorts of
``net6377`` and ``mbist_fail_addr[76]`` with two M2 keep-outs, (69.817,
213.326) to (70.034, 213.544) and (69.169, 214.406) to (69.386, 214.624)
um, that lie over those nets' own M1 pins ``_7217_/B1``, ``_7217_/B2`` and
``_7191_/B1``: the router had to reach the pins through the places it was
told to keep clear. The build failed and none of the sign-off steps after it
ran.

Invocation 2
------------

Commit cfbc455 dropped every keep-out over a pin of a net routed again. The
route-fix, whose key covers the script, ran again: attempt 1 as before,
attempt 2 without the M3 keep-out at (103.958, 328.122) to (104.176,
328.325) um, which lies over ``_7969_/Y``, an M1 pin of ``spine[323]``, and
the checker found that M3 corner spacing to ``_1958_`` again. The next
attempts would have added and dropped the same keep-out, so the run was
stopped.

Commit 9520462 drops a keep-out only on the pin's own routing layer or the
one above it. Read on R39's inputs with the steps stopped before routing,
it keeps the route-fix's M3 keep-out and drops the ECO's two M2 ones. The
ECO's fourth attempt routed again from its held design with the rule (a
trial outside the flow, at 3 threads) left 0 violations in the router.

Invocation 3
------------

The route-fix, whose key covers the script, ran again and passed in 2
attempts as in invocation 1 (its M3 keep-out kept). The ECO's parasitics
and repair sessions gave the same repair (44 cells, 90 nets). Its routing's
first two attempts repeated invocation 1's (the router named ``net6377``;
then 50 markers of the checker on routed nets). With the new rule the third
attempt's router left 0 violations (invocation 1: 5) and the checker 16
markers on routed nets (EOL keep-out and spacing on M4 and M5, corner
spacing), all kept clear in the fourth. The fourth attempt's router left
0 and the checker 3 markers: M2 corner spacing of ``net6377`` to the held
``mbist_fail_addr[76]`` and ``mbist_fail_addr[83]`` beside the pins whose
keep-outs the rule dropped, and M3 corner spacing of ``net8073`` to the held
``slice_walk_out[633]``. The build failed at 03:08:39 and the sign-off steps
after it did not run; the slice's sign-off passed again (02:28:27).

A fourth rule followed (commit b80f187): a checker's marker between a routed
net and a held signal net routes that held net again in the next attempt
instead of keeping the box clear, since the router does not apply every
rule of its checker to held (special) wires but does to its own; clock and
supply nets, cells and slices are still kept clear, and the attempts are
raised to eight. Tried outside the flow, at 3 threads, on the state after
invocation 1's fourth attempt and the trial above (32 markers: 9 held
signal nets routed again, the 4 markers against a clock net kept clear), the
router left 0 violations and the checker 16 markers, each between a routed
net and a held net that had not been routed again, none between two routed
nets. Under this rule the 3 markers of invocation 3's fourth attempt would
route the three held nets again in a fifth; whether eight attempts suffice
for an ECO of 90 nets is not known.

Not done
--------

No invocation of R39 built the top's final database, so the top's sign-off,
the own checks, the timed capture check, the hand-off step and the
regenerated descriptions have not run on the layout of 59006cb, which is
not signed off. The slice's sign-off passed in each
invocation. The descriptions in ``doc/test`` and ``doc``, the pictures and
``runs/signoff.csv`` are not R39's.

Found on R39's database and not mended:

- The 19 violations that detailed routing leaves at the slices' spine
  edges (above).
- The slew of 29 spine registers' D pins on sign-off's parasitics of the
  route-fixed database, 321.8 to 409.0 ps against the 320 ps limit
  (``spine[761]`` to ``spine[805]``, ``spine[169]`` to ``spine[221]``,
  and ``_8020_/B``), read with sign-off's SS parasitics by a session
  outside the flow; the global route's estimates did not show them, and
  they make the ECO's 38 buffers.
