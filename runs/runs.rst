Runs
====

One row for each run that decided something. Slack is at SS with an ideal
clock until the clock tree is built; hold is at SS before hold repair. Area is
the core. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - 00f39b1
     - both
     - synthesis, LEVELS 2 and 3
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r01_first_synthesis
   * - R02a
     - 00f39b1
     - mfib_slice, LEVELS 2
     - detailed placement
     - +13.7
     - 0
     - \-
     - \-
     - \-
     - 10,744
     - r02_slice_placement
   * - R02b
     - 64963f0
     - mfib_slice
     - detailed placement
     - +2.0
     - 0
     - +9.2
     - \-
     - \-
     - 16,044
     - r02_slice_placement
   * - R03a
     - e9af585
     - mfib
     - placement check failed (unconstrained rst_n)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 118,800
     - r03_top_placement
   * - R03b
     - e9af585
     - mfib
     - detailed placement
     - -132.0
     - -253.8
     - +12.7
     - \-
     - \-
     - 118,800
     - r03_top_placement
   * - R03d
     - 3dc3d80
     - mfib
     - detailed placement
     - +207.4
     - 0
     - \-
     - \-
     - \-
     - 118,800
     - r03_top_placement
   * - R02c
     - 6d6f0bc
     - mfib_slice
     - detailed placement (CI, clean clone)
     - +6.3
     - 0
     - +9.1
     - \-
     - \-
     - 16,044
     - r02_slice_placement
   * - R03e
     - 6d6f0bc
     - mfib
     - detailed placement (CI, clean clone)
     - +205.0
     - 0
     - \-
     - \-
     - \-
     - 118,800
     - r03_top_placement
   * - R05
     - between 0c80434 and 6d6f0bc
     - mfib_slice
     - routed, filled, GDS
     - +13.3 (SS, extracted)
     - 0
     - +3.9 (FF, extracted)
     - 0 (detailed route)
     - 0 router violations; deck not run
     - 16,044
     - r05_slice_first_routing
   * - R05b
     - 6d6f0bc
     - mfib_slice
     - routed and filled
     - +11.5 (SS, extracted)
     - 0
     - +7.0 (FF, extracted)
     - 0 (detailed route)
     - 0 router violations; deck not run
     - 16,044
     - r05_slice_first_routing
   * - R04
     - a5ff889
     - both
     - testbench mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r04_mutants
   * - R05c
     - dda04ad
     - mfib_slice
     - routed and filled, scratch sign-off
     - +9.8 (SS, extracted)
     - 0
     - +6.0 (FF, extracted)
     - 0 (detailed route)
     - 0 router violations; deck passed
     - 16,044
     - r05_slice_first_routing
   * - R06
     - 96a3c08
     - mfib_slice
     - GDS, full sign-off (FAIL, then OPEN at d7e0ba3: gatesim)
     - +9.9 (SS, extracted)
     - 0
     - +3.4 (FF, extracted)
     - 0 (detailed route)
     - 0
     - 16,044
     - r06_slice_signoff
   * - R07a-f
     - 96a3c08 to d7e0ba3
     - mfib
     - clock tree and global route trials
     - +100.2 (SS, tree)
     - 0
     - -25.8 (FF) before the two-pass hold repair
     - 0
     - \-
     - 120,470 (die)
     - r07_top_first_pass
   * - R08
     - d7e0ba3
     - mfib
     - GDS, full sign-off
     - +74.8 (SS, extracted)
     - 0
     - -0.5 (FF, extracted)
     - 0 (detailed route)
     - see r08
     - 120,470 (die)
     - r08_top_signoff
   * - R09
     - this README's commit
     - mfib
     - logic and timing checks again on the R08 database
     - +74.8 (SS)
     - 0
     - -0.5 (FF)
     - 0
     - \-
     - 120,470 (die)
     - r08_top_signoff
   * - R10
     - this README's commit
     - both
     - project's own checks on the final databases
     - +9.8 (SS, flat)
     - 0
     - -8.7 (FF, flat)
     - \-
     - \-
     - \-
     - r10_own_checks
   * - R11
     - c532cb6
     - mfib
     - grid rebuilt on R08's routed top, ``--only ir``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 120,470 (die)
     - r11_top_grid
   * - R12
     - c532cb6, 2112537
     - mfib
     - global route (trial on R06's views)
     - +18.2 (SS, global route)
     - 0
     - +15.0 (FF, global route)
     - 0
     - \-
     - 120,470 (die)
     - r12_top_flow_trial
   * - R13
     - c532cb6
     - mfib
     - ECO trial on R08's routed top, stopped in detailed route
     - +74.8 (SS, sign-off SPEF)
     - 0
     - -0.5 (FF, sign-off SPEF)
     - \-
     - 2,719 (first iteration)
     - 120,470 (die)
     - r13_eco_trial
   * - R14
     - 2112537
     - mfib_slice
     - GDS, full sign-off: PASS
     - +7.7 (SS, extracted)
     - 0
     - +6.3 (FF, extracted)
     - 0
     - 0
     - 16,612 (die)
     - r14_slice_signoff
   * - R15
     - 14910d0
     - mfib
     - global route, stopped (overflow 42,474 in a separate route)
     - +77.1 (SS, clock tree)
     - 0
     - +15.0 (FF, clock tree)
     - 42,474
     - \-
     - 120,470 (die)
     - r15_top_congestion
   * - R16
     - trial of R12, routed at 4418703
     - mfib
     - GDS, full sign-off: FAIL
     - -15.4 (SS, sign-off)
     - -15.4
     - -5.8 (FF, sign-off)
     - 0
     - see r16
     - 120,470 (die)
     - r16_top_signoff
   * - R17
     - 08209d0, e150753
     - mfib (global route), mfib_slice (rebuilt)
     - global-route experiments; slice from an empty build: PASS
     - \-
     - \-
     - \-
     - 0 (placed top, 8 iterations)
     - \-
     - 16,612 (slice die)
     - r17_top_routing
   * - R18
     - 08209d0 to d32ee0c
     - both, from an empty build folder
     - GDS, full sign-off: slice PASS, top FAIL (slew)
     - met (SS, sign-off); +34.5 (flow)
     - 0
     - met (FF, sign-off); +0.5 (flow)
     - 0
     - see r18
     - 120,470 (die)
     - r18_top_clean_build
   * - R19
     - 6e703c5
     - mfib
     - ECO on R18's routed top, by its scripts
     - +66.6 (SS, flow, repaired)
     - 0
     - +15.1 (FF, flow, repaired)
     - \-
     - see r19
     - 120,470 (die)
     - r19_eco_trial
   * - R20
     - b9cf339, f8d15d3
     - mfib (slice signed off again at 779aa58)
     - global route; detailed route not converged (2 violations after the 57th iteration, stopped); slice PASS
     - +66.6 (SS, flow, global route)
     - 0
     - +25.0 (FF, flow, global route)
     - 0
     - 2 (router, not finished)
     - 120,470 (die)
     - r20_top_margins
   * - R21
     - 9f9017f
     - both
     - testbench mutants and proofs of the survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r21_mutants
   * - R22
     - f3e0bc2 (slice), 9e7a614 to fde4dba (top)
     - both, from an empty build folder on a new machine
     - slice PASS (also with --release); top routed to 1 violation, route-fix not finished; sign-off's slack, electrical and clocks checks alone on that database (3 slew pins, 339 ps; 1 clock pin, 162.5 ps)
     - +108.8 (SS, sign-off's slack check; slice +10.8)
     - 0
     - +1.9 (FF, sign-off's slack check; slice +5.7)
     - 0
     - 1 (router, M6 spacing)
     - 120,470 (die)
     - r22_top_rebuild
   * - R23
     - d113660 (route-fix, ECO), 00ad0a8 (make signoff), 91adf98 (top sign-off)
     - both, on R22's build folder
     - top route-fix (1 net) and ECO (23 nets) on R22's routed top, each routed alone with the other wires held; SIGNOFF PASS at both levels, also with --release; own checks pass
     - +108.9 (SS, sign-off; slice +10.8)
     - 0
     - +4.6 (FF, sign-off; slice +5.7)
     - 0
     - 0 (router); 0 judged in 247 of 1,232 windows (sign-off)
     - 120,470 (die)
     - r23_top_eco
   * - R24
     - 45c9eca (build from an empty folder), 356de4c (ECO and after)
     - both, from an empty build folder
     - slice SIGNOFF PASS (also --record and --release); top routed to 2 violations, route-fix and ECO; top sign-off 28 checks pass, levels fails (the slice's run ran beside it); own checks: xprop with TMS alone fails on the gate netlist
     - +32.3 (SS, sign-off; slice +7.7)
     - 0
     - +5.3 (FF, sign-off; slice +6.3)
     - 0
     - 0 (router, after route-fix); 0 judged in 247 of 1,232 windows (sign-off)
     - 120,470 (die)
     - r24_release_build
   * - R25
     - c505c23 (ECO and after, over R24's folder), c7fd358 (top sign-off again)
     - both; top from the ECO on
     - slice SIGNOFF PASS; the ECO hangs 57 top flops into the skew window and removes 4 buffers without load; top sign-off 28 checks pass and levels fails on its stale pending row; with the pending list emptied, top SIGNOFF PASS with --record and with --release; own checks pass (skew 73.1 ps, flat timing, xprop)
     - +35.3 (SS, sign-off; slice +7.7)
     - 0
     - +6.7 (FF, sign-off; slice +6.3)
     - 0
     - 0 (router's check on the ECO's nets); 0 judged in 247 of 1,232 windows (sign-off)
     - 120,470 (die)
     - r25_skew_eco
   * - R26
     - eff21fd (reference) and 2cf0dc7 (one script a stage), each from an empty build folder
     - both
     - SIGNOFF PASS at both levels in both builds (--record); final DEF, netlist and SPEF equal between them; own checks pass; hand-off step fails on R25's descriptions; --release not run
     - +102.7 (SS, sign-off; slice +10.8)
     - 0
     - +7.0 (FF, sign-off; slice +5.7)
     - 0
     - 0 (router); 0 judged in 247 of 1,232 windows (sign-off)
     - 120,470 (die)
     - r26_merged_stages
   * - R27
     - 6c9437f
     - both
     - slice signed off; top stopped in the ECO's routing
     - -119.4 (top, global route); +12.1 (slice, sign-off)
     - -129.4 (top, global route)
     - +5.1 (FF, slice sign-off)
     - 0
     - top: 2 after detailed route, cleared by the route-fix; the ECO's reroute failed
     - 120,470 (die)
     - r27_repeatable_stages
   * - R28
     - 9374cd7, 051c203, 51b1e12
     - both
     - release 1.0.1: sign-off with --record and --release, own checks, timed capture, hand-off
     - +16.3 (top, sign-off); +12.1 (slice)
     - 0
     - +6.6 (FF, sign-off; slice +5.1)
     - 0
     - top: 4 after detailed route, cleared by the route-fix; 0 router markers found again after the route-fix and the ECO; 0 judged in 247 of 1,232 windows (sign-off)
     - 120,470 (die)
     - r28_release_1_0_1
   * - R29
     - 604d112
     - both
     - release 1.0.1 again: one default make signoff from an empty folder, every step passed; final DEF, netlists and GDS equal to R28's
     - +16.3 (top, sign-off); +12.1 (slice)
     - 0
     - +6.6 (FF, sign-off; slice +5.1)
     - 0
     - top: 4 after detailed route, as in R28, cleared by the route-fix; 0 judged in 247 of 1,232 windows (sign-off)
     - 120,470 (die)
     - r29_release_repeat
   * - R30
     - 9e20375
     - mfib
     - TAP fence and leaf choices within 40 um, on a folder started from R28's slice: sign-off with --record and --release, own checks, timed capture, hand-off; not a release
     - +61.3 (top, sign-off)
     - 0
     - +5.9 (FF, sign-off)
     - 0
     - top: 1 after detailed route, cleared by the route-fix; 0 router markers found again; 0 judged in 247 of 1,232 windows (sign-off)
     - 120,470 (die)
     - r30_tap_fence
   * - R31
     - 177b849
     - both
     - default make signoff from an empty folder: both levels built, final DEF and netlists equal to R30's; the top's sign-off stopped on a race between two makes over one key record
     - \-
     - \-
     - \-
     - 0
     - top: 1 after detailed route, cleared by the route-fix
     - 120,470 (die)
     - r32_release_1_0_2
   * - R32
     - 9ba8cd5
     - both
     - release 1.0.2: default make signoff from an empty folder, every step passed; final DEF and netlists equal to R30's and R31's
     - +61.3 (top, sign-off); +12.1 (slice)
     - 0
     - +5.9 (FF, sign-off; slice +5.1)
     - 0
     - top: 1 after detailed route, cleared by the route-fix; 0 router markers found again after the route-fix and the ECO; 0 judged in 247 of 1,232 windows (sign-off)
     - 120,470 (die)
     - r32_release_1_0_2
   * - R33
     - 9ba8cd5 with r33_trunk_layers.patch
     - mfib
     - trial: a buffer at every slice pin and the clock nets on M6 and M7, on a folder started from R30's stitched top; ECO hung no flop, top SIGNOFF PASS (--record, trial clone), flat skew 77.1 ps, flat hold -1.8 ps at FF (fails)
     - +57.3 (top, final report)
     - 0
     - +7.2 (FF, final report)
     - 0
     - top: 1 after detailed route, cleared by the route-fix
     - 120,470 (die)
     - r33_trunk_layers
   * - R34
     - 222069a, then 5be5f03, a95a031 and 9862231 from the ECO on
     - both
     - development build of R33's trunk in the flow with the ECO's 25 ps pass on slice-launched paths, from an empty folder in three invocations; ECO hung no flop and added 9 hold buffers; SIGNOFF PASS at both levels (--release); flat hold +5.0 ps at FF (func and shift run); timed capture stopped
     - +57.3 (top, sign-off); +12.1 (slice)
     - 0
     - +7.2 (FF, sign-off; slice +5.1)
     - 0
     - top: 1 after detailed route, cleared by the route-fix; 0 router markers found again after the ECO's third routing attempt
     - 120,470 (die)
     - r34_trunk_in_flow
   * - R35
     - feb1aa5
     - both
     - release 1.0.3: default make signoff from an empty folder, every step passed in 8,340 s; final DEF and netlists equal to R34's; ECO hung no flop, flat skew 77.1 ps; flat hold -1.8 ps at FF on the database before the ECO, +5.0 ps after; record of both levels written on its databases
     - +57.3 (top, sign-off); +12.1 (slice)
     - 0
     - +7.2 (FF, sign-off; slice +5.1)
     - 0
     - top: 1 after detailed route, cleared by the route-fix; 0 router markers found again after the ECO's third routing attempt
     - 120,470 (die)
     - r35_release_1_0_3
   * - R36
     - ff4b4e8 with runs/r36_slice_hold_margin.patch
     - mfib
     - trial: 30 ps of hold at global route on slice-launched paths (3 buffers), from R35's tree stage to the route-fix and sign-off's parasitics; flat hold before the ECO +0.6 ps at FF (R35 -1.8), skew 77.3 ps; ECO and sign-off not run
     - +12.2 (flat, SS, before the ECO)
     - 0
     - +0.6 (flat, FF, before the ECO)
     - 0
     - top: 3 after detailed route, cleared by the route-fix in 1 attempt
     - 120,470 (die)
     - r36_slice_hold_margin
   * - R37
     - 38dd413
     - top (slice as release 1.0.3)
     - make signoff passed (top SIGNOFF PASS, 29 checks; own checks; timed capture 8 of 8): layout of the scan enable gate, the TAP's falling-edge updates and the aborted start
     - +123.2 (final report, SS)
     - 0
     - +9.1 (final report, FF)
     - 0
     - top: 8 after detailed route, cleared by the route-fix in 1 attempt
     - 120,470 (die)
     - r37_scan_enable_tap_edges
   * - R38
     - 59006cb
     - top (slice as release 1.0.3)
     - detailed route, stopped by the session's end in its 31st and last pass, so no routed database: layout of the exit reset repair with R37's three; slice sign-off passed (28 checks)
     - +100.4 (global route, SS)
     - 0
     - +15.1 (global route, FF)
     - 0
     - top: 5 after 30 of 31 detailed-route passes
     - 120,470 (die)
     - r38_exit_reset
   * - R39
     - a5cb56b, 9520462
     - top (slice as release 1.0.3)
     - ECO routing failed in three invocations (the last: 3 checker markers after 4 attempts); slice sign-off passed (28 checks)
     - +105.9 (ECO input, SS)
     - 0
     - +0.9 (ECO input, FF)
     - 0
     - top: 19 after detailed route (11 passes), cleared by the route-fix in 2 attempts
     - 120,470 (die)
     - r39_bounded_route
   * - R40
     - 73b6f97, 6032980
     - top (slice as release 1.0.3)
     - final report failed (4 slew violations at SS on walk-out nets beside the ECO's new wires); the ECO's routing passed in 5 attempts; the machine's shutdown cut off the third invocation; slice sign-off passed (28 checks)
     - +108.0 (final report, SS)
     - 0
     - +7.6 (final report, FF)
     - 0
     - top: route-fix in 2 attempts, ECO routing in 5
     - 120,470 (die)
     - r40_few_net_rule
   * - R41
     - 6032980 (RTL of 59006cb)
     - both, from an empty folder
     - make signoff passed (slice SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 29 checks; own checks; timed capture 8 of 8; hand-off): layout of the four repairs, with the ECO's second round
     - +108.0 (final report, SS)
     - 0
     - +7.6 (final report, FF)
     - 0
     - top: 19 after detailed route (11 passes), route-fix in 2 attempts, ECO routing in 5 and 3
     - 120,470 (die)
     - r41_four_repairs_signed_off
