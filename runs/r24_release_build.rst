R24: both levels from an empty build folder
============================================

Command: in a fresh clone with ``build/`` a link to an empty folder,
``make signoff TOP_ECO=1 SIGNOFF_TOP_ARGS=--record`` at commit 45c9eca
(threads: 8 for the slice, 12 for the top, ``-j 6`` for the slice's sign-off
and ``-j 8`` for the top's). The slice's sign-off was also run by hand with
``--record`` and then ``--release`` on the same database, each with its own
``--out``. After the first sign-off phase showed two misses at the top, the
ECO stage and the sign-off configuration were changed (775a0a0, 356de4c) and
``make signoff`` was run again in the same folder at 356de4c: by their keys,
the stages from the ECO on ran again, and every stage before it was kept.

The build
---------

The slice took 42 minutes from synthesis to its views (detailed route 1,459 s,
0 violations). Every stage up to stitching gave the same database as R22's
build folder, which has the same keys; the clock-tree stage's last detailed
placement mirrored one cell more (5,070 against 5,069), and the slice differs
from R22's from there on. R22 ran on another machine. The slice's sign-off
figures equal the ones that R14 and R17 recorded on this machine, so
``--record`` left ``runs/signoff.csv`` unchanged.

The top, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis to stitching
     - 5 min
     -
   * - clock tree and the four mode repairs
     - 6 min
     - 12 late leaf buffers moved, 1 top flop hung on a nearer leaf; top flops 723 to 781 ps at SS
   * - global route
     - 364 s
     - 0 overflow; setup +83.9 ps, hold +15.1 ps after repair
   * - detailed route
     - 5,689 s
     - 2 violations after 30 iterations (M6 short of ``net7794``, M6 spacing of ``net8345``, both at slice 1's east edge)
   * - route-fix
     - 6 min
     - attempt 1: 9 checker markers on the routed nets (M5 end-of-line keep-out); attempt 2: 102 markers before (99 on other nets), 99 after, none on the routed nets
   * - ECO at 45c9eca
     - 12 min
     - func: 15 cells, 32 nets (1 slew pin, hold -7.8 ps at FF repaired, ``spine[159]`` hung on a leaf 48 um nearer); shift: 4 cells, 8 nets (hold -19.6 ps); capture and mbist: nothing to repair; routing attempt 2 passed (159 markers before, 99 on other nets; 99 after)
   * - fill, GDS, final report
     - 4 min
     - every mode met at SS and FF: setup +32.3 ps (func, SS), hold +7.4 ps (FF)

``make signoff`` then ran the four steps side by side (00:55). The slice's
sign-off gave SIGNOFF PASS (29 checks, record among them). The top's failed
two checks, and the run was stopped once they had shown (drc had not ended):

::

    FAIL  crossings    14 of 15 items passed, 460 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: u_request.walk[160] (clk) to scan_out[29] (scan_clk).
    FAIL  clocks       23 of 32 items passed, 684 s
            fail port_skew/func/SS/clk: 0.059118 ns (at most 0.04715), u_result.rsp_data[39]$_SDFF_PP0_/CLK at 0.7488, mean 0.6897; 3 of 161 port registers over

The hand-off failed as it must on a new layout: the committed test
descriptions were R23's. The own checks were stopped with the rest, after the
slice's and the top's shift simulations had passed.

Causes and fixes
----------------

Crossings. Stitching ends each top chain on top flops near the west edge, and
which request-block registers those are follows placement: request words in
R22, a walk word as well in R18 and now in R24 (chain 29 ends on
``u_request.walk[160]``). R23 took ``u_request.walk`` out of the shift-mode
crossing entry because it then matched nothing. The entry now names the whole
request block (``u_request.*``), which always matches and covers whichever of
its registers ends a chain (775a0a0).

Port skew. Sign-off holds the registers on the core clock's port paths to 5%
of the period around their mean arrival. The tree stage balances every top
flop to the slices' mean register arrival, not the port registers among
themselves, and it left ``request[2]``, ``rsp_data[39]`` and ``rsp_data[58]``
on one late leaf net, 59 ps after the mean at SS. The fix belongs in the tree
stage, but a change there reruns the top's detailed route (95 minutes), so it
went into the ECO, which reads sign-off's parasitics: in its first mode,
every port register more than 4% of the period from the port registers' mean
is hung on the leaf net within 60 um whose flops arrive nearest that mean
(775a0a0; 356de4c finds the registers through OpenSTA's ``get_fanout`` and
``get_fanin`` and the database's escaped bus names, after the first version
stopped on ``all_fanout``, which OpenROAD does not have). On the route-fix
database it found 159 port registers, mean 741.6 ps at SS in its own timing,
and moved the three (about 795 ps) to ``clknet_leaf_119_core_clk_regs`` (742.1
ps). The tree stage itself still balances port registers with the rest.

The second run
--------------

``make signoff TOP_ECO=1 SIGNOFF_TOP_ARGS=--record`` at 356de4c, in the same
folder: the ECO's parasitics, the ECO, the fill, the GDS and the final report
ran again; no stage before them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO at 356de4c
     - func: 14 cells, 29 nets, ``spine[159]`` and the three port registers re-hung; shift: 5 cells, 10 nets (hold -19.7 ps repaired to +6.4 ps); routing attempt 1: 10 markers on the routed nets; attempt 2: 158 before (99 on other nets), 99 after, none on the routed nets
   * - final report
     - every mode met at SS and FF: setup +32.3 ps (func, SS), hold +5.3 ps (FF)

``make signoff`` at 775a0a0 had stopped in the ECO on ``all_fanout``; its
sign-off phase, which had begun on the databases of the first ECO, was
stopped.

Sign-off of the second run
--------------------------

The slice's sign-off gave SIGNOFF PASS again (29 checks; setup +7.7 ps at
SS, hold +6.3 ps at FF, IR drop 0.284%, DRC on 38 of 187 windows). The top's,
with ``--record``:

::

    PASS  crossings    15 of 15 items passed, 634 s
    PASS  clocks       32 of 32 items passed, 931 s
    PASS  ir           2 of 2 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 3964 s
            note: the deck ran on 247 of the die's 1232 windows; --seed draws others
            note: 300553 markers lie in 19 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail mfib_slice: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... power_mw=9.4035 period_ns=0.943 setup_slack_ns=0.032275 hold_slack_ns=0.005251 ...
    SIGNOFF FAIL mfib (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +32.3 ps at SS (``top_reset`` to
``spine[161]``, the reset fan-out), hold +5.3 ps at FF, slew, clock slew and
port-register skew, IR drop 1.44%, LVS by tracing.

Levels. The check needs a PASS of the slice's own run on the same GDS, and
``make signoff`` ran the two sign-offs side by side: the top's run did not see
the slice's, which ended 38 minutes before it. The top's power figure (9.4 mW,
against 248.4 mW in R23) left out the six slices for the same reason; whether
its IR drop figure counts their current was not examined. Run alone after the
slice's run had passed, ``signoff run signoff/mfib.toml --only levels`` (its
own ``--out``) passed in 23 s. ``make signoff`` now starts the top's sign-off
when the slice's has ended (bf566ab). The whole top sign-off was not run again
after that (it took 66 minutes here), so R24's top is not signed off, and
its figures were not recorded: ``runs/signoff.csv`` keeps R23's.

The top's ``--release`` run, started beside the others, was stopped with 38 of
247 DRC windows done, before it could end.

Own checks of the second run
----------------------------

::

    SHIFT PASS: top, 32 of 32 chains as in 4_chains.txt (686 to 687 flops), ...
    MBIST PASS: 5345 core-clock cycles from Update-DR to the status read that showed done
    MBIST-FAULTS PASS: good passes as expected (5466 cycles); planted fails as expected with 4 macro records
    CAPTURE PASS: 8 patterns through 32 chains of 686 to 687 flops (21957 in all), one and two pulses, netlist equals RTL; zero-delay
    TAP-RESET PASS: every value of the 4 TAP state flops and the 4 TMS history flops reaches Test-Logic-Reset within 5 TCK cycles
    XPROP FAIL: gate, 1 of 2 power-up scenarios ...; failed: tms
    flat timing: FAIL in 8 of 8 sessions (func ss, func ff, shift ss, shift ff, capture ss, capture ff, mbist ss, mbist ff)
    skew: FAIL in capture ss, func ss, mbist ss, shift ss
    hold area: PASS; slvt: PASS; chain balance: PASS; clock rule: PASS
    own checks failed: xprop flat-timing skew

.. list-table::
   :header-rows: 1

   * - Check
     - R23
     - R24
   * - flat setup / hold
     - +10.7 ps SS / +4.6 ps FF, pass
     - +7.6 ps SS / +5.3 ps FF, but FAIL: one driver without parasitics in every session
   * - skew at SS / FF
     - 90.9 / 54.4 ps, pass
     - 117.9 / 77.0 ps, FAIL at SS (top flops up to 748.2 ps, slices from 630.3 ps)
   * - hold area
     - 5.03%
     - 5.03%
   * - SLVT
     - 7.58%
     - 7.51%
   * - xprop with TMS alone, gate
     - pass
     - FAIL: ``jtag_tdo`` unknown at 243.7 ns, cycle 258, the first cycle with ``jtag_tdo_en`` high

Flat timing. The one driver is the repeater ``wire6522`` (BUFx16f), which
drives ``net6520`` on the core clock with no load, so no extraction gives it
parasitics. It stands without load already in the tree stage's first database
(``5_1_cts.odb``). The stage moves late leaf buffers to earlier tree nets and
removes an emptied repeater only after it moves a flop, which is the likely
source; it was not traced further. The timed capture check's SDF writer
(``scripts/sim/write_sdf.tcl``) stopped on the same driver; it now counts a
driver whose net has no load with the ones that drive no net, and names every
driver it stops on.

Skew. The late top flops sit on the leaf net from which the ECO took the
three port registers. The ECO's rule moves port registers only, and the tree
stage balances to the slices' mean, so the leaf stayed at 748 ps at SS.

xprop. R22's and R23's gate netlists passed the same scenario. The cause on
R24's netlist was not found.

The timed capture check (``make capture-sdf``, not part of ``make signoff``)
ran on R24's databases with sign-off's SPEF: ``CAPTURE PASS: 2 patterns ...;
SS 181434 IOPATH and 251938 INTERCONNECT applied, 43914 bits compared, run
1472 s; FF ... run 1511 s``.

The hand-off step of the second run passed (40 files), because ``make
test-docs`` had generated the descriptions from the same databases while the
step ran; they are committed (9bf86a7).

What was not run: the top's whole sign-off after the slice's; the top's
``--release``; the capture-sdf fault targets on R24's databases. Not recorded:
the top's figures (``--record`` wrote them in the build clone; they came from
a run that failed, and ``runs/signoff.csv`` keeps R23's).
