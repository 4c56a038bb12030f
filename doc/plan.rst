kokand-mfib design plan
=======================

kokand-mfib is the multicast route lookup engine of one forwarding pipeline of a
router ASIC. Every core-clock cycle it accepts one request, walks a 16-level
tree-bitmap trie for the (S,G) pair in the request's VRF, checks the ingress
interface against the RPF interfaces of the winning entry, and returns the
result in request order 106 cycles later. Configuration packets use the same bus
and the same pipeline slot to write or read one table word. The block also
holds its production test: scan, memory BIST and an IEEE 1149.1 TAP.

It is built in ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. The ports,
formats and table words are given in the interface description
(``doc/interface.rst``); this plan gives the structure behind them.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Contents
   * - top
     - ``mfib``
     - 1
     - request register and decoder with the SEC-DED encoder, seven spine
       registers, RPF check, result formatter, TAP, MBIST sequencer, clock
       controller with the reset synchronizer
   * - partition
     - ``mfib_slice``
     - 6
     - three trie levels and nine SRAMs, MBIST comparators with one
       record per macro

``LEVELS``, in ``mfib_pkg``, is the number of trie levels in a slice, and is
3. It was set from the cell counts of the first synthesis, as the value whose
total comes nearest the specification's estimate of 172,000 cells (the counts
and the choice are in ``runs/``). The slice count is 16 / LEVELS rounded up,
so there are six slices and 54 SRAMs. Each copy learns its position from the
strap ``cfg_slice_id``, tied at the top, so the slice is hardened once with no
parameter override. Level ``LEVELS * cfg_slice_id + i`` is the i-th level of a
slice. The two levels past level 15 (levels B and C of slice 5) hold memories that are never
enabled by a lookup or a configuration packet, and pass the walk unchanged.

Walk word
---------

Every stage register of the spine and of the slices holds one walk word of 162
bits. ``mfib_pkg`` names each field.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 161
     - valid
   * - 160:159
     - kind: 0 lookup, 1 write, 2 raw write, 3 read
   * - 158
     - error: uncorrectable word on a used read
   * - 157:156
     - phase: 0 group walk, 1 source walk, 2 and 3 done
   * - 155:153
     - depth in the current walk
   * - 152:144
     - node address in the next level to be visited
   * - 143:141
     - hit class of the carried result
   * - 140:85
     - carried result, in the layout of a result word
   * - 84:73
     - tag
   * - 72:64
     - ingress interface
   * - 63:32
     - group address
   * - 31:0
     - source address

A configuration packet uses the same word with these fields over the lookup
fields. Phase, depth, node address, class and carried result are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 158
     - uncorrectable error in the word read
   * - 84
     - single-bit error corrected in the word read
   * - 83:80
     - trie level
   * - 79
     - memory: 0 node, 1 result
   * - 78:73
     - zero
   * - 72:64
     - word address
   * - 63:0
     - the coded word to write, or the word read (check bits 63:56)

The decoder builds a lookup's word with phase 0, depth 0, node address VRF,
class miss and a carried result of zero. It encodes the check bits of a
configuration write, so that the levels store words as they arrive.

Pipeline
--------

A level has five stages. Each starts at a register that holds the walk word,
and the fifth writes the next level's first register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - node address and bank enable; configuration write or read of node memory
   * - S1
     - node read, bank select, SEC-DED correction; the key nibble and its masks
       are decoded here, in parallel with the read
   * - S2
     - bitmap match, the four candidate counts, result address; child address
   * - S3
     - result read, SEC-DED correction; configuration write or read of result
       memory
   * - S4
     - class override, carried-result update, phase and depth, next node
       address into the next level's S0 register

Node memory is written and read from S0 and result memory from S2, so that
each memory sees packets in arrival order. A memory is enabled only for a read
that a lookup uses (a node read while the walk is active, a result read when
S2 found a match) or for a configuration packet that names it. Words never
written and MBIST patterns therefore never mark a correct lookup.

