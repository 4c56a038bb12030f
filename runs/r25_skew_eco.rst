R25: flat skew and emptied clock buffers fixed in the ECO, xprop bench settled
==============================================================================

Command: ``make signoff TOP_ECO=1 TOP_ROUTE_FIX=1 SIGNOFF_TOP_ARGS=--record``
at c505c23, in the build folder of R24 (threads as in R24: 12 for the top,
``-j 6`` for the slice's sign-off and ``-j 8`` for the top's). By their keys
only the top's ECO and the stages after it ran. The slice and every top stage
through the route-fix are R24's, built from an empty folder at 45c9eca.
Afterwards, at c7fd358, the top's sign-off ran again with ``--record`` and
with ``--release``, side by side, each with its own ``--out`` and ``-j 7``.

Causes
------

Skew. R24's flat skew was 117.9 ps at SS against 100 ps. The slices'
registers spanned 630.3 to 703.4 ps and the top's flops 668.9 to 748.2 ps.
Five leaf nets of top flops (54 flops, among them the request block's
``walk`` registers) stood 10 to 45 ps after the latest slice register:

::

    func ss, clock clk:
      top                      1437 pins  min   668.9  mean   689.6  max   748.2  spread   79.3 ps
      all slices              20616 pins  min   630.3  mean   680.1  max   703.4  spread   73.1 ps
      latest pins:
          748.2  u_request.walk[146]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

The tree stage balances the top's flops to the slices' mean on placement
estimates (its report showed the top's flops at 725 to 783 ps against a
target of 760 ps). Once routed, the leaf ``clkbuf_leaf_95_core_clk_regs``
took 95 ps from its parent's output, most of it on a long wire from
``clkbuf_4_6_0_core_clk_regs``, which drives five leaves with 35 fF.

Driver without parasitics. In every flat session, the repeater ``wire6522``
(BUFx16f) drove ``net6520``, which had no load. The tree stage's repair had
put it between ``clkbuf_4_7_0_core_clk_regs`` and leaf buffers, and the
stage's late-leaf moves then moved all of those buffers to other tree nets.
Nothing removed the emptied repeater, and sign-off's extraction writes no
parasitics for a net without a load.

xprop with TMS alone. The bench checked ``jtag_tdo`` on each change of
``jtag_tdo_en``. In R24's routed top the path from the TDO flop
(``u_tap.tdo``) to its port has two long-wire repeaters more than the path
from the enable flop. Within the time step of the falling TCK edge that
enters Shift-DR, the enable reached its port first, while the data port
still showed the TDO flop's power-up value. The unknown lasted no time. At
the next rising edge, where the 1149.1 standard samples TDO, it was IDCODE
bit 0 (1). With ``jtag_trst_n`` the old value is a known 0, so the same
ordering stayed hidden. The RTL run, where both flops update in one region,
passed. The TAP flops of R24 sit about 80 um east of the west edge. The
earlier netlists (R22, R23) had them at about 11 um, beside the test pins,
with paths of equal length.

Fixes
-----

The tree stage is the right place for the first two. A change there reruns
the top's detailed route (95 minutes), so both went into the ECO, which reads
sign-off's parasitics of the routed database (ab62c5c):

- In its first mode, each top flop (the controller's own aside) whose arrival
  at SS lies outside a window is hung on the nearest leaf net within 60 um
  whose flops arrive within 15 ps of the slices' mean, with at most six flops
  added to a net. The window is 20 ps inside the 100 ps limit on both sides.
  It is computed from the slices' clock pins plus the slice's earliest and
  latest register latency, taken from the slice's slow clock report (169.2
  and 223.1 ps).
- Then each buffer or inverter whose output net has no load is removed, and
  its input net is routed again. This repeats until no such buffer is left.
  The tree's dummy loads (``clkload``) have no output net and stay.

The bench now judges ``jtag_tdo``, ``jtag_tdo_en`` and ``rsp_valid`` 1 ps
after each change, once the time step has settled (c505c23). An unknown
that lasts is still caught: ``make xprop-fault`` (the RTL without the busy
reset) failed as it must after the change.

The ECO
-------

::

    slice registers at SS 675.4 to 768.6 ps (mean 731.4), top flops kept within 688.6 to 755.4 ps
    flop u_request.walk\[146\]$_SDFF_PN0_: 794.3 ps, now on clknet_leaf_118_core_clk_regs 8 um away (flops there 740.4 ps)
    57 top flops hung on a leaf net nearer the slices' mean
    port registers: 159, mean arrival 738.8 ps at SS, hung when more than 37.7 ps off
    0 port registers hung on a leaf net nearer their mean
    buffer clkbuf_leaf_112_core_clk_regs (BUFx8_ASAP7_75t_L) drives no load: removed
    buffer clkbuf_leaf_113_core_clk_regs (BUFx8_ASAP7_75t_L) drives no load: removed
    buffer wire6522 (BUFx16f_ASAP7_75t_SL) drives no load: removed
    buffer clkbuf_4_7_0_core_clk_regs (BUFx12_ASAP7_75t_L) drives no load: removed
    func     repaired  setup WNS    33.9 ps (SS)   hold WNS     7.3 ps, TNS      0.0 ps (FF)   0 slew, 0 load violations
    func: 4 cells added or resized, 27 nets to route again

