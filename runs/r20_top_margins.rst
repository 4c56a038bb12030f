R20: the top's slew and hold causes of R18, fixed in the flow
============================================================

Command: ``make top-route TOP_THREADS=8`` in the build folder of R18, at
commits b9cf339 and f8d15d3. The stages up to placement were current; the
clock-tree stage (with its mode repairs), global route and detailed route
ran again. The slice was not rebuilt. ``signoff run`` at the slice ran again
on R18's slice with the bench of R21 (commit 779aa58).

Causes
------

The six slew misses of R18 (508 ps worst at ``wire6186/A``) were the scan
inputs ``scan_in[10]`` to ``scan_in[13]``. Their repeaters stand in the band
(x 7.6 um, y 39.4 um) and in the gap above slice 0 (y 206 um), and the wire
between them ran on M3 at x 1.557 um for 166 um (5,194 ohm of 6,053 on the net,
40 fF, read from the SPEF). That strip is the slice's own west margin: the
slice's abstract blocks M1 to M6 from 1.08 um inside its edge, so a strip
1.08 um wide along each column's outer edge, with the die margin beside it,
was free on the thin layers for the whole height of the slices. 2,679 top
nets had wires inside a slice's outline below M7 in R18, nearly all of them
pin access at the slice edges; eight ran 164 to 198 um in the strips.

Hold: R18's repairs reached 15 ps of margin after the clock tree (every mode)
and after global route (func, with scan_en free). Sign-off then read +3.8 ps
at FF on the walk_out hop into ``spine[628]`` and +0.5 ps at SS in shift, and
flat timing read -2.7 ps and -5.5 ps (``u_request.walk[80]/SE``). Shift mode
is repaired after the clock tree only.

Fixes
-----

- ``top_groute.tcl`` closes the open margin strips on M1 to M6 before global
  routing, from the die edge to the abstract's obstruction, over each slice's
  height (six strips, 2.16 um and 2.232 um wide). The stage fails if a top pin
  stands in a strip or no strip is found.
- Hold margin 25 ps at global route and 30 ps in the shift-mode repair after
  the clock tree (15 ps in the other modes).
- A second slew repair on the routed parasitics at global route. On the
  global routes of the first try, 7 pins were over the limit (485 ps worst,
  MBIST and configuration nets from the lower gaps to the spine, which route
  round the slices where placement's repeaters cannot stand). A trial session
  on that database put 27 buffers in 17 nets and left none.
- A fault test for the placement stage's tie-cell check
  (``tests/faults/tie_far.tcl``): on the placed top of this run it finds no
  far tie; with one tie moved 40 um from its load it reports that tie::

    as placed: far_ties 0, problems:
    moved _8093__4770 by 40 um in x
    tie _8093__4770 stands 38.1 um from its load _8093_/A
    with a far tie: far_ties 1, problems: {1 tie cells stand more than 20 um from a load}

Figures
-------

Flow's own figures (setup at SS, hold at FF, slack in ps)::

  5_modes   shift  repaired   setup WNS 224.9   hold WNS 28.6    (R18: 226.0, 14.6)
  6_groute  global route      setup WNS  66.5   hold WNS 11.2
  6_groute  slew on routes    setup WNS  66.6   hold WNS  3.7    17 slew violations found, 26 buffers
  6_groute  repaired          setup WNS  66.6   hold WNS 25.0    (R18: 71.1, 15.0)
  global route: 0 overflow; no pin over the slew or load limit (R18: 5 pins)

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R20
   * - hold buffers in the shift-mode repair
     - 122
     - 1,668
   * - pins over the slew limit on the global routes
     - 5 (456 ps)
     - 0
   * - design area at global route (macros included)
     - 101,507 um2
     - 101,628 um2
   * - hold WNS after global-route repair (FF, flow)
     - 15.0 ps
     - 25.0 ps
   * - detailed-route violations, first pass
     - 3,406
     - 3,874

Shift mode times every functional path too, clocked by scan_clk, so the
shift repair's 30 ps reached most of the top's register paths: 1,668 hold
buffers where R18 took 122.

Detailed routing
----------------

The detailed router did not converge as R18's did. R18 went from 3,406
violations to 0 in 12 iterations (71 minutes). R20 went 3,874, 886, 736, 133,
100, 80, 49 (shorts on M2 to M6 and 3 end-of-line spacing on M4), and then
fell slowly, at four to ten minutes an iteration until the twentieth: 11
violations after 21 iterations, 10 after 27, and 2 from the 30th iteration
on, still 2 after the 57th, four hours in, with the 58th running. The router writes its violation
report and database only at its end, so the places of the stubborn shorts
were not seen. The run was stopped with the session; no routed R20 database
exists, and nothing of R20 was signed off at the top.

Two causes are suspected and neither is shown: the extra hold buffers crowd
the band and the spine, and the closed strips take away tracks that R18's
router used beside the columns. The next run should bound the router's
iterations (``-droute_end_iter``) so that it writes its report and database,
locate the shorts, and judge the two changes one at a time at global route.

Slice
-----

``signoff run signoff/mfib_slice.toml`` on R18's slice with R21's bench at
779aa58: SIGNOFF PASS, 29 checks pass (frozen, antenna, rebuilt, levels and
faults not applicable); bench 13 of 13, mutants 28 of 30 and 19 of 20,
coverage 100%, setup +7.7 ps, hold +6.3 ps.

The same slice, commit and bench with ``--release`` (the release bars, nothing
open): SIGNOFF PASS, 29 checks pass, the same figures.