S2 is the tightest stage, about 790 ps of logic at SS. The nibble's internal
bit positions and the masks for the external count do not depend on the node
word, so they are decoded in S1 and registered with it. The counts for the four
internal prefix lengths and for the /32 prefix are formed side by side and
selected by the longest match, and one adder joins the base to the count. The
result SRAMs are clocked with the registers that feed them and take hold cells
on their inputs. Only node SRAMs may be clocked ahead of their registers.

Latency from the request register (edge 0) to the result
register:

.. list-table::
   :header-rows: 1

   * - Section
     - Cycles
   * - request register to decoder register
     - 1
   * - decoder register through spine register 0 to slice 0's walk_in register
     - 2
   * - inside six slices, 5 x LEVELS each
     - 90
   * - five hops, walk_out through a spine register to the next walk_in
     - 10
   * - last walk_out through spine register 6 and the RPF register to the result
       register
     - 3
   * - total, against the bound of 108 cycles
     - 106

Both slice ports are registered inside the slice: ``walk_in`` is level A's S0
register and ``walk_out`` is the register that level C's S4 writes. Every hop
therefore runs between a slice register and a spine register beside it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - ``clk``
     - 943 ps
     - lookup, configuration and MBIST logic, through the clock controller
   * - scan_clk
     - ``scan_clk``
     - 10 ns
     - scan shift, through the clock controller
   * - jtag_tck
     - ``jtag_tck``
     - 20 ns
     - TAP and its data registers

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - MBIST
     - Clock at the registers
   * - func
     - 0
     - 0
     - idle
     - clk
   * - shift
     - 1
     - 1
     - idle
     - scan_clk
   * - capture
     - 1
     - 0
     - idle
     - one or two clk pulses from the clock controller
   * - mbist
     - 0
     - 0
     - running
     - clk

The clock controller sits at the top and is the only one. It passes clk while
test_mode is 0. With test_mode at 1 it passes scan_clk while scan_en is high,
and after scan_en falls it passes one or two clk pulses, as SCAN_CONFIG sets.
Its own registers, and the TAP's, are the only registers whose clock does not
pass through it.

Scan enable. Every SE pin, at the top and in the slices, is driven through one
gate (``u_scan_enable_gate``) that passes scan_en only while a controller
register, ``scan_allow``, is high. The register rises one clk cycle after the
last clk edge that reaches the core at test-mode entry, and falls at the first
clk edge after the synchronized fall of test_mode, two cycles before clk
returns. Outside test mode scan_en therefore reaches no register, and the
engines of one chip can share it. The gate and the root of the scan enable's
tree stand at the scan_en pin. The register is constant in every mode, so no
timing check covers it. Its margins at the mode changes are the one cycle and
the two cycles above, against the delay of the scan enable's tree.

Core reset. ``rst_n`` is sampled by two plain registers on clk in the clock
controller. Both its assertion and its release are synchronous, so the ports
change only after a clk edge. A third controller register drives the reset
fan-out, which is two registers deep to every stage in the top and in the
slices (a top register beside each slice feeds the slice's ``rst`` port, and
the slice registers it once more). Every stage therefore enters and leaves
reset on the same edge, and the request register and the result register are
two of those stages. The cycle counts are in the interface description. ASAP7
has no scan flop with an asynchronous reset, so every core register uses the
synchronous reset or none.

TAP reset. ``jtag_trst_n`` or the Test-Logic-Reset state resets the TAP alone,
the state on the falling edge of TCK in it, as IEEE 1149.1 has it. test_mode
returns to 0, and a synchronized copy of the reset stops MBIST and clears its
status. The instruction, SCAN_CONFIG and the MBIST start are latched on the
falling edge of TCK in Update-IR or Update-DR.

Leaving test mode. The registers hold the last scan pattern when test_mode
falls. The controller synchronizes the fall, switches the clock back to clk
without waiting for an edge of scan_clk, and drives a core reset for 16 cycles,
timed by a shift register without reset so that a core reset at the exit cannot
cut it short. It keeps its ``test_mode`` output to the slices high until that reset has
reached every stage, and every SRAM enable is held off while it is high, so a
leftover pattern can never write the table or raise ``rsp_valid``.

