R13: the ECO stage tried on the routed top of R08
=================================================

Command: ``flow/scripts/top_eco.tcl`` (its first form, at commit c532cb6) on
R08's ``build/mfib/7_route.odb`` with sign-off's SPEF of R08 at SS and FF, in
the func mode, with 4 threads.

The repair on sign-off's parasitics found what the flow's extraction had not::

  func     routed     setup WNS    74.8 ps (SS)   hold WNS    -0.5 ps, TNS     -0.5 ps (FF)   59 slew, 0 load violations
  [INFO RSZ-0034] Found 74 slew violations.
  [INFO RSZ-0038] Inserted 94 buffers in 73 nets.
  [INFO RSZ-0046] Found 227 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 232 hold buffers.
  func: 329 cells added or resized, 630 nets routed again

The 329 cells were legalized within {20 4} um with every other cell locked
(largest move 39.8 um, total 1,577 um), so R08's displacement of {2000 400} was
not the cause of the earlier restart. The detailed route then worked on the
whole die: the router read guides for all 12,104 nets, and its first iteration
took 32 minutes (4 threads) and left 2,719 violations::

  [INFO DRT-0157] Number of guides:     112611
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 2719.

The run was stopped there to free the cores for the slice. An ECO on the
routed top therefore costs about one detailed route; it is kept for the last
misses, with all modes repaired in sessions of their own before one routing
session (the stage's present form).
