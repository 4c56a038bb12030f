R10: the project's own checks on the final databases
====================================================

Command: ``make own-checks`` on the databases of R06 (slice) and R08 (top);
``check-final-top`` was run as its script
(``openroad -python -exit scripts/check_floorplan.py -- top build/mfib/6_final.odb``)
after make had started to rebuild the top from synthesis because constraint
files were newer than its products, and that rebuild was stopped before
placement. Each check also has a ``-fault`` target, which succeeds only when
the check fails on its bad input. ``check-scan-paths-fault``,
``chain-balance-fault``, ``slvt-fault``, ``hold-area-fault``, ``xprop-fault``
and ``shift-sim-fault`` ran on these databases and succeeded;
``mbist-gate-fault``, ``flat-timing-fault``, ``skew-fault`` and
``clock-rule-fault`` were seen failing on a copy of the top's clock-tree
database while the checks were written, not rerun here.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-paths``
     - PASS: 16 of 16 slice scan inputs reach only an SI pin, each flop's SE on
       scan_en
   * - ``shift-sim-all``
     - PASS: slice 16 chains of 213 to 214 flops, top 32 chains of 686 to 687,
       lengths and inversions as the chain reports give them, patterns 0011,
       1100 and walking ones (27,113 shift cycles at the top; build 555 s, run
       118 s)
   * - ``mbist-gate``
     - PASS: 5,345 core-clock cycles from Update-DR to the status read that
       showed done, on the final netlists
   * - ``xprop``
     - RTL PASS in both power-up scenarios; gate netlist PASS with jtag_trst_n,
       FAIL with the TAP reset by TMS alone (listed)
   * - ``flat-timing``
     - FAIL: func, capture and mbist pass at SS (setup +9.8 ps, hold +16.7 ps)
       and miss hold at FF by 8.7 ps; shift misses setup by 421.6 ps at SS and
       hold by 32.7 ps (listed)
   * - ``skew``
     - PASS: 22,053 register clock pins, spread 90.9 ps at SS and 66.0 ps at FF
       in every mode, against 100 ps
   * - ``hold-area``
     - 4.54% slice, 6.27% top, 4.70% whole design, under 10%; FAIL on the
       flat hold of every mode (listed)
   * - ``slvt``
     - PASS: slice 6.99%, top 13.19%, whole design 7.56% of 110,635 standard
       cells
   * - ``chain-balance``
     - PASS: traced in the netlists, slice 0.47% and top 0.15% apart, every
       scan flop on one chain
   * - ``clock-rule``
     - PASS: 20,520 slice scan flops, 96 slice latches, 54 SRAMs and 1,437 top
       scan flops through the single controller; 513 TAP flops on jtag_tck and
       19 controller flops on clk outside it; no controller feeds another
   * - ``check-final-slice``, ``check-final-top``
     - PASS: slice utilization 55.5% of 16,044 um2 (53 +- 3), every gap between
       slices 10.8 um, the spine 11.97 um

The flat hold miss at FF runs from a slice's walk_out register to a spine
register; the slice's Liberty view reads it as met, so only the flat run
shows it, 8.7 ps short. The shift-mode misses are the same ones that sign-off
gives in R08.

Hand-off views
--------------

``make handoff`` wrote the hand-off views once, from these databases, into
``build/handoff`` (177 MB): for the slice its GDS, netlist, SPEF, LEF
abstract, Liberty at SS, TT and FF and its SDC files; for the top its GDS,
netlist, SPEF and SDC files, with ``SHA256SUMS``. It was run with make's
``-o`` on the top's stage files, whose dates the constraint changes of this
commit had made older than their inputs; those changes do not alter the
flow's result (the scan-hop cut matches no path before stitching and the same
paths after it). First lines of the checksums::

  6ab8da8920fbdd4c...  ./mfib/6_final.gds
  1ac49df358e87161...  ./mfib/6_final.v
  9025f7f5a47895d1...  ./mfib_slice/6_final.gds
  f18c076e5435ed59...  ./mfib_slice/mfib_slice.lef