MBIST start. Update-DR of MBIST_CONTROL toggles a register in the TAP, and the
sequencer detects the toggle through a synchronizer, so a run starts on a pulse
and never on a level. A core reset during a run aborts it and cannot restart it,
and a start that the sequencer sees while the core is in reset is aborted too.
A TAP reset, by jtag_trst_n or in Test-Logic-Reset, clears the toggle. It falls
at the same TCK edge as the TAP reset level, which reaches the sequencer one
cycle ahead of it, so the change never starts a run. The TAP state keeps its
4-bit code through synthesis, in which every value is a state, so five TCK
cycles with TMS high reach Test-Logic-Reset from any power-up value.

Mode changes
------------

Every change of mode is made through the TAP, with the core clock running.

.. list-table::
   :header-rows: 1

   * - Change
     - How
     - What the core sees
   * - func to shift
     - SCAN_CONFIG with test_mode = 1, scan_en high, scan_clk parked low until
       the TAP's Update-DR has passed
     - the controller synchronizes test_mode, masks the clk branch, passes
       scan_clk and then lets scan_en reach the registers; SRAM enables are off
   * - shift to capture
     - scan_en low for at least 8 clk cycles, scan_clk parked
     - the synchronized fall of scan_en starts one or two clk pulses about 3 to
       4 cycles later
   * - capture to shift
     - scan_en high, then scan_clk
     - scan_clk is passed again
   * - shift or capture to func
     - SCAN_CONFIG with test_mode = 0, or a TAP reset
     - scan_en stops reaching the registers, the clock returns to clk, a
       16-cycle core reset clears the scan pattern, and the controller's
       test_mode output keeps the SRAMs off until then; the request port opens
       once that reset has passed the fan-out
   * - func to mbist
     - Update-DR of MBIST_CONTROL with bit 0 set
     - the request port closes, the pipeline drains for 128 cycles, the march
       runs
   * - mbist to func
     - the run ends, a core reset aborts it, or a TAP reset stops it
     - the request port opens again; the table must be rewritten

Entering test mode with scan_clk running can leave the scan branch's clock gate
metastable, so keep scan_clk parked until test_mode is set.

Test
----

Scan. Each slice has 16 chains, stitched in placement order after placement,
each ending in a lockup latch where it leaves the slice's clock tree. The top
joins three slice chains and an equal share of its own scan flops into each of
32 chains, with a lockup latch wherever a chain passes from one clock tree to
another. A top chain runs from scan_in through its three slice chains, each
closed by the slice's own latch, and then through its top flops, so it never
passes from the top's tree into a slice and needs no latch of its own. The
longest chain is within 2% of the shortest at both levels. The scan ports are
declared in the RTL and tied off there; the flow swaps flip-flops for scan
flip-flops before placement and stitches after it.

Chain ends. Top chain c ends on bit 64 + c of the request register
(``u_request.request[64 + c]``), whose output drives ``scan_out[c]`` through
buffers alone, so every scan_out is launched by a top flop on the rising edge.
These 32 bits load from the westmost ``req_data`` pins, but placement spreads
them along the band with the decoder that they feed, so they are not always
the flops nearest the test pins. The rule names the registers instead of taking
whichever flops stand westmost, because those change from one placement to
the next, and the shift-mode crossing entry of the sign-off configuration
lists exactly these 32 bits. Stitching fails if one of them is missing or is
not a scan flop, or if after repair a scan_out is driven by anything but its
own chain's bit. The path from each of them to its scan_out is timed against
the 4 ns port budget in the shift mode.

MBIST. The sequencer at the top runs March C- with a checkerboard background and
its inverse on all SRAMs at once. It broadcasts an enable, a read, a write, an
8-bit address and the data polarity to the slices, registered once at the top
and once in each slice. Each slice compares its own reads one cycle later and
keeps a sticky fail bit and the first failing address for each of its macros, so
that failures in several macros of one slice in one cycle are all kept. The run
takes 2 x 10 x 256 = 5,120 cycles of operations, plus 128 cycles of drain and a
few cycles of flush. Each SRAM is enabled once for each march operation, so 5,120
times in a run, and never in the drain or the flush.

