R19: the ECO stage on the routed top of R18
===========================================

Command: ``flow/scripts/top_eco.tcl`` at commit 6e703c5, run by hand (not by
make) on a copy of R18's ``7_route.odb`` in a folder of its own, 4 threads,
with sign-off's SPEF of R18 (``parasitics/SS.spef`` and ``FF.spef``, one set
of RC rules for both) as ``eco_parasitics``: one repair session a mode, then
one routing session for the changed nets. Run beside R18's sign-off.

Repair, one mode a session on sign-off's parasitics (slew margin 20 ps, setup
margin 10 ps, hold margin 15 ps; legalization of new and resized cells only,
within 20 sites and 4 rows)::

  func     routed    setup WNS    34.5 ps (SS)   hold WNS     3.8 ps (FF)   8 slew, 0 load violations
  func     repaired  setup WNS    66.6 ps (SS)   hold WNS    15.1 ps (FF)   0 slew, 0 load violations
  func: 131 cells added or resized, 239 nets to route again
  shift    repaired  setup WNS   229.7 ps (SS)   hold WNS    15.1 ps (FF)   0 slew, 0 load violations
  shift: 8 cells added or resized, 16 nets to route again
  capture, mbist: nothing to repair

In func the repair inserted 58 buffers in 39 nets for slew and 72 hold
buffers; the hold margin covers the walk_out hop that flat timing reads
6.5 ps worse than the slice's view (R18: +3.8 ps in sign-off, -2.7 ps flat).

Routing: 254 nets changed, 116 of them had wires, which were destroyed; the
incremental global route and then ``detailed_route`` ran. The detailed router
worked over the whole die again, as in R13: its first pass took about 45
minutes at 4 threads and left 256 violations, then 136, then none::

  routed again: 254 nets, 0 violations left

Then ``top_fill.tcl`` and ``top_final_report.tcl`` in every mode and corner
(the flow's own extraction)::

  extracted, func    slow: setup WNS  122.4 ps   hold WNS   12.3 ps   0 slew, 0 load violations
  extracted, func    fast: setup WNS  244.9 ps   hold WNS  -10.2 ps, TNS -10.2 ps   0 slew, 0 load violations
  extracted, shift   slow: setup WNS  228.0 ps   hold WNS   12.3 ps   0 slew, 0 load violations
  extracted, shift   fast: setup WNS  522.5 ps   hold WNS  -10.2 ps, TNS -10.2 ps   0 slew, 0 load violations
  (capture and mbist read as func)

The slew misses are gone and setup gained 88 ps, but one hold path that R18
met now misses: the scan hop ``spine[1026]`` to ``spine[66]/SI`` at FF, whose
capture clock arrives 38 ps after the launch. The rerouting of the whole die
moved wires that the repair had not touched, clock leaves among them, so a
repair on one set of parasitics is judged on another. A second round would
repair this path and route the die again. This database was neither routed
again nor signed off; it is not part of any result.

Two ways that ``signoff help closing`` describes (sections "asap7, at 20,000
cells and more" and "ECOs") would be tried next: destroying every wire and
keeping the global guides (about 20 minutes there), or routing the changed
nets in a scratch session with the others held as special wires. Neither was
tried here.
