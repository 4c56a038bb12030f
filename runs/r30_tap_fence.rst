R30: the TAP beside its pins, and leaf choices within 40 um
===========================================================

Two changes to the top's flow (commit 9e20375), tried on a build through
sign-off:

- Placement fences the TAP beside the JTAG pins (plan, Floorplan): its
  registers except the record bits, every register that drives ``jtag_tdo``
  or ``jtag_tdo_en``, and the gates that feed them or lie between them and the
  ports, in a square filled to 20% and at least 2.16 um clear of the core's
  west and south edges. Gates that also feed the record bits stay outside.
- The tree stage and the ECO choose a new leaf net for a flop among those
  within 40 um (60 um only if none is that near), the distance at which the
  ECO calls a flop far from its leaf buffer. In R28 the tree stage hung
  ``spine[1133]`` on a leaf buffer 59 um away, and the ECO moved it again.

The build folder started from copies of R28's slice and of the top's
databases up to the scan stage. Both scripts are shared with the slice, so the
slice's stages were keyed again; its outputs were kept, since every change
lies in the top's branches. A second trial that rebuilt the slice with the
same scripts (below) gave databases byte-equal to R28's from placement to the
final DEF and netlist. The top ran at 12 threads, at low priority beside R29.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R28
     - R30
   * - TAP registers from the west edge
     - 48.2 to 191.9 um (mean 103.6)
     - 3.9 to 12.4 um (mean 8.7), 0 of 29 outside the fence
   * - TDO, flop to port at global route (shift, SS)
     - 291.3 ps, two long-wire repeaters, 223.6 um of net
     - 79.2 ps, no repeater, 6.7 um
   * - TDO enable, flop to port
     - 179.2 ps, 111.0 um
     - 71.4 ps, 5.7 um
   * - cells moved back after global placement
     - 119
     - 90
   * - flops hung by the tree stage
     - 2 (one 59 um away)
     - 1 (``spine[254]``, within 40 um); 0 by the window, 0 port registers
   * - setup / hold after global-route repair (func)
     - +58.4 / +15.0 ps
     - +142.4 / +15.0 ps
   * - global-route wire
     - 312,810 um
     - 303,671 um
   * - spine's free M5 and M7 tracks at the narrowest cut
     - 8.0% (11 of 901 cuts under 10%)
     - 6.0% at y = 274.2 um (12 cuts under 10%)

The TDO figures come from a probe of the global-route database with its own
global route and the shift constraints, the same script on both. The fence
holds 129 cells (19.2 um2) in 3.24 to 12.85 um by 3.24 to 13.23 um. The
``test_mode`` register now stands in the fence, so its path to the clock
controller's synchronizer in the spine is long; the global route's first
reading was -26.4 ps on it, and the slew repair buffered it.

Detailed route, route-fix and ECO
---------------------------------

The detailed route took 3,362 s and left 1 violation from its seventh
iteration on, an M6 spacing against slice 0's abstract at its east edge
(x = 102.276 um, net7729), of the class that R22 to R28 left at slice 1's
edge. The route-fix routed that net again at its first attempt, with 0
markers found again.

The ECO on sign-off's parasitics::

    func     routed    setup WNS    55.0 ps (SS)   hold WNS     9.9 ps, TNS      0.0 ps (FF)   2 slew, 0 load violations
    slice g_slice\[1\].u_slice: clock pin 550.1 ps against 517.8 ps, delay buffer BUFx4_ASAP7_75t_L now BUFx6f_ASAP7_75t_L: 531.9 ps
    slice g_slice\[4\].u_slice: clock pin 542.3 ps against 517.8 ps, delay buffer BUFx4_ASAP7_75t_L now BUFx6f_ASAP7_75t_L: 523.8 ps
    0 top flops hung on a nearer leaf net
    slice registers at SS 670.9 to 758.0 ps (mean 731.1), top flops kept within 668.0 to 760.9 ps
    12 top flops hung on a leaf net nearer the slices' mean
    0 port registers hung on a leaf net nearer their mean
    func: 5 cells added or resized, 14 nets to route again

No flop stood far from its leaf buffer, so the far-leaf rule moved nothing.
The window rule hung 12 spine flops (``spine[1014]`` to ``spine[1027]``) that
arrive at 769.3 ps against the window's 760.9 ps, which keeps 10 ps of the
100 ps limit. Without them the flat skew on these parasitics is about 98.4 ps
(769.3 against the earliest slice register at 670.9 ps), inside the limit but
not with its margin. The tree stage had seen every top flop inside its own
window on its global route, where the slices' registers stood 26 ps later
(696.8 to 785.9 ps) than on sign-off's parasitics. So "the ECO hangs no flop"
is still not met. A probe of the tree stage's database (``5_cts.odb``) with a
global route of its own, against sign-off's parasitics of the database before
the ECO, both at SS with the func constraints, shows where the estimate
goes wrong:

.. list-table:: Core clock at SS, global route against sign-off's parasitics (R30)
   :header-rows: 1

   * - Clock pin
     - Global route
     - Sign-off
     - Change
   * - slices 2 and 3 (north row)
     - 527.4, 526.7 ps
     - 501.0, 500.4 ps
     - -26 ps
   * - slices 1 and 4 (middle row, delay buffers)
     - 554.7, 545.7 ps
     - 550.1, 542.3 ps
     - -4 ps
   * - slices 0 and 5 (south row)
     - 517.8, 518.1 ps
     - 534.7, 535.1 ps
     - +17 ps
   * - ``spine[1014]``, ``spine[1020]``, ``spine[1027]``
     - 758.0 ps
     - 769.3 ps
     - +11 ps

The error is not one offset that a margin could cover: the trunk to the
north row, the longest, reads 26 ps slow on the global route, and the one to
the south row 17 ps fast, so the slices' pins spread over 50 ps on sign-off's
parasitics against 37 ps on the global route. The earliest slice register,
in the north row, sets the window's late edge. The layers are not the
cause: the global route's guides and the detailed route put the branch to
the north row (``clknet_1_1_1_core_clk``, slices 2, 3 and 4) on M7 (175.0
and 173.8 um) and the branch to the south row (``clknet_1_0_1_core_clk``,
slices 0, 1 and 5) mostly on M5 and M3 (133.4 and 129.7 um on M5, 30.8 and
27.7 um on M3). Along the path the two
readings part as follows (SS, arrival at each point, global route against
sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Point
     - North branch
     - South branch
   * - branch buffer output (``clkbuf_1_1_1``, ``clkbuf_1_0_1``)
     - 480.2 against 465.5 ps
     - 484.8 against 470.8 ps
   * - branch wire to the slices' pins (2 and 3; 0 and 5)
     - 47 against 35 ps
     - 33 against 64 ps

The path from the port to the branch buffers reads about 14 ps slow on both
branches, and the last wire reads 12 ps slow to the north row and 31 ps fast
to the south row. Sign-off's SPEF has more resistance per um than the
platform's table on both branch nets (15.1 ohm/um on the north branch,
nearly all M7, against the table's 12.5; 23.1 ohm/um on the south branch
against 21.2 for its mix of M5, M3 and M7), so the layer values alone do not
explain the north branch. The estimate's own tree of each branch net, against
the routed one, is the next thing to compare; the cause was not found. A trunk whose wires the tree
stage builds on known layers and widths, so that its estimate holds, is the
fix still to make (plan, Clock tree). The ECO routed 16 nets
again; the first attempt left 1 marker found again on them, the second none.

Final report: setup +61.3 ps at SS and hold +5.9 ps at FF (shift), every mode
met, no slew or load miss.

Sign-off and own checks
-----------------------