.. list-table:: Slice MBIST ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``mbist_en``
     - in
     - 1
     - the sequencer owns the SRAMs
   * - ``mbist_clear``
     - in
     - 1
     - clear the records
   * - ``mbist_we``, ``mbist_re``
     - in
     - 1 each
     - write or read at ``mbist_addr`` in every macro
   * - ``mbist_addr``
     - in
     - 8
     - word address
   * - ``mbist_inv``
     - in
     - 1
     - 1 for the inverse of the checkerboard, for writes and expected data
   * - ``mbist_fail``
     - out
     - 9
     - sticky fail bit of each macro
   * - ``mbist_fail_addr``
     - out
     - 72
     - first failing address of each macro, 8 bits each, macro 0 lowest

Floorplan
---------

The slice outline follows from the synthesized cell and macro area, sized so that cells and
macros fill 53% of the core. Its long east edge faces the spine. Each trie level
owns one column of three SRAMs (node bank 0, result memory, node bank 1, north
to south), mirrored so that their pins face the spine edge. Level A's column is
on the far (west) edge, level B's and level C's follow towards the spine, and
each level's logic fills the channel east of its own column. The walk enters at
the spine edge, crosses to level A and folds back east one level at a time. The walk pins sit at the centre of the spine edge in the spine's pin
order, and the test pins on the south edge. Slices use M1 to M6.

The top places two columns of three slices on either side of a 12 um spine, the
east column mirrored. Slices in a column are at most 12 um apart. The walk runs
north up the west column, crosses at the north end and runs south down the east
column. The spine holds the spine registers, the clock controller and the MBIST
sequencer; a band about 40 um tall below the slices holds the request decoder,
the RPF check, the result formatter and the TAP (at its west end). Request and
result buses are on the south edge, test pins on the west edge. The top uses
M1 to M7, and M8 and M9 carry the power mesh from bumps on a 50 um pitch. The die
size follows from the slice outline and is derived by the floorplan script.

The TAP is held beside the JTAG pins during global placement, so that TDO and
its enable reach their pins without long-wire repeaters. Its fence takes the
TAP's registers, except the status bits that capture the MBIST records and stand
beside their slices, every register that drives a test output, and the gates
that feed those registers or lie between them and the ports. Gates that also
feed the record bits, such as the shift and capture enables, stay outside it, so
that their buffer trees do not stretch from the TAP to every slice. The fence is
a square that these cells fill to 20%, centred on the JTAG pins and kept at
least 2.16 um clear of the core's west and south edges, which leaves a channel
for the port buffers and for repair. Placement fails if a TAP register stands
outside the fence after legalization. The registers that end the top chains
(``u_request.request[64+c]``) are not fenced, and stand where placement puts
the request register.

Track budget
------------

The spine is the only channel in which the walk buses reach the slices' walk
pins, and it is 11.97 um wide, so its vertical tracks (M3, M5 and M7) bound
the top. Every cut across the spine between the band and the north row's walk
pins carries two walk buses of 162 bits, one climbing the west column's hops
and one coming down the east column's, so 324 tracks. Inside a row's pin band
the incoming and outgoing buses of both slices overlap. The MBIST broadcast
(13 bits), test_mode, scan_en, the six slice resets, the core clock, the scan
chains through the spine registers and the local nets of the clock controller
and MBIST sequencer come on top. Over a slice only M7 is open, since the
slice abstract blocks M1 to M6. The gaps between slices run east and west on
M2, M4 and M6 and carry the MBIST broadcast, the test controls and scan chains
to each slice's south edge and the records to their capture registers.

The global router counts tracks in cells of 0.57 um. ``top_layers.tcl`` takes
away M3 20%, M4 to M6 10% and M7 5% of each cell's tracks, and the router
rounds what is left down to whole tracks, so a cell of 16 M3 tracks keeps 12,
one of 12 M5 tracks keeps 10 and one of 9 M7 tracks keeps 8. The M7 straps and
the via stacks below them hold a further 76 of the spine's vertical tracks.
The table gives the spine's narrowest cut on the release build's global route
(R27, ``build/mfib/6_groute.odb``), at y = 273.6 um, the south end of the
control fence and inside the pin band of slices 1 and 4. Needed is the routes
that cross the cut.

