R38: layout of the exit reset repair
====================================

R38 lays the design out again at commit 59006cb, which carries the exit
reset repair on top of R37's three repairs. The record gives the fault, its
test and the layout.

Fault and test
--------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and its result before the mend (85c1788)
   * - The clock controller cleared its binary exit count while
       ``rst_n_sync`` was low, ahead of the load at ``test_exit`` and of the
       count. A ``rst_n`` low when ``test_exit`` was seen, or during the 16
       cycles, ended the core reset with ``rst_n_sync``, before ``core_clk``
       (back from edge 5) had carried it through the two fan-out registers,
       and dropped the slices' ``test_mode`` at once
     - a 15-stage shift register of ``test_exit`` without reset times the
       exit reset; ``core_reset`` and the slices' ``test_mode`` hold while
       any stage is set
     - bench run ``test_exit``, 15 exits by SCAN_CONFIG = 0 in traffic with
       ``rst_n`` first sampled low at edges u - 1 to u + 2 for 2 to 4 cycles
       and at u + 6, u + 12 and u + 17: alone, 11 of the first 12 cases fail
       (the one that passes releases ``rst_n`` before the exit begins), with
       8 SRAMs enabled in test mode, unexpected responses from about u + 114
       (configuration responses among them), wrong words read back and
       wrong lookups

The load-first binary count that the fault's analysis suggested was not
used: with its load and count ahead of the clear, the clear only ever
writes 0 over 0, so synthesis drops it and the count stays unknown after
power-up in four-state gates. The shift register flushes its power-up value
within 15 cycles of ``test_exit`` being known. ``make xprop-gate`` passed on
R38's synthesized top netlist (``1_synth.v``) with the slice's final
netlist, in 462 s, and ``make xprop-rtl`` on the RTL. The exit's edges are
unchanged (core reset from edge 3 to edge 19, ``clk`` from edge 5), and the
scan description regenerated with the new controller came out equal to
R37's.

On the mended RTL the bench passes 12 runs of 12 (126 s in sign-off's bench
check), with 436 of 436 lines and 208 of 208 branches covered and mutants
29 of 30 and 19 of 20 of control caught (survivors 19 and 104, both in
``mfib_level.sv``). What the test does not cover: ``rst_n``
onsets from u + 3 to u + 18 other than u + 6, u + 12 and u + 17, exits by a
TAP reset combined with ``rst_n``, and the netlist (the run is RTL only).

Layout
------

R38 ran ``make signoff SIGNOFF_ARGS=--record`` at commit 59006cb in a clone
of its own, from 15:52:44 UTC, with the slice's build folder copied from
R37's (the slice's RTL and flow did not change, so no slice stage ran again;
its final DEF sha256 1207535bf99e is release 1.0.3's) and the top at 12
threads. The clone was moved to commit 9192700 (bench, descriptions and
records only) before the top's sign-off began. CI on a clean clone shared the
machine from 17:20 to 18:00, at the lowest priority.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - slice sign-off (``--record``), beside the top's build
     - ended 16:35
     - SIGNOFF PASS, 28 checks: setup +12.1 ps, hold +5.1 ps, 39.9 mW
   * - top synthesis to scan insertion
     - 55 s
     -
   * - placement
     - 402 s
     - 0 of 1,037 spine registers outside the spine, TAP registers 4.81 to
       12.42 um from the west edge, 0 of 29 outside the fence; worst slack
       +141.9 ps
   * - stitching
     - 42 s
     - 43 buffers removed, 1,443 loads on the scan enable gate's tree; top
       chains 686 flops each
   * - tree and mode repairs
     - 390 s and 257 s
     - shift hold -12.3 ps before its repair, +51.8 ps after; every mode
       setup +111.7 ps, hold +15.0 ps (FF)
   * - global route
     - 226 s
     - 294,184 um (R37: 263,784 um), 0 overflow; setup +100.4 ps (SS),
       hold +15.1 ps (FF) after 4 hold buffers
   * - detailed route
     - from 16:25; still running at 21:03, in its 29th pass
     - 5 violations after 28 passes

Detailed routing's violations after each pass, with its elapsed time:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
     - Elapsed
   * - 1 to 5
     - 3,209, 643, 564, 106, 95
     - 13.8, 15.5, 4.8, 3.5 and 1.6 min
   * - 6 to 9
     - 59, 29, 26, 26
     - 22.8, 8.9, 8.8 and 8.0 min
   * - 10 to 12
     - 21, 19, 18
     - 9.1, 18.9 and 19.1 min
   * - 13 to 16
     - 13, 13, 13, 12
     - 20.4, 16.1, 6.8 and 17.3 min
   * - 17 to 20
     - 9, 14, 8, 8
     - 13.1, 1.6, 12.9 and 9.8 min
   * - 21 to 28
     - 6, 6, 6, 6, 6, 6, 6, 5
     - 12.1, 7.7, 3.8, 10.1, 5.8, 0.5, 1.2 and 3.4 min

In the guide-tile passes (6 to 9, 11 to 14, 16, 17, 19 and 20) the CPU time stayed near the
elapsed time: one worker ran alone for most of the pass. A stack of the
router taken with gdb in the 12th pass showed that worker in
``FlexDRWorker::init`` (``initMazeCost_connFig``) under
``FlexDR::guideTilesFlow``, still setting up its box, which points to a
worker box that covers many shapes, such as a long net's guides. Which net
it was is not known: the router writes its report at its end, and the
flow does not use ``-drc_report_iter_step``. R38's global-route wire is
11.5% longer than R37's for a netlist that differs by the controller's 11
flops and their gates; the cause of that difference was not looked into.

Not done
--------

The detailed route never ended. Its last log lines, read in the next session,
show the 30th pass done with 5 violations (M6: 1 spacing, 4 shorts) and the
31st and last (``-droute_end_iter 30`` counts from 0) at half way, with 5
violations, when the session's stop ended every run, some 5 hours 20 minutes
after the route began. The router writes its report and database only at its
end, so R38 left no routed database and no report of the nets, and the
route-fix, the ECO, the final report, the top's sign-off, the own checks, the
timed capture check and the hand-off step of R38 never ran. The slice's
sign-off is the only R38 check that ended. R39 takes R38's global route
(same stage key) with the top's detailed route bounded at 10 iterations.
