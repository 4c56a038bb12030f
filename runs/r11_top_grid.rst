R11: the top's power grid judged on the routed top of R08
=========================================================

Command: on a copy of R08's routed top (``build/mfib/6_final.odb``),
``pdngen -ripup`` and the grid commands of ``flow/scripts/top_pdn.tcl`` at
commit c532cb6, then ``signoff run`` with a copy of ``signoff/mfib.toml`` whose
``[files] odb`` names that copy, ``--only ir`` in a folder of its own. The
signal wires stayed as they were. M7 is unchanged, and M8 and M9 carry no
signals, so only the grid's own shapes moved.

Cause
-----

R08 dropped 3.49% on VDD and 4.26% on VSS against 1.9%. The M7 straps over
the slices carried each slice's current up to 25 um to the nearest M8 strap of
their net, since M8 was 1.6 um wide every 50 um for each net. A strap that
collects a uniform current j and is fed at both ends L apart drops j R L^2 / 8:
about 8 mV on M7 alone at 36 uA/um and 0.7 ohm/um (doc/plan.rst, power grid).

Fix
---

M8 straps at their widest (2.0 um; 3.0 um was refused with PDN-0107) on a
5.4 um pitch for each net, M9 2.0 um wide under the bump columns, and a cut
pitch on every via above M5 (0.078 um from M2 to M7 and from M7 to M8, 0.114
um from M8 to M9). The M2 to M7 connection had none, which set V6 cuts 34 nm
apart (R08's 19,647 V6.S.1-2-3 markers).

::

  PASS  ir           2 of 2 items passed, 472 s
        note: static, with ideal supplies: VDD over its 5 pin shapes on M9; VSS over its 4 pin shapes on M9
  VDD: Worstcase IR drop: 8.78e-03 V   Percentage drop  : 1.25 %
  VSS: Worstcase IR drop: 1.03e-02 V   Percentage drop  : 1.46 %

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - R08 (M8 1.6 um every 50 um a net)
     - 3.49%
     - 4.26%
   * - R11 (M8 2.0 um every 5.4 um a net)
     - 1.25%
     - 1.46%

The worst VDD points are the east slices' centres (g_slice[5] at 164.8,
121.3 um) and the spine's cells at the top of the band (8.4 mV). This run
judged only the grid; DRC of the new vias was not run here.
