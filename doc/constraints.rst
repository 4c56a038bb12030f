Timing constraints
==================

Each level has one SDC file for each of the four modes, named as the mode
(``func``, ``shift``, ``capture`` and ``mbist``). A mode file creates the
clocks of that mode and sets the mode by case analysis. It then sources
``interfaces.sdc`` of its level, which holds the derates, drivers, loads and
port budgets, and at the top also ``crossings.sdc``, which bounds the paths
between TCK and the core clock. Times are in ps and loads in fF, as in the
ASAP7 Liberty.

Sign-off reads the layout flat, so the constraints name only ports and leaf
pins of the flat netlist. The leaf pins are those of the kit cells that the RTL
instantiates in the clock mux, and the pins of registers under the names that
synthesis gives them (``sync_stage1``, ``dr_shift``, ``test_mode`` and
``mbist_en``). A register is held at its QN pin, the only output of the ASAP7
flip-flops, so the value written in the SDC is the inverse of the register's.
Synthesis merges equal registers and moves inverters, so no constraint names a
net, or a register that has a twin.

Port budgets count from the mean clock arrival at the registers, through
``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``. Before the clock tree is built
it gives the clock alone. In a flow, read the mode file again after the tree
with ``clock_tree_built`` set to 1.

Clocks
------

.. list-table:: Clocks of mfib
   :header-rows: 1

   * - Mode
     - clk
     - scan_clk
     - jtag_tck
     - Core registers run on
   * - func
     - 943
     - held low
     - 20000
     - clk
   * - shift
     - 943, controller only
     - 10000
     - 20000
     - scan_clk
   * - capture
     - 943
     - held low
     - 20000
     - clk
   * - mbist
     - 943
     - held low
     - 20000
     - clk

The clock controller's own registers always run on the free clk, so clk is
defined in shift mode too. The slice has one clock, ``clk`` on its port, with a
period of 943 ps in func, capture and mbist and 10000 ps in shift.

Every clock has 28 ps of setup and 8 ps of hold uncertainty. Cells and nets are
derated by 5% early and late. The SRAM has only a typical view and is derated
by 10%.

Modes
-----

Apart from their clocks, the modes differ only in their case analysis and, in
shift, one disabled arc. At the top, test_mode is not a port, so it is held at
the clock controller's output register, and the clock source is chosen at the
cells of the clock mux.

.. list-table:: Case analysis of mfib
   :header-rows: 1

   * - Held point
     - func
     - shift
     - capture
     - mbist
   * - port ``scan_clk``
     - 0
     - clock
     - 0
     - 0
   * - port ``scan_en``
     - 0
     - free
     - 0
     - 0
   * - register ``u_clock_controller.test_mode``
     - 0
     - 1
     - 1
     - 0
   * - register ``u_mbist_sequencer.mbist_en``
     - 0
     - free
     - free
     - free
   * - arc A to Y of ``u_clock_controller.u_clock_mux.u_select``
     - timed
     - disabled
     - timed
     - timed
   * - ``u_clock_controller.u_clock_mux.u_scan_mask/B``
     - free
     - 1
     - free
     - free

.. list-table:: Case analysis of mfib_slice
   :header-rows: 1

   * - Held port
     - func
     - shift
     - capture
     - mbist
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 0
     - free
     - 0
     - 0
   * - ``mbist_en``
     - 0
     - free
     - free
     - free

Each hold is true for the whole of its mode:

- The tester parks scan_clk low outside shift. The scan branch of the clock mux
  then carries no edge.
- scan_en is low outside shift. In capture the controller issues its pulses
  only after it has synchronized the fall of scan_en, so every capture path
  sees it settled. In func and mbist the port may toggle (another engine may
  shift), but the scan enable gate, shut by the controller's ``scan_allow``
  register outside test mode, keeps every SE pin low, and the port's
  synchronizer acts only in test mode.
- In shift, the scan enable gate's ``B`` pin is held high: ``scan_allow``
  rises one clk cycle after the last clk edge that reaches the core at
  test-mode entry and stays high for the whole of test mode.
