R14: mfib_slice rebuilt and signed off
======================================

Command: ``make slice-final slice-views`` (8 threads) at commit 2112537, over a
build folder whose stages make redid from placement, since the walk_out hold
budget changed; the GDS was then streamed again (``make
build/mfib_slice/6_final.gds``), because the date-keyed make of that commit had
kept the GDS of the first build of this session. Then ``signoff run
signoff/mfib_slice.toml -j 5`` in one run.

Walk_out hold budget
--------------------

A first build (R12 slice, budget 20 ps) added no hold buffer to the walk_out
paths: its worst walk_out register is clocked 10 ps ahead of the mean and
takes 29.8 ps from clock to QN, so it already holds its data 20 ps past the
mean at FF. The budget of 50 ps added 146 hold cells at the clock tree stage
(1,361 to 1,507) and about 30 ps on those paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R14
   * - extracted setup, SS
     - +9.9 ps
     - +7.7 ps
   * - extracted hold, FF
     - +3.4 ps
     - +6.3 ps
   * - hold cells
     - 4.54%
     - 5.07% (1,742 cells, 127.0 um2)
   * - register clock spread, SS / FF
     - 52.4 ps
     - 53.8 ps / 35.9 ps
   * - verdict
     - OPEN (gatesim test_exit listed)
     - PASS

Sign-off
--------

::

  PASS  slack        72 of 72 items passed, 690 s
  PASS  gatesim      20 of 20 items passed, 1066 s
  PASS  drc          3 of 3 items passed, 1117 s
  PASS  ir           2 of 2 items passed, 968 s
        drop/VDD: 0.24729 % (at most 0.5); drop/VSS: 0.28414 % (at most 0.5)
  PASS  mutants      2 of 2 items passed, 1163 s
        all: 93.333 % (at least 85), 28 of 30 caught; control: 85 % (at least 70), 17 of 20 caught
  PASS  coverage     3 of 3 items passed, 996 s
        lines: 100 % (at least 90), 166 of 166 covered; branches: 100 % (at least 90), 63 of 63 covered
  SIGNOFF PASS mfib_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The gate-level ``test_exit`` miss of R06 is gone: with the top's RTL carrying
the scan links, the slices' scan inputs are no longer tied low, and the
pending row was removed (the run before its removal reported "nothing fails
under the pending row"). The DRC deck ran on 38 of the die's 187 windows, as
signoff draws them.

The figures of this run are in ``runs/signoff.csv``, taken from its
``report.json``. The top's rows there are still those that R08 recorded
(``--record``); sign-off's record check needs a row for each level, and no
passing top run has replaced them.
