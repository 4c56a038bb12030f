Integration notes
=================

kokand-mfib is delivered as one hard block, ``mfib``, which contains six
copies of the hardened slice ``mfib_slice``. The router places four of them,
one for each forwarding pipeline. Each copy is the same layout and netlist, so
everything below holds for every engine, and the chip tells the engines apart
only by what it connects to them. Ports, formats and cycle counts are in the
interface description, and the test procedures are in ``doc/test``.

Hand-off
--------

``make handoff`` writes the package to ``build/handoff`` from the final
databases of both levels and lists a SHA-256 checksum of every file in
``SHA256SUMS``. It fails when any input is missing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Contents
   * - ``mfib/mfib.gds``, ``mfib_slice/mfib_slice.gds``
     - layout of each level. The top's GDS holds the slice's layout
   * - ``mfib/mfib.v``, ``mfib_slice/mfib_slice.v``
     - scan-inserted netlists. The top instantiates ``mfib_slice`` six times
   * - ``mfib/mfib.lef``, ``mfib_slice/mfib_slice.lef``
     - abstracts
   * - ``mfib/mfib_{slow,typical,fast}.lib``, and the same for the slice
     - timing views at SS, TT and FF with extracted wires. The top's views hold
       the functional mode, so the scan ports have no arcs in them and are
       bounded by their budgets
   * - ``mfib/mfib.spef``, ``mfib_slice/mfib_slice.spef``
     - extracted wires of each level
   * - ``mfib/sdc/MODE.sdc``, ``mfib_slice/sdc/MODE.sdc``
     - the constraints of each mode (func, shift, capture, mbist), resolved on
       the final database at SS
   * - ``doc/``
     - this page, the interface description, the pin orders, the scan chain,
       MBIST and constraint descriptions with their CSV and JSON files

Your chip uses the top's files. The slice's files are there for the test
team and for a flat analysis of the block.

Placement and power
-------------------

The die is 216.594 x 556.200 um. The block uses M1 to M7 for signals, and M8
and M9 carry its power mesh. Its abstract obstructs every layer up to M9 over
the whole die, so chip routing passes around it. The request and result
buses are on the south edge, the request west of the block's vertical axis and
the result east of it, both in the ingress pipeline's bit order. The test pins
are on the west edge. Place the ingress parser and the replication engine south
of the block. The pin positions are in ``doc/test/pins.rst``.

The supply pins are the block's M9 straps. Bumps go on a 50 um pitch for each
rail, over the M9 straps of their own net, the VSS array offset from the VDD
array by 25 um in both directions. The power grid gives the top a static
IR-drop share of 1.9% and each slice 0.5% at full-rate lookup power. Sign-off
measured a static drop of 1.47% on the top and 0.283% on the slice on the
final databases of run R23, each on its worse rail with ideal supplies at the
pins.

.. include:: integration_power.rst

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - What to connect
   * - ``clk``
     - the pipeline clock, 943 ps. Keep it running in every mode, since the
       block's clock controller samples the test settings and ``scan_en`` with
       it
   * - ``jtag_tck``
     - the chip's JTAG clock, up to 50 MHz, to all four engines
   * - ``scan_clk``
     - the tester's shift clock, up to 100 MHz, parked low outside shift

The block has its own clock controller for its core clock, and every scan
flop of the block is clocked through it. Your chip's own capture-clock
controllers must therefore not drive ``clk`` in capture: the block makes its
capture pulses from ``clk`` itself. The budgets that your chip must meet at
each port are in ``doc/test/constraints.rst``.

Resets
------

At power-up, hold ``jtag_trst_n`` low from the moment the supply ramps until
it is stable, and release it with TMS high. A ``jtag_trst_n`` low pulse of any
width resets the TAP fully. The TAP's state register has no
value outside the state diagram and reaches Test-Logic-Reset after five TCK
cycles with TMS high from any power-up value. A four-state gate-level
simulation with TMS alone, however, keeps the state unknown, and with it
``jtag_tdo_en`` and ``rsp_valid``, so drive ``jtag_trst_n`` in your chip's
simulations as well as on silicon. The same simulation with ``jtag_trst_n``
passes.