- The controller's test_mode output is set from SCAN_CONFIG and is constant
  within a mode. When test mode ends, the controller starts a core reset and
  keeps test_mode high until that reset has reached every stage, so its fall
  reaches registers and SRAM enables that the reset already holds (bench run
  ``test_exit``).
- mbist_en comes from the sequencer's broadcast register, which is low while
  the sequencer is idle, as it is in func.
- In shift, the clk branch's gate is closed. Its enable is
  ``(~test_mode_sync & ~scan_select) | (pulse_count != 0)``, which is 0 in test
  mode with no pulse pending, so ``u_select/A`` stays low. Its arc through the
  OR is disabled rather than held, because OpenSTA's clock network ignores a
  held pin and would give every core register both clocks.
- ``u_scan_mask/B`` is ``scan_select``, the registered test_mode, which is high
  for the whole of test mode.

Holding scan_en in every mode but shift, and the slice's test_mode in every
mode, is deliberate. A change of test_mode happens only behind the core reset
described above, so no mode times it. scan_en is timed in shift, where it is a
data input of every scan flip-flop.

Ports of mfib
-------------

The budgets of the top are the specification's. Both edges count from the
mean arrival of the clock named in the table. Every input is driven by
BUFx2_ASAP7_75t_R and every output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Max
     - Min
   * - ``req_valid``, ``req_data``
     - all
     - clk (scan_clk in shift)
     - 380 in
     - 0
   * - ``rsp_valid``, ``rsp_data``
     - all
     - clk (scan_clk in shift)
     - 425 out
     - 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - scan_clk
     - 4000
     - 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func, capture, mbist
     - clk
     - 380
     - 0
   * - ``jtag_tms``, ``jtag_tdi``
     - all
     - jtag_tck, falling edge
     - 8000 in
     - 0
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - all
     - jtag_tck, rising edge
     - 8000 out
     - 0
   * - ``rst_n``
     - all
     - clk, named only
     - 943 by set_max_delay
     - no hold check
   * - ``jtag_trst_n``
     - all
     - jtag_tck, named only
     - 10000 by set_max_delay
     - no hold check

In shift every core register runs on scan_clk, so the request and result
buses are timed against it. Outside shift the scan ports carry nothing that is
sampled, and they keep the 40% share of the period that they have in shift.

The two resets are asynchronous. Each has an input delay of 0 that only names
a clock, so that OpenSTA's ``check_setup`` sees a clocked arrival at the
synchronizer, and ``set_max_delay`` replaces its setup check. That input delay
does not count from the mean clock arrival: the bound ignores clock latency, so
a delay measured from the tree's 740 ps would be charged to the wire.

The tester drives TMS and TDI on the falling edge of TCK and samples TDO on the
rising edge, as IEEE 1149.1 has it. The TAP therefore has 2 ns after each
external 8 ns, which it meets easily beside the test pins.

Ports of mfib_slice
-------------------

The slice's budgets are not given by the specification. They come from the
hop budget and from the position of the other end of each wire at the top.

A hop runs from a slice register to a spine register, or back, in one core
period of 943 ps. Inside the slice, walk_in crosses the SRAM columns of levels
C and B to level A's S0 register in the channel beyond them, 60 to 80 um from
the spine edge, and walk_out leaves the register of level C's S4 near that
edge. At the top, a spine register sits in the 12 um spine between the walk
pins of two neighbouring slices, which lie one slice height and a 12 um gap
apart (about 176 um with the first slice floorplan), so each leg is about half
of that. The two sides are about equal in length, and the period is split
evenly. The top gets 470 ps for the spine register's clock-to-output or
setup and its wire. The slice keeps 473 ps, of which 28 ps is the setup
uncertainty, which leaves 445 ps for the pin and the slice's register. The
reset comes from a register beside each slice and takes the same budget.

The MBIST sequencer sits at the centre of the spine, up to about 300 um from
the south edge of the farthest slice. The top gets 600 ps for its broadcast
register and that wire, and the slice keeps 315 ps from the pin to its command
register. The records return over the same distance with the same split.