The ECO's own timing runs about 50 ps later than the flat sessions, which
define the clock's source differently. Both the window and the arrivals are
in its own timing. The 57 flops are 26 spine registers, 14 request
registers, 11 result registers and 6 RPF-check registers. They went to 12
leaf nets, 2 to 13 um away. The shift, capture and mbist sessions found
nothing to repair. Routing the 27 nets alone failed its first attempt (19
checker markers on the routed nets). The second attempt passed: 203 markers
before, 99 of them on other nets, and 99 after, none on the routed nets. The
ECO and its routing took 13 minutes. The final report met every mode: setup
+35.3 ps at SS, hold +6.7 ps at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - R24
     - R25
   * - skew, SS (limit 100 ps)
     - 117.9 ps, FAIL
     - 73.1 ps, PASS (629.7 to 702.9 ps)
   * - skew, FF
     - 77.0 ps
     - 51.2 ps
   * - flat timing
     - FAIL (1 driver without parasitics); setup +7.6 ps, hold +5.3 ps
     - PASS, 0 unannotated; setup +7.6 ps at SS, hold +6.3 ps at FF
   * - xprop, gate, TMS alone
     - FAIL (``jtag_tdo`` unknown at 243.7 ns)
     - PASS (both scenarios)
   * - hold area
     - 5.03%
     - 5.03% (top 4.71%)
   * - top sign-off setup / hold
     - +32.3 ps SS / +5.3 ps FF
     - +35.3 ps SS / +6.7 ps FF
   * - top power (sign-off)
     - 9.4 mW (slices left out)
     - 248.9 mW

Sign-off
--------

``make signoff`` ran the slice's sign-off first, then the top's, beside the
own checks and the hand-off step. The slice gave SIGNOFF PASS (29 checks).
The top's run with ``--record`` passed 28 checks and failed ``levels`` on
the pending list alone:

::

    PASS  drc          3 of 3 items passed, 3252 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row mfib:levels: remove the row
    figures: ... power_mw=248.87 period_ns=0.943 setup_slack_ns=0.035326 hold_slack_ns=0.00667 ...
    SIGNOFF FAIL mfib (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The slice's own run on its GDS passed, so the row had nothing left under it.
Every row of ``signoff/pending`` was removed (c7fd358), because the own
checks that they named passed too. The top's sign-off then ran again at
c7fd358, with ``--record`` and with ``--release``.

::

    --record:   SIGNOFF PASS mfib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    --release:  PASS  drc          3 of 3 items passed, 3927 s
                        note: the deck ran on 247 of the die's 1232 windows; --seed draws others
                PASS  levels       1 of 1 items passed, 0 s
                PASS  record       20 of 20 items passed, 0 s
                SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs gave setup +35.3 ps at SS and hold +6.7 ps at FF, IR drop 1.47%
on VSS and 1.34% on VDD, and power 248.9 mW at TT on the workload, with the
slices. The ``--record`` run left ``runs/signoff.csv`` as ``make signoff``
had written it. The top is signed off.

At c7fd358 the slice's sign-off ran once more with ``--release`` on the same
database (its own ``--out``, ``-j 6``), beside the CI check of a clean clone:
SIGNOFF PASS, 29 checks.

Own checks on the same databases (``make own-checks``, in ``make signoff``):
all passed. The results were check-scan-paths; shift through 16 slice chains
and 32 top chains; MBIST through the TAP in 5,345 cycles; MBIST with planted
faults; zero-delay capture (8 patterns); the TAP proof; xprop (RTL and gate,
both scenarios); flat timing; skew; hold area 5.03%; SLVT 7.51%; chain
balance; the controller rule; and both floorplan checks. ``make capture-sdf``,
run by hand after the top's sign-off had written its SPEF, passed at SS and
FF, with 43,914 bits compared a corner (SS run 1,411 s).

The hand-off step of ``make signoff`` failed as it must on a new layout,
because the committed descriptions were R24's. ``make test-docs`` changed
only their source lines (c30459b). ``make handoff`` then passed (40 files).

Not done or not checked
-----------------------

- The tree stage still leaves late leaves and emptied repeaters. The ECO
  corrects both on the routed database. The next change of the tree stage
  reruns the top's route.
- The hung flops' new clock wires had no parasitics in the ECO's timing. It
  read each of them as a pin at its net's driver. Sign-off and the flat
  sessions extracted them.
- The 99 markers of the router's checker stood before and after, as in R24.
- ``make capture-sdf`` with all eight patterns (``SDF_PATTERNS="0 1 2 3 4 5
  6 7"``, its own build folder, SS and FF side by side) failed on the
  simulation's time-out: the script stops vvp after 3,600 s, when six
  patterns had been captured (43.2 us simulated) and none had been
  unloaded and compared. The two-pattern run above is the one that passed.
- The TAP flops' distance from the west edge in R24's placement was not
  examined further.