Hold ``rst_n`` low for at least two ``clk`` cycles while ``clk`` runs, and at
power-up until ``clk`` has run for 16 cycles. When
``rst_n`` is first sampled low at edge k, the ports close from edge k + 5. When
it is first sampled high at edge m, the first request accepted is the one at
edge m + 5. A core reset keeps the table. A TAP reset changes only the TAP and
the test settings, so lookups go on undisturbed.

After power-up, and after every MBIST run, write every table word that lookups
can use. The reference model's table builder (``model/table_builder.py``)
produces these words from a route set.

JTAG chain
----------

Connect the four TAPs in series, with ``jtag_tck``, ``jtag_tms`` and
``jtag_trst_n`` to all four in parallel: the chip's TDI drives engine 0's
``jtag_tdi``, each ``jtag_tdo`` drives the next engine's ``jtag_tdi``, and the
last ``jtag_tdo`` drives the chip's TDO. ``jtag_tdo_en`` is high in Shift-IR and
Shift-DR. All four TAPs follow the same TMS, so any engine's ``jtag_tdo_en`` can
enable the chip's TDO driver. Each engine's budgets leave its TDO path 2 ns
after the falling edge of TCK and accept TDI until 8 ns after it, so a link
between two engines has 6 ns for its wire and the TCK skew between them.

Every engine returns the same IDCODE, 0x1F1B0001, and the value is fixed in
the netlist. Your chip tells the engines apart by their position in the
chain. After a TAP reset every engine holds IDCODE, so a data scan of 128 bits
returns four IDCODEs, the last engine's first.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Chain of four engines
   * - instruction register
     - 16 bits, each engine capturing 0001
   * - instruction scan
     - the first 4 bits shifted in go to the last engine, the last 4 to
       engine 0, each least significant bit first
   * - data scan with one engine selected
     - the other three in BYPASS (1111) add one bit each
   * - SCAN_CONFIG in all engines
     - 16 instruction bits of 0100, then 8 data bits
   * - MBIST in all engines at once
     - 16 instruction bits of 0101, then 4 data bits of 1

Scan
----

Each engine has 32 chains of 686 or 687 flops between ``scan_in[c]`` and
``scan_out[c]``, with its own ``scan_en`` and ``scan_clk``. The four engines
give 128 chains. You can take every chain to a chip scan port, or share a
chip port between engines by joining an engine's ``scan_out`` to the next
engine's ``scan_in``. A join needs a lockup latch that is open while
``scan_clk`` is low, because the engines' clock trees are not balanced to
each other. Each engine's scan ports get 4 ns of the 10 ns shift cycle outside
the block, and the chip's wiring and pads must fit in that.

Set test mode in every engine that you scan through its TAP (SCAN_CONFIG,
above), and share ``scan_en`` and ``scan_clk`` between them. An engine outside
test mode ignores ``scan_en``, so the engines that you do not scan go on with
lookups or MBIST while it toggles. Each engine makes
its own capture pulses from its ``clk`` after it has synchronized the fall of
``scan_en``, so two engines can pulse one cycle apart. Paths from the chip
into an engine are not at-speed tested by the engine's pulses. The sequence and
timing are in ``doc/test/scan.rst``.

Memory BIST
-----------

Each engine tests its 54 SRAMs when its MBIST_CONTROL is written, as described
in ``doc/test/mbist.rst``. Started by one Update-DR, the four engines run their
marches at the same time, each from the cycle in which its own synchronizer
sees the start, so all 216 SRAMs read or write every cycle for about 5 us.
Requests to an engine are dropped while it runs MBIST.

SRAMs
-----

The SRAMs are ``fakeram_256x64`` from the kit's platform, which has no
layout for them. In the GDS they are empty cells of that name, placed at each
SRAM's position (nine in each slice), so the memory vendor's layout must
replace them by name before tape-out. Their timing view is typical only and is
derated by 10%, so the figures that rest on it are estimates until the
vendor's views replace it.