.. list-table:: Spine, narrowest cut of the global route (R27)
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks
     - Held by supply
     - Reserved
     - Needed
     - Free
   * - M3
     - 0.036
     - 333
     - 32
     - 81
     - 216
     - 4 (1.2%)
   * - M5
     - 0.048
     - 249
     - 24
     - 42
     - 167
     - 16 (6.4%)
   * - M7
     - 0.064
     - 187
     - 20
     - 21
     - 130
     - 16 (8.6%)
   * - total
     -
     - 769
     - 76
     - 144
     - 513
     - 36 (4.7%)

512 nets cross that cut: 349 walk bits, 18 clock nets and 145 others, of
which 122 have a pin inside the control fence. The other regions, counted the
same way at their own narrowest cuts, are far from their limits:

.. list-table:: Narrowest cut of each region, all open layers (R27)
   :header-rows: 1

   * - Region
     - Layers
     - Tracks
     - Needed
     - Free
   * - spine
     - M3, M5, M7
     - 769
     - 513
     - 4.7%
   * - gaps between slices (the worst of four)
     - M2, M4, M6
     - 677
     - 119
     - 37.4%
   * - over the slices
     - M7
     - 3,162
     - 32
     - 76.1%
   * - band
     - M3, M5, M7
     - 13,913
     - 831
     - 64.7%
   * - band
     - M2, M4, M6
     - 2,559
     - 409
     - 36.1%

Late changes need free tracks of their own. The ECO routes its nets again with
every other wire held, on M4 to M7 and under the same adjustments, so it finds
room only where the first route left some. The largest ECO so far routed 40
nets again (run R24, 32 in func and 8 in shift), which is 9% of the 436 M5 and
M7 tracks of the spine's narrowest cut. A region must therefore keep 10% of the tracks free at
every cut on M4 to M7, counted after the adjustments.

``make track-budget`` measures this with ``scripts/track_budget.py``, which
reads the global router's capacity and usage of every cell and the guides
from the global-route database, and the wires from the detailed-route
database when it is there. It writes ``runs/track_budget.txt`` and fails when
the narrowest cut of a region falls below the reserve. On the build of run
R27 it fails at the spine: 6.9% is free on M5 and M7 at y = 273.6 um, and 14
of the spine's 901 cuts, from y = 271.9 to 279.3 um, stay below 10%. The gaps
keep at least 55.6%, the band 63.6% and the slices 27.3% (the router itself
halves M7 over a slice). On the release build (R28) the spine has 8.0% free at
the same cut (y = 273.6 um), and 11 of its 901 cuts stay below 10%, so the
check still fails there; ``runs/track_budget.txt`` holds R28's figures. ``make track-budget-fault`` fills the gap between
slices 0 and 1 to its capacity and must see the check fail there.

The detailed route of the same build left two M6 violations at the spine
edge of slices 0 and 1, so it was measured on ``7_route_failed.odb``, the
database that the route-fix stage takes. Its wires leave 20.2% of the M5 and
M7 tracks free at the spine's narrowest cut (y = 278.2 um: 304 wires and 44
tracks under the straps, of 436), because the detailed router is not held to
the adjustments. Every other region keeps at least 64.1% on M4 to M7. The
ECO's own global route, however, applies the adjustments again to what is
left.

The adjustments cannot make the missing room. They already hold 144 of the
spine's 769 tracks at the cut, and the global route needed 32 extra
iterations to clear its overflow. Lowering them gives the tracks to the
routes, and raising M5 and M7 by the 14 tracks that the reserve lacks pushes
routes to M3, which has 4 free. The channel limit of 12 um rules out a wider
spine. The room has to come from the demand at the cut, where 122 of the
145 nets beside the walk buses belong to the control fence, which stands
inside the pin band of slices 1 and 4.

Clock tree
----------

The core clock enters at the ``clk`` pin on the south edge and climbs the
spine to the clock controller at its centre. The controller's clock gate and
select pass it to one tree, which feeds the band's and spine's registers
directly and each slice through its ``clk`` pin. Inside a slice the slice's own
tree adds about 210 ps at SS (mean 209.8 ps, 170.3 to 222.6 ps, in its slow
clock report). The flat skew limit of 100 ps covers both levels, so the
slices' pins, each slice's own spread of 52 ps and the top's leaves all share
it.

