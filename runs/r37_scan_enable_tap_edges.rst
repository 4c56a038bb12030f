R37: layout of the scan enable, TAP edge and MBIST start repairs
================================================================

Three faults were mended in one change of the RTL and the scan flow (commit
38dd413), and R37 lays the design out again from it. The record gives each
fault, its test, and the layout with its checks.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and its result before the mend (8e77de4)
   * - Every SE pin hung on the ``scan_en`` port, so a high ``scan_en`` in
       func or MBIST mode, at test-mode entry, or at an exit by TAP reset
       shifted every core register, enabled the SRAMs with chain data and
       drove ``rsp_valid`` from it; the exit reset then cleared nothing
     - ``u_scan_enable_gate`` passes ``scan_en`` only while the controller's
       ``scan_allow`` is high, from edge 4 of the entry (the last ``clk``
       edge to reach the core is edge 3) to edge 3 of the exit (``clk``
       returns at edge 5); scan insertion and stitching hang every SE pin
       and every slice ``scan_en`` pin on it
     - ``make scan-enable-gate`` on the stitched netlists: all five parts
       fail, first with wrong responses 600 cycles into ``scan_en`` held
       high, and at the ``jtag_trst_n`` exit with 54 SRAMs enabled and
       corrupted words read back; the top netlist of 38dd413 with the gate
       swapped for a buffer fails the same way (``scan-enable-gate-fault``)
   * - The TAP's instruction, SCAN_CONFIG, MBIST start and reset level
       changed on the rising edge that leaves Update-IR, Update-DR or
       Test-Logic-Reset, half a TCK period late and never with TCK stopped
       low
     - registered on the falling edge of TCK in those states
     - bench run ``tap_edges``: "the port did not change state inside the
       window" after Update-DR of MBIST_CONTROL, after Test-Logic-Reset in
       the march and in test mode
   * - A start that the sequencer saw while the core was in reset vanished,
       and MBIST_STATUS read done 0, pass 0, aborted 0 for ever
     - the reset branch sets aborted for it
     - bench run ``mbist_reset_start``: "MBIST_STATUS done 0 pass 0 aborted
       0 for 12000 cycles after Update-DR" for resets from F + 12 and
       F + 14; with only the new term removed it fails from F + 4

