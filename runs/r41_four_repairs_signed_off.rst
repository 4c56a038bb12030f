R41: the layout of the four repairs, signed off
================================================

R41 lays out the RTL of commit 59006cb (the scan enable gate, the TAP's
falling-edge updates, the aborted MBIST start and the exit reset that a core
reset can no longer cut short) with the flow of commit 6032980: the
few-net routing's keep-out and release rule of R40 and the ECO's second
round. It ran ``make signoff SIGNOFF_ARGS=--record SDF_JOBS=8
SDF_TIMEOUT=5400`` in a fresh clone with an empty build folder, on a new
machine (15 cores), in one invocation from 06:14:09 UTC, which ended "make
signoff passed" at 09:02:53 (10,124 s). The slice was built at 8 threads
and the top at 12, the slice's sign-off beside the top's build at 3 cores.
CI on a clean clone of 6032980 shared the machine at the
lowest priority, and passed 13 of 13 steps in 1,192 s, ending about 06:33.

``SDF_JOBS=8`` ran the timed capture check's eight runs side by side
instead of four at a time, and ``SDF_TIMEOUT=5400`` raised each run's
time-out from 3,600 s, since R37's runs had taken up to 3,197 s beside the
other steps. The longest run took 1,270 s, so the default time-out would
have held too. Neither variable enters a stage key.

Steps
-----