Each slice chain ends in the slice's own lockup latch, which opens on the
falling edge. At the top a slice chain is fed by the scan_in port or by the
lockup latch of the slice chain before it, so scan_in counts from the falling
edge, with 200 ps for the wire. In shift mode the top times these hops against
its own 10 ns period. scan_out leaves 300 ps for
the top's wire to the next element of the chain and its setup. These two hold in
every mode, since they are the same wires in every mode. scan_en is the top's
port with its 4 ns budget, plus 500 ps to spread it over the die.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Max
     - Min
   * - ``walk_in``, ``rst``
     - all
     - 470 in
     - 0
   * - ``walk_out``
     - all
     - 470 out
     - -50 (a hold budget of 50 ps)
   * - ``mbist_en``, ``mbist_clear``, ``mbist_we``, ``mbist_re``,
       ``mbist_addr``, ``mbist_inv``
     - all
     - 600 in
     - 0
   * - ``mbist_fail``, ``mbist_fail_addr``
     - all
     - 600 out
     - 0
   * - ``scan_in``
     - all
     - 200 in, from the falling edge
     - 0
   * - ``scan_out``
     - all
     - 300 out
     - 0
   * - ``scan_en``
     - shift
     - 4500 in
     - 0
   * - ``cfg_slice_id``
     - all
     - 943 by set_max_delay
     - no hold check
   * - ``test_mode``
     - none
     - held in every mode
     -

Every minimum but walk_out's is 0, so the slice takes no hold margin from the
top there, and the top must not let a hop's data change before the slice's mean
clock arrival. walk_out keeps its data 50 ps past the slice's mean clock
arrival. Flat timing in run R10 missed hold at FF by 8.7 ps from slice walk_out
registers to spine registers that the slice's view read as met. The walk_out
registers alone give about 20 ps past the mean at FF (run R12: clocked 10 ps
ahead of the mean, 29.8 ps from clock to QN, and a budget of 20 ps added no
buffer), so the budget puts about 30 ps more inside the slice, where its own
repair meets it. The
earliest clock-to-output and wire of each spine register must therefore cover
any lead that its clock has over the slice's registers, within the 100 ps of
skew that the specification allows across the hierarchy.

The slice's configuration holds these budgets as ``[[timing.port]]`` entries.
The Liberty views of the slice that the top reads are written from the routed
slice with its extracted wires, one corner a session, from ``func.sdc`` without
its driving cells, its case analysis and its design-wide derates. Without the
case analysis the views keep arcs on every pin, mbist_en and scan_en among
them, and the top applies its own derate to the views' arcs.

Exceptions
----------

Every path between clocks, and every asynchronous input, is bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. No clock
group is used. One false path lies inside a clock, in func, capture and mbist at
the top: the paths into the slices' scan_in pins. scan_en is held at 0 in those
modes, so the scan flops inside the slices take D, but the slice's timing view
has no case analysis and times scan_in like any input. The shift mode times
these paths at 10 ns. ``scripts/check_scan_paths.py`` is the proof on the
slice's final netlist: every scan_in reaches only the SI pin of a scan flop,
through buffers, and every such flop's SE is the slice's scan_en through
buffers alone, which the top drives from its scan enable gate. It
is a make target (``check-scan-paths``) and is seen to fail on a slice whose
scan input also reaches a D pin (``check-scan-paths-fault``).

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Paths
     - Bound
     - Why it is safe
   * - top, all
     - ``rst_n``
     - 943
     - Asynchronous. It reaches only the first stage of the controller's reset
       synchronizer.
   * - top, all
     - ``jtag_trst_n``
     - 10000
     - Asynchronous reset of the TAP. It is released with TMS high, so the TAP
       stays in Test-Logic-Reset whichever TCK edge first sees the release.
   * - top, all
     - TCK to ``u_clock_controller.u_sync_test_mode`` and ``u_sync_two_pulse``
     - 943
     - Two-stage synchronizers on clk.
   * - top, all
     - TCK to ``u_mbist_sequencer.u_sync_start`` and ``u_sync_tap_active``
     - 943
     - Two-stage synchronizers on the core clock. The start is a toggle, so a
       run starts on a change and never on a level.
   * - top, all
     - core clock to ``u_tap.u_sync_done`` and ``u_sync_aborted``
     - 943
     - Two-stage synchronizers on TCK.
   * - top, all
     - core clock to ``u_tap.dr_shift`` (pass and the records)
     - 10000
     - MBIST_STATUS passes them only while the synchronized done is high. They
       are final at the core edge that sets done, and Capture-DR comes two TCK
       edges later or more. Bench run ``mbist`` plants a fault in every macro
       and reads every record through MBIST_STATUS.
   * - top, shift
     - clk to scan_clk
     - 943
     - Only the controller's own registers run on clk in shift. The core reset
       reaches only D pins, which scan flip-flops ignore while scan_en is high,
       and the registered test_mode reaches the scan gate's enable, which stays
       high for the whole of test mode. The same paths meet one clk period in
       func.
   * - top, shift
     - ``scan_en`` to every SE pin and to ``g_slice*/scan_en``
     - 4000 + 3472, from the port's reference arrival
     - The capture bound, derived below.
   * - top, shift
     - ``scan_en`` to ``u_clock_controller.u_sync_scan_en``
     - the capture bound, no hold check
     - Two-stage synchronizer on clk. The capture bound holds whenever it sees
       the fall; the same bound keeps the crossing bounded.
   * - slice, all
     - ``cfg_slice_id``
     - 943
     - A strap, tied at the top, that never switches.
   * - top, func, capture, mbist
     - into ``g_slice*/scan_in[*]``
     - false path
     - scan_en is 0, so nothing that reaches a slice's scan_in is stored;
       proved by ``scripts/check_scan_paths.py``.

