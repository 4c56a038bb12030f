R29: release 1.0.1 again, one ``make signoff`` from an empty folder
===================================================================

``make signoff`` ran with no variables at 604d112 in a fresh clone with an
empty build folder, on the machine of R28 (15 cores; slice at 8 threads, top
at 12). Commit 604d112 differs from the release commit 52c3644 only in the
README and R28's record, so every stage takes the inputs of release 1.0.1.
The run was one invocation: the build, both sign-offs with the release bars,
the own checks, the timed capture check and the hand-off step. Trial runs of
lower priority (``nice``) shared the machine with it from start to end, so its
times are those of a loaded machine.

What ran, and when
------------------

The times come from ``build/signoff/times.txt`` and the stages' wall times.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice, synthesis to views
     - 17.5 min (03:25 to 03:43)
     - byte-equal to R28's slice (below)
   * - slice sign-off, ``--release``, beside the top's build (3 cores)
     - 18.5 min (to 04:01)
     - SIGNOFF PASS (29 checks, record 20 of 20): setup +12.1 ps, hold +5.1 ps, 39.9 mW
   * - top, synthesis to global route
     - 14 min (placement 300 s, tree 256 s, global route 287 s)
     - setup +58.4 ps, hold +15.0 ps at global route, 0 overflow
   * - top detailed route
     - 4,059 s (30 iterations)
     - 4 violations, the same as R28's
   * - route-fix, ECO, fill, GDS, final report
     - 28 min (to 05:33)
     - route-fix in 3 attempts; final report setup +16.3 ps (SS), hold +6.6 ps (FF), equal to R28's
   * - hand-off package, beside the steps below
     - 6 min (to 05:39)
     - 40 files; the 13 descriptions generated from the databases equal the committed ones
   * - top sign-off, ``--release``
     - 32 min (to 06:05, DRC 1,934 s)
     - SIGNOFF PASS (30 checks, record 20 of 20, levels on the slice's own run): setup +16.3 ps, hold +6.6 ps, 249.0 mW, wire 290,820 um
   * - own checks
     - 40 min (to 06:13)
     - all pass; flat timing and skew reports equal to R28's
   * - timed capture check, eight runs
     - 52 min (to 06:25), the longest run 1,591 s
     - all eight patterns pass at SS and at FF
   * - the whole ``make signoff``
     - 10,764 s (2 h 59 min), exit 0
     - "make signoff passed"

Two builds of one release
-------------------------

Every stage database of the slice is byte-equal to R28's but the global
route's (``10_groute.odb``, which differs in bytes as at the top), and so are
its routed and final databases, final DEF, netlist, timing views and
abstract; the SPEF differs only in its date
line, and ``strmcmp`` finds the two GDS files equal (they differ in bytes in
the header's dates). At the top, the stage databases are byte-equal up to the
tree stage (``5_cts.odb``). The global-route databases differ in bytes but
write the same DEF, and the global-route reports are equal. The detailed
router gave the same violation count at each of its 30 iterations (3,907,
866, 701, 118, ... 7, 4), the route-fix needed three attempts as in R28 (16,
1, then 0 markers found again), and the ECO made the same moves (the delay
buffers of slices 1 and 4 resized, ``spine[1133]`` hung by the far-leaf rule,
20 nets routed again). The top's final DEF and netlist are byte-equal to
R28's, its SPEF equal but for its date line, and its final report equal line
for line. ``strmcmp`` finds the two top GDS files equal. The top's ``.odb`` files after the global route differ in
bytes although the DEF they write is equal; what else they hold was not
traced.

The source paths that synthesis writes into the netlists' attributes name the
clone (``/work/relA`` against ``/work/rel2``), so the synthesized netlists
differ in those lines; the placed databases are equal.

Result
------

Every step of the default ``make signoff`` passed in one invocation at a
commit whose stage inputs are release 1.0.1's, and both levels passed the
release bars against the committed record. The own checks gave the figures
of R28: flat timing setup +11.9 ps at SS and hold +3.9 ps at FF (shift), flat
skew 78.6 ps at SS and 62.9 ps at FF over 22,053 register clock pins, SLVT
7.68% of 111,777 cells, chains of 686 to 687 flops at the top.

What this does not show: both builds ran on one machine of one kind. The
earlier difference between machines (R26's +102.7 ps against +35.3 ps from
the same stage keys) was not examined again, since no other machine was at
hand.

