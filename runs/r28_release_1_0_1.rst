R28: release 1.0.1, both levels from an empty folder
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran at 9374cd7 in a clone with an empty
build folder, on a machine of 15 cores (slice at 8 threads, top at 12). The
top's detailed route left violations and the route-fix stage stopped on a
supply net in the router's report, so the route-fix and ECO routing were
mended (051c203) and ``make signoff`` ran again over the same folder. By
their keys, the stages up to the detailed route were current and kept, and
the route-fix, the ECO and every stage after them ran at 051c203. The timed
capture check's pattern groups were then mended too (51b1e12), and that check
ran alone on the same databases. Commit 51b1e12 changes no stage input of
051c203, so a build of 51b1e12 from an empty folder takes the same stages.

What ran, and when
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice, synthesis to views
     - 22.5 min (23:23 to 23:46)
     - equal to R27's slice (final DEF, netlist, views, chain report)
   * - slice sign-off, ``--record``, beside the top's build (3 cores)
     - 19 min, then again in the second run
     - SIGNOFF PASS (28 checks)
   * - top, synthesis to global route
     - 14 min (placement 241 s, tree 297 s, global route 267 s)
     - setup +58.4 ps, hold +15.0 ps at global route, 0 overflow
   * - top detailed route
     - 3,556 s (30 iterations, beside the other runs)
     - 4 violations: three M6 spacings and a short at slice 1's spine edge, and VSS against net6429 on M3 in the spine
   * - route-fix (second run)
     - 3 attempts, 13 min
     - 3 nets; 16, then 1, then 0 markers found again
   * - ECO: parasitics, four repair sessions, routing
     - about 11 min
     - see below
   * - fill, final report, GDS
     - 37 s
     - setup +16.3 ps (SS), hold +6.6 ps (FF) in every mode, no slew or load miss
   * - top sign-off, ``--record``
     - 29 min (DRC 1,659 s)
     - SIGNOFF PASS (29 checks)
   * - own checks
     - 36 min
     - all pass but ``capture-gate``, which was stopped by hand by mistake and then run alone
   * - hand-off package, again after ``make test-docs``
     - 8 min
     - 40 files; the 13 descriptions generated from the databases equal the committed ones

The placement stage moved 119 cells that global placement had left more than
30 um outside the box of their pins, as in R27's trial, and legalization
moved the rest by 2% of the wire estimate. The tree stage's own global route
found every top flop inside the flat window and the 159 port registers
within 4% of their mean, so it moved nothing.

The ECO on sign-off's parasitics of the route-fix's database::

    func     routed    setup WNS    12.1 ps (SS)   hold WNS     6.9 ps, TNS      0.0 ps (FF)
    slice g_slice[1].u_slice: clock pin 556.0 ps against 518.9 ps, delay buffer BUFx4 now BUFx6f: 537.1 ps
    slice g_slice[4].u_slice: clock pin 546.2 ps against 518.9 ps, delay buffer BUFx4 now BUFx6f: 527.7 ps
    1 top flops hung on a nearer leaf net
    slice registers at SS 686.6 to 759.7 ps (mean 733.3), top flops kept within 669.7 to 776.6 ps
    0 top flops hung on a leaf net nearer the slices' mean
    0 port registers hung on a leaf net nearer their mean
    func: 8 cells added or resized, 18 nets to route again
    shift: 1 cells added or resized, 2 nets to route again