The times come from ``build/signoff/times.txt``, the stages' logs and
``build/mfib/logs/wall.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - slice, synthesis to views
     - 06:34:03 (1,194 s)
     - final DEF sha256 1207535bf99e, release 1.0.3's
   * - slice sign-off (``--record``), beside the top's build
     - 06:52:02
     - SIGNOFF PASS, 28 checks: setup +12.1 ps, hold +5.1 ps, 39.935 mW;
       its 18 figures equal the committed record's
   * - top synthesis to global route
     - 06:43:19 (synthesis 18 s, placement 178 s, stitching 15 s, tree
       166 s, mode repairs 89 s, global route 80 s)
     - 294,184 um with 0 overflow; setup +100.4 ps (SS), hold +15.1 ps (FF)
       after 4 hold buffers, as in R38 and R39
   * - detailed route
     - 07:31:23 (2,856 s)
     - 19 violations after 11 passes (iterations 0 to 10), wire 274,072 um,
       the counts of R39 pass for pass
   * - route-fix
     - 07:42:33, 2 attempts
     - attempt 1 left 2 markers of the checker on routed nets, both kept
       clear in attempt 2, which left none (164 markers on the die before,
       145 of them not on the routed nets)
   * - ECO parasitics and repair
     - 07:46:52
     - func: 29 slew violations on sign-off's parasitics, 38 buffers;
       slice-launched paths hold 19.6 ps before and 25.1 ps after the 25 ps
       pass (FF); ``spine[971]`` hung on a nearer leaf net (58 um from its
       leaf buffer); 44 cells added or resized, 90 nets to route again;
       shift, capture and MBIST: nothing. Setup +105.9 ps at SS (shift
       +199.9 ps), hold +7.3 ps at FF
   * - ECO routing
     - 08:12:07, 5 attempts
     - 93 nets routed in all. The router left 1 violation in attempt 1
       (the held ``net6377``, a long-wire repeater's net, routed again from
       attempt 2) and 0 after; the checker's markers on routed nets were 50, 17, 12
       and 0 after attempts 2 to 5; attempt 2 routed again
       ``mbist_fail_addr[76]`` and ``mbist_fail_addr[83]``, whose markers
       lay over the pins ``_7217_/B1`` and ``_7191_/B1``, and kept 39
       places clear; attempts 3 and 4 kept 14 and 10 more clear. 301
       markers on the die before, 145 of them not on the routed nets
   * - ECO second round: parasitics and repair
     - 08:15:03
     - func: 4 slew violations on sign-off's parasitics of the first
       round's database (the four of R40's final report), 7 at the limit
       less 5%, and one buffer on each of those 7 nets
       (``slice_walk_out[3]``, ``[5]``, ``[33]``, ``[596]``, ``[612]``,
       ``[633]`` and ``[645]``); ``spine[971]``, now
       43 um from its leaf buffer, hung again on a leaf within 40 um; 7
       cells added or resized, 16 nets to route again. Setup +108.0 ps at
       SS, hold +7.6 ps at FF; shift, capture and MBIST: nothing
   * - ECO second round: routing
     - 08:26:15, 3 attempts
     - 17 nets routed in all: the router left 1 violation in attempt 1
       (the held ``net6362`` routed again) and 0 after; the checker found
       28 markers on routed nets after attempt 2, all kept clear in
       attempt 3, which left none (179 on the die before, 152 of them not
       on the routed nets)
   * - fill, GDS, final report
     - 08:27:05
     - every mode extracted: setup +108.0 ps at SS, hold +7.6 ps at FF
       (shift +199.9 ps and +7.6 ps), 0 slew and 0 load violations; final
       DEF sha256 6218f4d07bab
   * - hand-off package
     - 08:32:09
     - 40 files; its 13 descriptions equal the ones that ``make test-docs``
       wrote from the same databases at 08:27:37, now committed
   * - timed capture check, eight runs side by side
     - 08:50:12
     - CAPTURE-SDF PASS: patterns 0 to 7 at SS and FF, each run 870 to
       1,270 s (R37: 2,270 to 3,197 s, four at a time)
   * - top sign-off (``--record``)
     - 08:53:20
     - SIGNOFF PASS, 29 checks: setup +108.0 ps, hold +7.6 ps, 248.44 mW,
       wire 2.7412e+05 um (sign-off's figure), 19,644 timed endpoints; DRC
       on 247 of 1,232 windows, 0 judged markers, in 1,571 s
   * - own checks
     - 09:02:53
     - all passed (below)

Detailed routing's violations and elapsed time for each pass; the counts
and the wire equal R39's, whose passes took 1.9 to 3.6 times as long on the
earlier machine:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
     - Elapsed (min)
   * - 0 to 4 (optimization)
     - 3,209, 643, 564, 106, 95
     - 6.0, 9.3, 3.0, 1.8, 1.0
   * - 5 to 8 (guide tiles)
     - 59, 29, 26, 26
     - 7.1, 3.5, 2.7, 3.0
   * - 9 (stubborn tiles), 10 (guide tiles)
     - 21, 19
     - 4.5, 5.6

In pass 5 one worker ran alone for about six and a half minutes (7:26 CPU
for 7:04 elapsed), as in R38 and R39.

Checks on R41's databases
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``make flat-timing``)
     - PASS in all 8 sessions: setup +12.2 ps at SS (func, capture, MBIST;
       shift +199.9 ps), hold +5.1 ps at FF in every mode, every net
       annotated
   * - skew (``make skew``)
     - 81.9 ps at SS and 47.6 ps at FF over 22,053 register clock pins
       (limit 100 ps; R35: 77.1 and 52.1 ps)
   * - hold area, SLVT, chain balance
     - hold cells 5.16% of the whole design's cell area; 8,156 SLVT of
       111,396 standard cells (7.32%); slice chains 213 to 214 flops
       (0.47%), top chains 686 to 687 (0.15%)
   * - scan paths, shift, MBIST, MBIST faults, zero-delay capture
     - all pass; MBIST 5,345 core-clock cycles from Update-DR to the status
       read that showed done
   * - ``make scan-enable-gate`` on the final netlists
     - SCAN-ENABLE PASS: 5 parts, 36,951 responses checked
   * - TAP reset proof, four-state power-up (RTL and gate)
     - both pass; on the gate netlist ``rsp_valid`` is known from cycle 8
       (``jtag_trst_n``) and cycle 117 (TMS)
   * - clock rule, final checks of both levels
     - all pass, the scan enable items among them (every SE on ``scan_en``
       through ``u_scan_enable_gate``, its B from the ``scan_allow``
       register, every slice's ``scan_en`` on the gate)
   * - IR drop (sign-off, static)
     - top VSS 1.47%, VDD 1.26% (limit 1.9%); slice VSS 0.286%, VDD 0.247%
       (limit 0.5%)
   * - coverage and mutants (sign-off)
     - top 436 of 436 lines and 208 of 208 branches; mutants 29 of 30 and 19
       of 20 of control (survivors 19 and 104, in ``mfib_level.sv``); slice
       28 of 30 and 19 of 20

The ``--record`` rows of both sign-off runs were written to
``runs/signoff.csv`` in the build's clone and are committed. The layout
pictures were drawn by ``make images`` on R41's databases; both
``6_final.odb`` were byte-equal before and after.

What differs from R37
---------------------

The ECO has more to do on this layout than on R37's (44 and 7 cells in two
rounds against 8 cells): on sign-off's parasitics of the route-fixed
database 29 spine registers' D pins, fed by slice outputs across the spine,
exceed the slew limit, which the global route's estimates did not show
(R39). The global route's wire is 294,184 um against R37's 263,784 um; the
cause of that difference was not looked into. The scan description places the last
top flop of a chain within 198 um of the west edge (R37: 84 um), so one
chain's end runs across the die to its ``scan_out`` pin; shift timing has
+199.9 ps at SS. The clock controller has 31 flops off the chains (R37:
20), the exit reset's shift register among them.

Sign-off against the record
---------------------------

With R41's ``--record`` rows in ``runs/signoff.csv``, ``make signoff-slice
SIGNOFF_ARGS=--release`` and then ``make signoff-top SIGNOFF_ARGS=--release``
ran on R41's databases (09:05 to 09:37 UTC; no stage was built again):
SIGNOFF PASS at ``mfib_slice`` (29 checks) and at ``mfib`` (30 checks), the
record 20 of 20 at each level. CI on a clean clone of f2ec9d0 (this
record's first commit with the README) ran beside them at the lowest
priority and passed 13 of 13 steps in 1,136 s.

Not done
--------

The run was not a release run: both sign-off runs wrote the record instead
of comparing with it, and the flow ran with the two timed capture
variables above. The ``--release`` runs above compared R41's own databases
with the record that they wrote. A build from an empty folder with the default ``make
signoff`` (``--release``) at a release commit has not been made.