Each exception and each case analysis has its reason written above it in the
SDC.

Scan enable at the capture
--------------------------

In capture, scan_en must be low at every SE pin of both levels before the first
capture pulse reaches the flop. The controller samples scan_en on clk through
its two-stage synchronizer. Counting clk edges from the first that sees the
fall in ``sync_stage1``, the synchronized fall appears after the second edge,
``capture_start`` is high until the third, which loads the pulse count, the
fourth registers ``clock_enable``, and the gate's latch opens while clk is low,
so the first capture pulse is the fifth edge. The first edge comes after the
fall reaches the synchronizer, which is no earlier than the fall at the port, so
the pulse comes at least four periods (3,772 ps) after the fall at the port,
wherever the synchronizer is tapped.

The shift mode bounds scan_en from the port to every top SE pin and to the
slices' scan_en pins by ``set_max_delay -ignore_clock_latency``. The bound is
four periods less 300 ps, 3,472 ps, counted from the port's reference arrival
(the 4 ns input budget plus the mean arrival of scan_clk, added back because the
bound ignores clock latency). The 300 ps cover the spread of the core clock
between the synchronizer and the flops, within the 100 ps that the
specification allows, and the slice's own clock insertion, about 180 ps at SS,
which its view's setup arc on scan_en subtracts. This bound is tighter than the
shift check on the same pins (6 ns after the 4 ns budget, at a 10 ns
scan_clk), so it also covers the rise of scan_en before the first shift edge.

The top plans the tree for this: the scan enable gate and a root buffer at the
scan_en pin drive one branch for each slice, with the spine flops nearest it,
and one for the band. The synchronizer and the scan clock's gate hang on the
port's own net (``flow/scripts/stitch.tcl``). ``scan_allow`` is constant in
every mode, so no mode times it. At the mode changes it rises one clk period
after the last clk edge that reaches the core and falls two periods before the
first one, and the gate-level bench ``make scan-enable-gate`` runs both changes
with ``scan_en`` high.

Checks
------

``signoff run signoff/NAME.toml --early`` judges these files in every mode and
corner. It holds the clocks, uncertainty, derates, drivers, loads and port
budgets to the limits, and finds unconstrained endpoints and ports, unbounded
crossings, exceptions without a reason and exceptions that match no path. It
does not judge slack, the clock tree, or what a port delay counts from.

It leaves out more where the netlist lacks something. On a netlist without
stitched chains, the scan ports drive nothing and are not judged. On a top whose
slices have no Liberty view, the paths into and out of the slices, and whether
an exception matches a path through them, are not judged. Sign-off times each
level alone, so whether the top meets the slice's budgets is left to the flat
timing script.