The table gives the latency of each part at SS on sign-off's parasitics of
run R27's routed top (``7_route_fix.odb``), traced from the ``clk`` port to
the slices' pins.

.. list-table:: Core clock latency at SS (R27)
   :header-rows: 1

   * - Part
     - Cells
     - Arrival at its end (ps)
     - Share (ps)
   * - port to the controller, 273 um up the spine
     - three repeaters and the root buffer
     - 163.0
     - 163.0
   * - controller
     - clock gate and select (ICG, OR2)
     - 339.2
     - 176.2
   * - controller to the slices' pins
     - three buffer levels, wires up to 100 um
     - 526.7 to 571.3
     - 188 to 232
   * - inside a slice
     - the slice's own tree
     - about 740 to 780 (register mean)
     - 210

The core clock thus reaches the registers about 750 ps after the pin, 80% of
the period. Only the part after the last buffer that two registers share costs
margin, since sign-off's 5% OCV is taken back on the common part (clock
reconvergence pessimism removal). The tree branches to the slices and to the
top's leaves at ``clkbuf_0_core_clk``, 392 ps after the pin. A path between a
slice register and a top flop therefore has about 355 ps of clock on each side
that is not shared, and OCV costs it 0.05 x (355 + 365), about 36 ps of setup
at SS, and about 19 ps of hold at FF, where the latencies are about half. A
path inside a slice shares all but the slice's own last levels and loses under
6 ps.

The budget for the top's path from the pin to the slices' pins is therefore
set by what it costs after the branch point, not by its length:

- Port to controller and controller: 340 ps at most, all of it shared. It
  costs no margin, but every ps of it counts twice against the 943 ps period
  on the setup check of the ports' registers, whose budgets are taken against
  the mean clock arrival.
- Controller to the slices' pins: 190 ps at most, with the six pins within
  10 ps of each other on sign-off's parasitics. The branch to the slices
  should leave the top's leaves as late as it can, so that this part is shared
  by as many paths as possible.
- The top's leaves: their flops within the window that the slices' registers
  leave of the 100 ps limit, less 10 ps.

The trunk from the controller to the slices' pins runs up to 200 um of wire
in the spine, beside the walk buses. The tree stage estimates those wires at
M5's resistance, and the routed wires came out about 35 ps faster than that
estimate on sign-off's parasitics (R27). The tree stage delays the slices next
to the controller (slices 1 and 4) with a buffer at their pins to match the
far ones, so the routed slices 1 and 4 arrived 18 to 37 ps after the others
and the slices' registers alone spread over 97 ps. The tree stage now judges
the flat window and the port registers again on a global route of its own,
and the ECO resizes the two delay buffers on sign-off's parasitics before it
judges the window. A trunk built to the budget above, on M7 with a
non-default rule of double width and spacing and one buffer a slice row,
would remove both corrections. A trunk of double width has not been built
into the flow, since it would take more of the spine's tracks, which the
track budget above shows are short at the row of slices 1 and 4; the trunk
that the flow builds (below) keeps the root's rule of double spacing.

The misreading comes from the layers of the last trunk nets, not from the
estimate itself. A net that reaches a slice's clock pin counts as a leaf to
the global router, so it takes the signal layers, and the 96 um legs to the
far row can run on M5 or M7. The tree stage's own global route and the
global-route stage chose differently on R30's databases (north leg M5 and
south leg M7 in the former, the reverse in the latter), which accounts for
the 26 ps and 17 ps that the tree stage was off. With a buffer at every
slice pin the trunk nets count as clock nets, and with the clock layers set
to M6 and M7 every leg is on M7 in both routes. Run R33 tried that as a patch:
the six pins came within 8.3 ps of each other on sign-off's parasitics, and
the ECO resized no pin buffer and hung no flop. Flat timing then missed hold
by 1.8 ps at FF on a path from a slice into a spine flop that the window
rule had moved in earlier builds (walk_out[52] of slice 5 into spine[1024]),
which sign-off, reading the slice through its timing view, put at +14.2 ps.
The flow now has R33's trunk (a buffer at every slice pin, clock nets on M6
and M7, the branch nets on the root's rule, the pin buffers sized on the
tree stage's global route), and the ECO repairs hold to 25 ps on the paths
that the slices launch, the global-route stage's margin for them, against 5
ps on the others. On R33's database that pass added 9 hold buffers, one in
front of each spine flop under 25 ps (R34). Release 1.0.3 (R35) is built
that way: on its database before the ECO, flat skew is 77.1 ps at SS and
flat hold misses by 1.8 ps at FF on the same path into spine[1024], so the
global route's 25 ps on slice-launched paths is not yet enough to leave the
ECO only residue; the ECO's pass mends it.

