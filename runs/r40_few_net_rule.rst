R40: the few-net routing's keep-out and release rule, the ECO's second round
===========================================================================

R40 lays out the RTL of commit 59006cb (the exit reset repair with R37's
three repairs) again, in R39's build folder, with ``make signoff
SIGNOFF_ARGS=--record``: the slice's stages and the top's stages up to the
detailed route have R39's stage keys and were not run again. The top ran at
12 threads, the slice's sign-off beside it at 3 cores. Three invocations
were made, each after a change to the top's few-net routing or ECO. The
machine was shut down during the third, and the build folder and the logs
did not survive; the figures below were read from the logs during the
invocations.

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - Change before it
     - End
   * - 1, from 03:55 UTC
     - b80f187
     - a checker's marker between a routed net and a held signal net routes
       that net again (R39's last rule)
     - stopped at 04:33 in the route-fix's fifth attempt: attempts 3 to 5
       were equal
   * - 2, from 04:34:40
     - 73b6f97
     - a checker's marker is kept clear where its box, grown by 0.1 um,
       covers no routed net's pin on the pin's layer or the one above;
       where it does, the held signal net that it names is routed again;
       an attempt that would repeat the one before is not made
     - the final report failed at 05:55 (below)
   * - 3, from about 05:57
     - 6032980
     - the ECO's second round on sign-off's parasitics of the first round's
       routed database
     - cut off by the machine's shutdown at about 06:10, in the second
       round's parasitics

Invocation 1
------------

The slice's sign-off passed (SIGNOFF PASS, 28 checks: setup +12.1 ps, hold
+5.1 ps, 39.935 mW; release 1.0.3's slice database). The route-fix ran again,
since its key covers the script. Under the rule of b80f187 its third, fourth
and fifth attempts were equal: one M2 corner spacing between ``_1958_`` and
``clknet_leaf_43_core_clk_regs`` at (103.739, 330.066) um, whose keep-out was
dropped because it lay over the pin ``_7973_/A``, and a clock net is never
routed again. The run was stopped.

Invocation 2
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result
   * - route-fix
     - 04:50, 2 attempts
     - attempt 1 left 2 markers of the checker on routed nets (M5
       ``spine[73]`` to a clock net, M3 ``_1958_`` to ``spine[323]``), both
       kept clear in attempt 2, which left none: 164 markers on the die
       before, 145 of them not on the routed nets, 0 found again after
   * - ECO repair, four sessions
     - before 05:00
     - as R39: func 29 slew violations, 38 buffers; 1 and 5 hold buffers;
       ``spine[971]`` hung on a nearer leaf net; 44 cells added or resized,
       90 nets changed;
       setup +105.9 ps at SS (shift +199.9 ps), hold 7.3 ps at FF
   * - ECO routing
     - 05:48, 5 attempts
     - 93 nets routed in all; the router left 1, 0, 0, 0 and 0 violations; the checker's markers on
       routed nets were 50, 17, 12 and 0 after attempts 2 to 5. Attempt 2
       released ``mbist_fail_addr[76]`` and ``mbist_fail_addr[83]``, whose
       markers lay over the pins ``_7217_/B1`` and ``_7191_/B1``, and kept
       39 markers clear; attempts 3 and 4 kept 14 and 10 more clear
   * - fill, GDS, final report
     - 05:55
     - the final report failed: 4 slew violations at SS in func, capture
       and MBIST (below); setup +108.0 ps at SS, hold +7.6 ps at FF

The four violations are the D pins of ``spine[774]`` (340.37 ps),
``spine[195]`` (336.05 ps), ``spine[758]`` (323.30 ps) and ``spine[795]``
(321.60 ps) against the 320 ps limit, on the nets ``slice_walk_out[612]``,
``[33]``, ``[596]`` and ``[633]`` (walk outputs of slices 3 and 0), which
run from the slice's pin straight to the spine register and which the ECO
did not touch. Their capacitance was 28.7, 28.4, 23.3 and 26.5 fF on
sign-off's parasitics of the route-fixed database and 34.5, 33.3, 33.2 and
33.4 fF on the final SPEF. Both files come from OpenROAD's extractor (the
median ratio of a net's capacitance between them is 1.000), so the growth is
the load of the ECO's new wires beside them, which the ECO's parasitics
could not show. Commit 6032980 adds the ECO's second round for this.

Not done
--------

No invocation built a final database that passed the final report, so the
top's sign-off, the own checks, the timed capture check and the hand-off
step did not run on the layout of 59006cb. The second round had not run
when the machine was shut down. CI on a clean clone of 73b6f97 was running
and its result was lost with the machine.