The top's first ``--record`` run failed one check, ``levels``: the slice's
sign-off in the build folder was a copy of R28's run, and sign-off found no
run of its own that had judged this folder's slice GDS (``fail mfib_slice: no
run of its own has judged this GDS``), and its power left the slices out.
``signoff run signoff/mfib_slice.toml --release`` then ran in the folder and
passed (29 checks, record 20 of 20, R28's figures), and the top's ``--record``
run again passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R28 (release 1.0.1)
     - R30
   * - top sign-off, ``--record``
     - SIGNOFF PASS (29)
     - SIGNOFF PASS (29)
   * - setup at SS / hold at FF (sign-off, every mode)
     - +16.3 / +6.6 ps
     - +61.3 / +5.9 ps
   * - power (sign-off's estimate, with the six slices)
     - 249.0 mW
     - 248.9 mW
   * - IR drop, static
     - 1.47% (VSS), 1.26% (VDD)
     - 1.47% (VSS), 1.26% (VDD)
   * - DRC
     - 0 judged markers in 247 of 1,232 windows
     - 0 judged markers in 247 of 1,232 windows (300,548 not judged, in the 19 rules that stock blocks break too)
   * - wire length
     - 290,820 um
     - 281,159 um
   * - top cell area
     - 1,720.9 um2
     - 1,709.7 um2
   * - flat timing, setup at SS / hold at FF
     - +11.9 / +3.9 ps
     - +11.9 / +5.1 ps
   * - flat skew at SS / FF
     - 78.6 / 62.9 ps
     - 87.3 / 70.4 ps
   * - hold cells, whole design
     - 5.13%
     - 5.10%
   * - SLVT cells
     - 7.68% of 111,777
     - 7.69% of 111,646
   * - router checker markers, raw / found again (top, slice)
     - 92 / 0, 150 / 0
     - 92 / 0, 150 / 0

Every own check passed on R30's final netlists and parasitics: the scan-path
check, shift through all 32 top chains and 16 slice chains, MBIST in 5,345
cycles, the MBIST fault run, the zero-delay capture, the TAP proof, the
four-state start-up on the RTL and on the gate netlists (both scenarios), the
flat timing, skew, hold-area, SLVT, chain-balance, clock-rule and floorplan
checks. The descriptions were generated again from R30's databases (``make
test-docs``; the scan description's chain tails and counts changed, the
others only in their input hashes), and ``make handoff`` built the package
of 40 files with all 13 equal to them. The timed capture check (``make capture-sdf`` with the flow's SPEF of both
levels) passed all eight patterns at SS and at FF in eight runs, the longest
1,355 s. With the top's row of ``runs/signoff.csv`` from the ``--record``
run, ``signoff run signoff/mfib.toml --release`` on the same databases gave
SIGNOFF PASS (30 checks, record 20 of 20).

The flat skew grew by 8.7 ps against R28 and stays within the limit, with
the 22,053 register clock pins arriving from 632.8 to 720.1 ps at SS.

The ECO with a hold margin of 15 ps
-----------------------------------

The ECO stage ran again on a copy of R30's folder with ``ECO_HOLD_MARGIN=15``
(one margin on every path; the stage has no separate margin for
slice-launched paths), from the same route-fix database and sign-off
parasitics. Its repair brought hold to +15.0 ps in every mode, but it changed
89 cells (28 in func, 61 in shift) and had 182 nets to route again, against 6
cells and 16 nets at 5 ps. Its first routing attempt failed: the router left
3 shorts on M2 between net4587 and three other nets at y = 2.2 um, x = 104.2
to 106.3 um, at the south edge of the band (``the router left 3 violations on
the nets it routed``), and the stage stopped. The margin therefore stays at 5
ps; a larger ECO needs room that the held wiring in the band does not give.

A second trial: the control fence in a gap
------------------------------------------

The spine's narrowest cut lies in the pin band of slices 1 and 4, where the
control fence (clock controller and MBIST sequencer) stood. Global placement
packed 331 of its 337 cells into y = 270 to 285 um, and 105 of the 505 nets
across the cut at y = 273.6 um have a pin on a fence cell (on R28's global
route): 42 between fence cells, 28 MBIST fail bits of slices 0, 1, 4 and 5 on
their way to the fence's OR tree, 17 TAP requests, resets and sequencer
status and broadcast bits to and from the band, 7 core-clock nets and the
rest scan. A trial moved the fence into the gap below the middle row (81.2 to
135.3 um by 206.28 to 214.92 um, a tenth filled), where no walk bus crosses,
and built it with R30's changes, from the slice (rebuilt, byte-equal to R28's)
to the top's global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - R30
     - control fence in the gap
   * - spine's free M5 and M7 tracks, narrowest cut
     - 6.0% (12 cuts under 10%)
     - 12.2% at y = 167.6 um (0 cuts under 10%); every region passes
   * - tree stage, top flops and slices at SS on its global route
     - 725.1 to 765.8 ps and 736.3 to 773.1 ps, spread 48.0 ps
     - 780.6 to 860.9 ps and 819.5 to 830.5 ps, spread 80.3 ps
   * - flops hung by the tree stage's window rule
     - 0
     - 33
   * - setup after global-route repair
     - +142.4 ps
     - +114.7 ps
   * - global-route wire
     - 303,671 um
     - 292,936 um

The track budget passes there, but the core clock reaches the slices about
50 ps later. The same move built on R28's inputs (without the TAP fence, at 4
threads) left the clock select (``u_select``) at y = 251.6 um, near the
spine's middle, so the clock gate in the gap drove some 45 um more wire to
it. In the trial with the TAP fence, the select stood inside the control
fence after placement, at (84.7, 206.6) um beside the clock gates, and at
(106.3, 252.4) um after the tree stage, so a step of the tree stage moves it
about 68 um; which step does was not traced. The tree's spread grew by 32 ps. It was not routed, and it is not in the flow. Its
change to ``flow/scripts/place.tcl`` is kept in
``runs/r30_control_fence.patch`` (``git apply``).
