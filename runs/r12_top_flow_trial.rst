R12: the top's new stages tried on the slice views of R06
=========================================================

Command: at commits c532cb6 and 2112537, the top from synthesis through global
route in ``build/mfib_try`` with 4 threads, on a copy of R06's slice views
(``make build/mfib_try/4_stitch.odb TOP_BUILD=build/mfib_try TOP_VIEWS=...``,
then the clock-tree and global-route scripts run directly). The slice of this
session was being rebuilt at the same time, so the trial read the older views;
its figures judge the scripts, not the final top.

Stitching and the test nets
---------------------------

The RTL now carries the scan links, so stitching only checked them and added
the top flops: 32 chains of 686 to 687 flops, 1,437 in the top, as in R08. The
scan enable's old tree was 29 load buffers; the planned tree has a root at the
pin and seven branches::

  scan enable: 29 buffers removed, 1445 loads
  scan enable branch 0 (band): 228 loads
  scan enable branch 1 (g_slice\[0\].u_slice): 286 loads
  ...
  scan clock: 10 repeaters over 370.1 um to 1 loads

Clock tree and the repair in every mode
---------------------------------------

::

  balanced     slow: top flops 715.0 to 774.4 ps (mean 738.1), slice registers 765.6 to 772.4 ps (mean), spread 59.4 ps
  balanced     fast: top flops 359.4 to 405.0 ps (mean 377.7), slice registers 404.3 to 424.1 ps (mean), spread 64.7 ps
  shift    before     setup WNS   230.1 ps, TNS       0.0 ps (SS)   hold WNS   -38.8 ps, TNS    -186.2 ps (FF)
  shift    repaired   setup WNS   224.9 ps, TNS       0.0 ps (SS)   hold WNS    15.0 ps, TNS       0.0 ps (FF)
  capture  repaired   setup WNS    93.1 ps, TNS       0.0 ps (SS)   hold WNS    15.0 ps, TNS       0.0 ps (FF)
  mbist    repaired   setup WNS    93.1 ps, TNS       0.0 ps (SS)   hold WNS    15.0 ps, TNS       0.0 ps (FF)
  func     repaired   setup WNS    93.1 ps, TNS       0.0 ps (SS)   hold WNS    15.0 ps, TNS       0.0 ps (FF)

The shift mode, which the flow had never loaded, held the 38.8 ps hold miss at
the SE pins that R08's sign-off found (26.7 ps there), and met the new capture
bound on scan_en with 224.9 ps to spare. No late leaf moved within the new
40 um radius.

Global route
------------

Two failures, each stopped and fixed before the next try:

- ``repair_design`` after ``global_route -start_incremental`` sat in
  ``GlobalRouter::updateDirtyRoutes`` under ``RepairDesign::makeRepeater``
  after 10 minutes: the router routes the die again for every repeater.
- ``repair_design`` on placement parasitics followed by ``repair_timing``
  crashed with SIGSEGV in ``grt::GlobalRouter::addDirtyNet`` from
  ``drt::io::Writer::updateDbAccessPoints`` (the repeaters were neither
  legalized nor routed).

With the repeaters legalized and routed incrementally before timing repair::

  global route     setup WNS   18.2 ps, TNS      0.0 ps (SS)   hold WNS    2.4 ps, TNS      0.0 ps (FF)
  [INFO RSZ-0038] Inserted 62 buffers in 31 nets.
  repaired         setup WNS   18.2 ps, TNS      0.0 ps (SS)   hold WNS   15.0 ps, TNS      0.0 ps (FF)

No overflow (M3 25.8% the fullest). The worst setup path at global route is
``u_mbist_sequencer.mbist_addr[0]`` into g_slice[5] in func, with one wire of
318 ps to the north-east slice. Detailed routing was not run on this trial.

Multi-mode scenes
-----------------

Loading the four modes as scenes of one session (``define_scene`` with
``read_sdc -mode``) failed: the port-budget procedures that the constraints
source keep one list of reference-pin input delays for all modes, and with it
cleared between modes OpenSTA aborted (ORD-2018 in
``ArrivalVisitor::enqueueRefPinInputDelays``). Each mode is therefore repaired
and reported in a session of its own.