A new hold buffer's pin can be reachable only across a held wire. The ECO's
routing step then routes again, in its next attempt, each held signal net
that the router's own markers name; keeping the marker's box clear instead
left the same M2 short in four attempts (R34). The router does not apply
every rule of its checker to held wires, so the checker finds markers
between routed and held wires that the router left. Such a marker is kept
clear in the next attempt where its place (its box grown by 0.1 um) covers
no routed net's pin on the pin's layer or the one above, where the router
must reach the pin; where it does, the held signal net that it names is
routed again instead. Keeping every marker clear put keep-outs over the
routed nets' own pins (R39); routing again every held net that a marker
names left, in the route-fix of R40's first invocation, the same marker
against a clock net in three attempts, since a keep-out over a pin was
dropped and nothing else changed. A marker over
a pin against a clock or supply net, a cell or a slice is listed as not
mended. An attempt is made only when it has a new keep-out or a new net to
route, since otherwise it would repeat the one before; the step makes up to
eight attempts (R40: the route-fix in two, the ECO's 93 nets in five).

The ECO's new wires load the nets beside them, which the parasitics that it
repaired on cannot show: in R40 four walk-out nets that it did not touch,
from slices 0 and 3 to spine registers, gained 5 to 10 fF beside its wires,
and the final report read 321 to 340 ps of slew at their D pins against the
320 ps limit. The ECO therefore runs a second round, the same repair
sessions and few-net routing on sign-off's parasitics of the first round's
routed database, and the fill takes the second round's database. In R41
the second round buffered those four nets and three more within its 5%
margin and routed 17 nets in three attempts, and the final report had no
slew violation in any mode.

Power grid
----------

The specification allows 1.9% of static drop on each supply at the top and
0.5% inside the slice, whose own grid ends in M6 pins. At the 247.5 mW that
run R08 measured at TT, the die draws about 354 mA, or about 3 uA for each um2
of the die. The top's grid must bring that current from the M9 straps, which
are its supply pins, down to the slices' M6 pins and the band's rails.

Nearly all of the current is drawn under the slices, where M7 straps on a
10.8 um pitch for each net carry it from the M6 pins to the nearest M8 strap of
their net. A strap that collects a uniform current j along its length and is
fed at both ends a distance L apart drops j R L^2 / 8, with R its resistance per
um. Over a slice j is about 36 uA for each um of strap (3.3 uA/um2 across
10.8 um), and a 0.544 um strap has about 0.7 ohm/um. With the M8 straps 50 um
apart for each net, as in run R08, the M7 run alone drops about 8 mV, more than
half of the 13.3 mV that the top may lose. The M8 straps are therefore 2.0 um
wide (their widest) on a 5.4 um pitch for each net, which brings the M7 run
under 0.1 mV, and each M8 strap carries its 5.4 um strip's current at most
25 um to an M9 strap of its net. The M9 straps, 2.0 um wide, stay under the
bump columns on a 50 um pitch for each net, and the band's M2 rails reach an M7
strap within 5.4 um. M7 stays as it was, so the spine keeps its vertical
tracks for the walk.

Every via above M5 has a cut pitch that keeps its cuts 45 nm apart, as the
rules want: 0.078 um from M2 to M7, from M6 to M7 over the slices and from M7
to M8, and 0.114 um from M8 to M9.

With this grid rebuilt on the routed top of run R08, sign-off's drop analysis
gave 1.25% on VDD and 1.46% on VSS (8.8 and 10.3 mV, against 3.49% and 4.26%
with the old grid), fed over the M9 straps (run R11).
