R35: release 1.0.3, the default ``make signoff`` from an empty folder
=====================================================================

Release 1.0.3 is the first release build of the flow with R33's trunk (a
buffer at every slice clock pin, clock nets on M6 and M7, the pin buffers
sized on the tree stage's global route) and the ECO's 25 ps hold pass on
slice-launched paths, whose development build was R34. R35 ran the default
``make signoff`` with no variables at commit feb1aa5, in a fresh clone with
an empty build folder, on one machine (15 cores; slice at 8 threads, top at
12), in one invocation from 19:22:39 UTC. It ended "make signoff passed",
exit 0, in 8,340 s.

Other work shared the machine: CI on a clean clone of feb1aa5 (``nice``,
until 19:42), the slice's ``--record`` run (4 cores, 19:51 to 20:15), and
from 21:29, once the top's sign-off had ended, the top's ``--record`` run
and two DRC draws beside the timed capture check. The detailed route and the
top's DRC took longer than in R32 (1,926 s against 1,537 s, and 1,766 s
against 1,344 s); the results repeat at a fixed thread count (below).

Steps
-----

The times come from ``build/signoff/times.txt`` and the stages' logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - slice, synthesis to views
     - 19:43 (1,233 s; placement 70 s, tree 122 s, global route 132 s,
       detailed route 696 s)
     - final DEF sha256 1207535bf99e, byte-equal to release 1.0.2's and R34's
   * - slice sign-off, ``--release``, beside the top's build
     - 20:02
     - SIGNOFF PASS (29 checks, record 20 of 20): setup +12.1 ps, hold +5.1
       ps, 39.9 mW; DRC 1,107 s
   * - top to its detailed route
     - 20:32 (placement 172 s, stitching 14 s, tree 292 s and 111 s of mode
       repairs, global route 413 s, detailed route 1,926 s)
     - global route 303,898 um with 0 overflow; 1 violation after 30
       iterations, as in R34
   * - route-fix, ECO, fill, GDS, final report
     - 20:50
     - route-fix in 1 attempt (222 s); ECO repair 113 s in four sessions, its
       routing about 500 s in three attempts (below); fill 8 s, GDS 14 s
   * - hand-off package
     - 20:56
     - 40 files; the 13 descriptions generated from the databases equal the
       committed ones (R34's, commit 263b9cf)
   * - top sign-off, ``--release``
     - 21:19 (DRC 1,766 s)
     - SIGNOFF PASS (30 checks, record 20 of 20 against R30's record):
       setup +57.3 ps, hold +7.2 ps, 248.87 mW, wire 2.8138e+05 um (sign-off's
       figure)
   * - own checks
     - 21:26
     - all pass
   * - timed capture check, eight runs
     - 21:41 (the longest run 1,501 s, against the 3,600 s time-out)
     - all eight patterns pass at SS and at FF
   * - the whole ``make signoff``
     - 21:41, 8,340 s
     - exit 0

The ECO
-------

The ECO's report (``build/mfib/reports/7_eco.txt``) equals R34's line for
line:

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

The other three modes changed nothing. So the ECO hung no flop and no port
register and resized no pin buffer; it added 9 hold buffers in front of
spine flops (``spine[1014]`` to ``spine[1027]``) and resized 3 cells. Its
routing took three attempts, as in R34: the first left an M2 short between
a new buffer's net and the held net ``_1662_``, which the second routed
again with the others; the checker then found 7 markers on routed nets,
which the third kept clear, with 0 markers found again on the die.

The database before the ECO
---------------------------

Flat timing and skew were run on the ECO's input (the route-fix database,
filled, with the SPEF that sign-off's parasitics check wrote for the ECO),
with ``scripts/sta/flat_run.py``, ``flat_timing.py`` and ``skew.py`` in a
folder of their own, after the build:

- Skew: 77.1 ps at SS and 52.1 ps at FF in every mode, as on the final
  database: the tree stage meets the window without the ECO.
- The port registers: the ECO's check on the same database found all 159
  within 37.7 ps (4% of the period) of their mean, and hung none.
- Setup: +12.2 ps at SS, as on the final database.
- Hold fails: -1.8 ps at FF in every mode, one endpoint (``spine[1024]``,
  from a walk_out bit of slice 5; TNS -1.8 ps). The global-route stage
  repairs slice-launched paths to 25 ps on its estimates, and the routed
  parasitics read them 14.2 ps at FF through the slice's view and 16 ps
  worse again flat. The ECO's 25 ps pass mends it (+5.1 ps after). So "flat
  timing passes before the ECO" is not met, by 1.8 ps at one endpoint.

Checks on the final databases
-----------------------------

- Flat timing (``make flat-timing``, in the own checks): setup +12.2 ps at
  SS, hold +5.1 ps at FF in func, capture and mbist, +5.0 ps in shift
  (``req_data[86]`` into ``u_request.request[86]``); every net annotated.
- Skew (``make skew``): 77.1 ps at SS and 52.1 ps at FF, 22,053 register
  clock pins, against 100 ps (release 1.0.2: 87.3 and 70.4 ps).
- Hold buffers 5.08% of the whole design's cell area; SLVT 7.69% of 111,622
  standard cells; chains 213 to 214 a slice chain, 686 to 687 a top chain.
- IR drop (sign-off, static): top VSS 1.47%, VDD 1.26% against 1.9%; slice
  VSS 0.286%, VDD 0.247% against 0.5%.
- Track budget (``make track-budget`` on the global and detailed routes):
  fails at the spine's narrowest vertical cut on the global route, 6.4% free
  on M5 and M7 against the 10% reserve (13 of 901 cuts below); the detailed
  route's narrowest spine cut has 21.3% free; every other region passes.
  ``runs/track_budget.txt`` is this run's.
- The pictures in ``doc/images`` were drawn by ``make images`` on these
  databases; both ``6_final.odb`` were byte-equal before and after.

Router markers
--------------

``make router-markers ROUTER_MARKERS_CONFIRM=1`` on the final databases,
after the build (4 threads): the checker over the whole die lists 72
markers at the top (49 end-of-line keep-out, 10 metal spacing, 5 corner
spacing, 4 end-of-line spacing, 4 minimum width; 52 in the spine, 14 in the
band, 3 at slice 1's edge, 3 in the gaps) and 150 on the slice, as in
releases 1.0.1 and 1.0.2. All lie at the checker's tile edges, and a check
of each marker's own box (58 boxes at the top) found 0 again at either
level, so the target passed. The raw count is not 0 (release 1.0.2's top:
92).

The record
----------

``signoff run signoff/mfib_slice.toml --record`` and ``signoff/mfib.toml
--record``, each with its own ``--out``, on R35's databases (in a second
clone of feb1aa5 whose build folder is R35's): SIGNOFF PASS at both levels
(28 and 29 checks, the record not compared). The slice's 18 figures equal
the committed ones, since its databases equal release 1.0.2's. The top's
changed in cell area (1,709.69 to 1,707.87 um2), hold slack (+5.9 to +7.2
ps), setup slack (+61.3 to +57.3 ps), power (248.852 to 248.866 mW), wire
length (281,159 to 281,383 um) and ``max_delays_ns`` (19.2201 to
19.2093). ``runs/signoff.csv`` (both rows) is this run's.

A top ``signoff run --release`` against this record, on the same
databases, with its own ``--out`` (6 cores, after the record run): SIGNOFF
PASS (30 checks, record 20 of 20; DRC 2,283 s).

DRC with two more draws of windows
----------------------------------

``signoff run signoff/mfib.toml --only drc --seed 2`` and ``--seed 3`` on
R35's databases, each with its own ``--out``, 3 cores each: PASS, 247 of
1,232 windows each with no judged marker, 3,185 s and 3,270 s; 295,405 and
296,333 markers in the 19 rules that stock blocks break too are not judged.
With the release run's own draw that makes 741 window runs; how far the
draws overlap, with each other or with R32's draws of the same seeds, was
not counted. The rest of the die was not run.

Builds that repeat
------------------

R35's final DEF at both levels equals R34's (top sha256 1763a4fc2cb5,
slice 1207535bf99e), and its ECO report and final report equal R34's, although
R34 was built in three invocations: its last invocation built the route-fix and everything after it
at 9862231, whose flow files equal feb1aa5's (the commits between them
change only documents). The slice equals release 1.0.2's (R30 to R32). The
descriptions committed at 263b9cf (generated from R34's databases) are
therefore R35's, as the hand-off step showed. All these builds ran on one
machine of one kind.

CI on a clean clone of feb1aa5, with an empty HOME: 13 of 13 steps in 1,182
s, beside the start of this run.

What release 1.0.3 does not close
---------------------------------

Flat hold on the database before the ECO (-1.8 ps at one endpoint, above),
detailed routing leaves 1 violation for the route-fix, the ECO's routing
needs three attempts, the raw router markers remain (0 found again), the
spine's track budget fails (6.4%), and the ECO keeps 5 ps on top-launched
paths. These are listed in the README.