On the repaired RTL the bench passes 12 runs of 12 in 5.3 s, with 441 of 441
lines and 212 of 212 branches; mutants 29 of 30 and 19 of 20, with no
survivor in the TAP or the sequencer (the first draw's survivor, the TAP
reset level without its reset, is caught by the ``jtag_trst_n`` case of
``tap_edges``). ``make scan-enable-gate`` passed all five parts (36,951
responses) on the stitched netlists of 38dd413 (slice ``8_stitch.odb``, top
``4_stitch.odb`` on the slice's placed views), in 5.5 minutes.
``scripts/check_floorplan.py`` fails on the placed top of 8e77de4 (1,437 SE
pins, the gate and six slice pins flagged) and passes on 38dd413's.

The description generators were run once on the stitched top database of
38dd413 (not a final database, so their output was not committed): the scan
description gives the scan enable from edge 4 of the entry and off at edge 3
of the exit, with at least 6 ``clk`` periods to wait at entry, and the MBIST
description gives the start seen 4 ``clk`` cycles and done 5,258 cycles after
the falling edge of TCK in Update-DR, and the port open again 3 cycles after
a TAP reset (1 cycle closed when ``jtag_trst_n`` meets a start). Both passed
their own checks.

Layout
------

R37 ran ``make signoff SIGNOFF_ARGS=--record`` at commit 38dd413 in a clone
of its own, from 06:41 UTC, on the slice built at 8 threads in the same
flow (its final DEF, sha256 1207535bf99e, equals release 1.0.3's, since the
slice's RTL did not change and the scripts' changes are the top's) and the
top at 12 threads. Gate-level simulations and CI shared the 15 cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - top synthesis to scan insertion
     - 61 s
     - 1,437 flops swapped; 10 TAP flops on the inverted TCK (2 before)
   * - placement
     - 467 s
     - 0 of 1,037 spine registers outside the spine, TAP registers 4.43 to
       12.31 um from the west edge, 0 of 29 outside the fence; worst slack
       +222.6 ps
   * - stitching
     - 34 s
     - 41 buffers removed, 1,443 loads on the gate's tree in 7 branches;
       gate and root at the scan_en pin
   * - tree and mode repairs
     - 368 s and 227 s
     - shift hold -21.6 ps before its repair, +60.7 ps after; every mode
       setup +115.5 ps, hold +15.0 ps (FF)
   * - global route
     - 187 s
     - 263,784 um, 0 overflow; setup +138.7 ps (SS), hold +15.0 ps (FF)
       after 6 hold buffers
   * - detailed route
     - 10,167 s (07:02 to 09:52)
     - 8 violations after 30 iterations (R35: 1 after 30 in 1,926 s)
   * - route-fix
     - 507 s
     - the 8 violations mended in 1 attempt; the checker over the die found
       none again in its own boxes
   * - ECO
     - 285 s of repair in four sessions, its routing 2,136 s in three
       attempts
     - 8 cells added or resized (7 in func, 1 in shift), 18 nets routed
       again; slice-launched paths hold +23.9 ps before its 25 ps pass and
       +25.8 ps after (FF); the tree's pin buffer of slice 1 resized (565.0
       to 557.0 ps against the mean of 556.6 ps at SS); one top flop,
       ``u_rpf_check.valid``, 40 um from its leaf buffer, hung on a nearer
       leaf net; no flop hung by the skew window and no port register (159
       within 37.7 ps of their mean)
   * - fill, GDS, final report
     - 41 s, then the report
     - every mode extracted: setup +123.2 ps at SS, hold +9.1 ps at FF
       (shift: +220.2 ps and +9.1 ps); 0 slew and 0 load violations;
       final DEF sha256 cf0f9c8be973

Detailed routing's violations after each of the 26 passes that its log
holds (the router numbers them up to its 30th iteration), with their elapsed
time:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
     - Elapsed
   * - 1 to 4
     - 3,645, 837, 654, 86
     - 12.8, 14.8, 4.8 and 3.7 min
   * - 5 to 10
     - 55, 49, 49, 35, 35, 33
     - 8.9 to 18.2 min each
   * - 11 to 16
     - 10
     - 1.7 to 19.1 min
   * - 17 to 26
     - 8
     - 1.0 to 2.9 min

In passes 5 to 7, 9 and 11 the CPU time stayed near the elapsed time, so one
worker region ran alone for up to 19 minutes while the other threads waited. The router writes no report until it ends, so where that region lay
was not seen, and the cause of its slowness was not found. R35 routed the
same flow's top in 1,926 s on another machine; the two layouts differ from
placement on, since the netlist changed.

Checks on R37's databases
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slice sign-off (``--record``)
     - SIGNOFF PASS, 28 checks: setup +12.1 ps, hold +5.1 ps, 39.9 mW, the
       figures of release 1.0.3, whose slice database it equals
   * - top sign-off (``--record``)
     - SIGNOFF PASS, 29 checks, at 11:44:00: setup +123.2 ps, hold +9.1 ps,
       248.44 mW, wire 2.446e+05 um (sign-off's figure), 19,600 timed
       endpoints
   * - own checks
     - all passed at 12:05:37, the floorplan check's scan enable items among
       them (every SE on ``scan_en`` through ``u_scan_enable_gate``, its B
       from the ``scan_allow`` register, every slice's ``scan_en`` on the
       gate)
   * - ``make scan-enable-gate`` on the final netlists
     - SCAN-ENABLE PASS: 5 parts, 36,951 responses checked (run by hand,
       since commit 38dd413's own checks do not list it yet)
   * - timed capture check
     - CAPTURE-SDF PASS at 12:36:40: all eight runs, patterns 0 to 7 at SS
       and FF, each run 2,270 to 3,197 s (R35: at most 1,501 s)
   * - hand-off
     - passed, 40 files; its descriptions were compared with the ones that
       ``make test-docs`` had written from the same databases, now
       committed

The whole ``make signoff`` ended "make signoff passed" at 12:36:40, after
this record was first written. Its ``--record`` rows were written to
``runs/signoff.csv`` in the build's own clone and not committed, so the
committed record stays release 1.0.3's. The figures above are from the
build's logs (``build/signoff/*.log`` and ``times.txt``).

What is left
------------

The RTL of this build still shortens the exit reset when a core reset comes
at the exit from test mode, so it is not a release. The next layout carries
that mend as well (R38).