The flop that it hung (``spine[1133]``) stood 59 um from its leaf buffer, the
rule of R22 that the tree stage also applies. Why it stood that far from its
leaf buffer after the tree stage's check was not traced. The ECO routed 20 nets
again, with 12 markers found again on them at the first attempt and none at
the second.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - mfib_slice
     - mfib
   * - setup at SS / hold at FF (sign-off, every mode)
     - +12.1 ps / +5.1 ps
     - +16.3 ps / +6.6 ps
   * - power (sign-off's estimate)
     - 39.9 mW
     - 249.0 mW with the six slices
   * - IR drop, static
     - 0.286% (VSS)
     - 1.47% (VSS), 1.26% (VDD)
   * - DRC
     - 0 judged markers in 38 of 187 windows
     - 0 judged markers in 247 of 1,232 windows (300,157 markers in 19 rules that stock blocks break too, not judged)
   * - wire length
     - 144,020 um
     - 290,820 um

Own checks on the same databases: flat timing setup +11.9 ps at SS and hold
+3.9 ps at FF (shift; +5.1 ps in func), every net annotated; flat skew 78.6
ps at SS and 62.9 ps at FF over 22,053 register clock pins; hold cells 5.13%
of the cell area; SLVT 7.68%; chains 686 to 687 flops at the top and 213 to
214 in the slice; shift through all 32 chains; MBIST in 5,345 cycles; MBIST
faults decoded; the TAP proof; xprop on the RTL and the gate netlists with
the settled samples; the scan-path, controller-rule and floorplan checks.

After the hand-off and ``make images``, both run with no variables, the two
final databases were byte-equal to those before them.

The top's tree
--------------

The flow's clock report and the skew check put the slices' registers at 637.6
to 713.0 ps and the top's at 673.7 to 716.1 ps, so the slices take 75.4 of the
78.6 ps. Slices 1 and 4 are still the earliest after the ECO's resizing, and
each slice spreads over 52.2 ps by itself.

``make track-budget`` on this build found 8.0% of the spine's M5 and M7 tracks
free at y = 273.6 um on the global route (11 of 901 cuts under 10%) and 22.0%
on the detailed route, so the check fails at the spine as in R27.

Release bars
------------

With both rows of ``runs/signoff.csv`` written by the two ``--record`` runs,
``signoff run --release`` ran at each level on the same databases, each with
its own ``--out``: ``mfib_slice`` SIGNOFF PASS (29 checks, record 20 of 20),
``mfib`` SIGNOFF PASS (30 checks, record 20 of 20, levels on the slice's own
run, DRC 1,634 s).

A second build
--------------

A second clone of 9374cd7 built both levels from another empty folder beside
R28, at the lowest priority. Its slice was byte-equal to R28's as in R27, and
its top stage databases were byte-equal up to the tree stage (``5_cts.odb``),
with equal global-route reports (the global-route databases differ in
bytes, as before). Its detailed router gave the same violation count as R28's
at each of its first 24 iterations (3,907, 866, 701, 118, ... 5). It was
stopped there to free 14 GB of memory for the checks below, so its route,
route-fix, ECO and final databases were not compared.

The timed capture check and the router's markers
-------------------------------------------------

The first timed capture run, inside ``make signoff``, split the eight
patterns into groups of two; the groups without the valid lookups failed the
script's rule that each run's lookups reach every part::

    [capture] SS no pattern loads valid lookups

Every group now carries pattern 1 (the lookups with two pulses). Run alone on
the same databases, with the flow's SPEF of both levels, all eight runs
passed (``CAPTURE-SDF PASS: patterns 0,1 1,2,3 1,4,5 1,6,7 at SS FF``), each
comparing 43,914 or 65,871 bits with the RTL, the longest in 1,483 s. While
the failing runs were stopped, the own checks' zero-delay capture run was
stopped with them by mistake; ``make capture-gate`` then passed alone.

``scripts/router_markers.py`` ran the router's checker over each final
database and checked every marker again in a box of its own: the top has 92
markers (57 in the spine, most of them end-of-line keep-out, 4 over fill
cells) and the slice 150 (106 end-of-line keep-out, 27 metal spacing), all on
the checker's tile edges, and none is found again at either level.

More DRC draws
--------------

``signoff run signoff/mfib.toml --only drc --seed 2`` and ``--seed 3``, each
with its own ``--out`` and 3 cores, ran on R28's top: each judged 247 of the
die's 1,232 windows and passed (0 judged markers; 295,720 and 298,771 markers
in the 19 rules that stock blocks break too, not judged), in 2,757 s and
2,860 s. With the release runs' draw that makes 741 window runs; how far the
three draws overlap was not counted, and the rest of the die was not run.
