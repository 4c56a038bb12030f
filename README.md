# kokand-mfib

kokand-mfib is the multicast (S,G) route lookup engine of one forwarding
pipeline of a router ASIC. Every core-clock cycle it takes one request, walks a
16-level tree-bitmap trie for the (S,G) pair in the request's VRF, checks the
ingress interface against the RPF interfaces of the winning entry, and returns
the result in request order 106 cycles later. Configuration packets share the
bus to write or read one table word. The block carries its production test:
scan, March C- memory BIST on all SRAMs, and an IEEE 1149.1 TAP. It is built in
ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, as a top (`mfib`) and six
copies of one hardened slice (`mfib_slice`) of three trie levels and nine
fakeram_256x64 SRAMs each.

<img src="doc/images/mfib_routed.png" alt="mfib routed: six slices in two columns, the spine between them, the band below" width="150"> <img src="doc/images/mfib_slice_routed.png" alt="mfib_slice routed: three SRAM columns with the logic between them" width="250">

The pictures are the routed top and slice of run R41 (216.6 x 556.2 um and
101.2 x 164.2 um; the slices are shown as their abstracts, the walk buses
fill the spine, and the M7 wires over the slices carry the scan inputs),
drawn by `flow/scripts/image.tcl` from R41's final databases; the slice's
equals release 1.0.3's, and so does its picture.

**Status: the RTL and scan flow on main carry four repairs made after
release 1.0.3 (below, RTL), each with a test that fails on the design
before it, and their layout is signed off. Run R41 ran `make signoff
SIGNOFF_ARGS=--record SDF_JOBS=8 SDF_TIMEOUT=5400` at commit 6032980 (the
RTL of 59006cb) in a fresh clone with an empty build folder, and every step
passed in one invocation of 10,124 s: SIGNOFF PASS at `mfib_slice` (28
checks) and at `mfib` (29 checks; setup +108.0 ps SS, hold +7.6 ps FF,
248.44 mW), the own checks, the timed capture check with all eight patterns
at SS and FF, and the hand-off step with its 13 descriptions equal to the
ones that `make test-docs` wrote from the same databases
(`runs/r41_four_repairs_signed_off.rst`). The two variables ran the timed
capture check's eight runs side by side and raised their time-out; the
longest took 1,270 s, under the default 3,600 s. The descriptions in
`doc/test` and `doc/integration_power.rst`, the pictures, the targets table
below and both rows of `runs/signoff.csv` are R41's. R41 is not a release
build: its sign-off runs wrote the record rather than comparing with it.
On R41's databases, `make signoff-slice signoff-top` with `--release` then
passed against that record: SIGNOFF PASS at `mfib_slice` (29 checks) and at
`mfib` (30 checks), record 20 of 20 at each.**
Commits after 6032980 change documents and records only. CI on a clean
clone of 6032980 passed 13 of 13 steps in 1,192 s, and on one of f2ec9d0
(these records) in 1,136 s.

**Release 1.0.3, commit feb1aa5, is the last release. Run R35 ran the
default `make signoff` at that commit, in a fresh clone with an empty build
folder, and every step passed in one invocation of 8,340 s: both levels
built, SIGNOFF PASS under the release bars (`--release`) at `mfib_slice`
(29 checks) and at `mfib` (30, record 20 of 20), the own checks, the timed
capture check with all eight patterns at SS and FF, and the hand-off package
with all 13 descriptions equal to the committed ones.** Its RTL has the four
faults that the repairs mend (`runs/r35_release_1_0_3.rst`).

## RTL

The RTL was frozen at commit d7e0ba3. Four changes followed, each for a
failing check:
- The top RTL carries the scan links through the slices (top chain c enters
  at `scan_in[c]` and runs through slice chains 3c to 3c+2, 16 a slice in walk
  order), so that stitching adds only the top's own flops. Its reasons were the
  equivalence reports of run R09, which counted the slices' scan inputs as
  differing macro inputs because the RTL tied them low, and the slice's
  gate-level `test_exit` run, which passes since (R14).
- The TAP keeps its last four TMS samples and loads Test-Logic-Reset on the
  fifth TCK edge with TMS high (commit 9e7a614, top only). Five such edges
  reach Test-Logic-Reset from every state of the diagram, so no transition
  from a known state changes; the four-state start-up of the gate netlist
  with TMS alone (`make xprop`), which failed in R10, R16 and R18 because an
  unknown state code stays unknown in four-state gates, passes on the
  synthesized top (R22). See `runs/r22_top_rebuild.rst`.
- Three faults were mended together and the design laid out again (run R37,
  `runs/r37_scan_enable_tap_edges.rst`). Every SE pin, at the top and in the
  slices, hangs on `u_scan_enable_gate`, which passes `scan_en` only while the
  clock controller's `scan_allow` register is high (test mode, from one cycle
  after the last `clk` edge at entry to the first edge after test mode ends),
  so `scan_en` acts on no register outside test mode. The TAP latches the
  instruction, SCAN_CONFIG and the MBIST start on the falling edge of TCK in
  Update-IR and Update-DR, and acts on a TAP reset on the falling edge in
  Test-Logic-Reset, as IEEE 1149.1 has it. The MBIST sequencer sets aborted
  for a start that it sees while the core is in reset, so every start ends in
  done or aborted. Each fault has a test that fails on the design before the
  mend (commit 8e77de4): bench runs `tap_edges` and `mbist_reset_start`, and
  `make scan-enable-gate` on the stitched netlists.
- The clock controller times the exit reset with a 15-stage shift register
  of `test_exit` that has no reset (commit 59006cb), so a core reset in test
  mode or at its exit no longer shortens it: the core reset and the slices'
  `test_mode` hold until edge 19 of the exit whatever `rst_n` does, and the
  request port opens after both resets. A binary count whose load comes
  ahead of its `rst_n` clear would stay unknown after power-up in four-state
  gates; the shift register flushes within 15 cycles, and `make xprop` passes
  on the synthesized top. The bench run `test_exit` leaves test mode 15 times
  in traffic with `rst_n` low about the update and inside the exit reset;
  11 of its first 12 cases fail on the controller before the mend.
  R41 laid out the four repairs together and signed them off
  (`runs/r41_four_repairs_signed_off.rst`).

## Targets and results

These are the figures of run R41 (commit 6032980, the RTL of 59006cb with
the four repairs): sign-off at both levels with `--record`, the flow's final
report, the own checks, the timed capture check and the hand-off step, all
on the same databases. Both rows of `runs/signoff.csv` were written by
R41's `--record` runs. Release 1.0.3's figures are in
`runs/r35_release_1_0_3.rst`. Runs are in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.0 | sign-off bench, R41 |
| latency | at most 112 cycles (three levels a slice) | 106 | sign-off bench, R41 |
| MBIST through the TAP | under 20,000 core cycles | 5,345 (TAP polling included) | sign-off bench and `make mbist-gate`, R41 |
| slice timing, extracted, four modes | met at SS and FF | setup +12.1 ps SS, hold +5.1 ps FF | R41 |
| top timing, extracted, four modes | met at SS and FF | setup +108.0 ps SS, hold +7.6 ps FF (sign-off's worst over all modes and corners) | R41 |
| flat timing across both levels | met in every mode | setup +12.2 ps SS, hold +5.1 ps FF (every mode), every net annotated | `make flat-timing`, R41 |
| core-clock skew across the hierarchy | 100 ps | 81.9 ps at SS, 47.6 ps at FF (22,053 register clock pins) | `make skew`, R41 |
| hold buffers | under 10% of cell area | 5.16% of the whole design | `make hold-area`, R41 |
| SLVT cells | at most 25% | 7.32% of 111,396 standard cells | `make slvt`, R41 |
| static IR drop | 0.5% slice, 1.9% top | slice 0.286%, top 1.47% (VSS; VDD 1.26%) (the worse rail, static) | R41 |
| power | | top 248.4 mW with its six slices, slice 39.9 mW (sign-off's estimate) | R41 |
| slew | 320 ps | met at both levels (sign-off's electrical check) | R41 |
| clock slew and port-register skew | sign-off's clock limits | met at both levels (sign-off's clocks check) | R41 |
| scan chains | 16 per slice, 32 at the top, within 2% | slice 213 to 214 (0.47%), top 686 to 687 (0.15%) | `make chain-balance`, R41 |
| die area | slice at most 16,613 um2, top at most 120,470 um2 | 16,612 um2 and 120,470 um2 | R41 |
| cells | about 172,000; slice at most 56,000 | 111,396 standard cells placed in all, 13,756 a slice at synthesis | R41 |
| coverage | 90% of lines and branches | 100% and 100% | R41 |
| mutants caught | 85% of all, 70% of control | slice 28 of 30, 19 of 20; top 29 of 30, 19 of 20; each survivor proved to change no response (`make mutant-proofs`, R21, in CI) | R41 |
| DRC | no class of error beyond a stock block's | sampled: 0 judged markers in 247 of the top's 1,232 windows and in 38 of the slice's 187 (301,596 and 18,489 markers in 19 and 14 rules that stock blocks break too are not judged); the rest of each die was not run | R41 |
| LVS | clean | the GDS's metal and vias traced to the cells' pins at both levels (the kit has no LVS deck) | R41 |

The cell count is about two thirds of the specification's estimate. The choice
of LEVELS = 3, the counts and the reason are in `runs/r01_first_synthesis.rst`.

## Outline at RTL freeze

At 53% utilization the slice rests on 2,181.2 um2 of standard cells (the
synthesized 1,931.9 um2 with every flop priced as its scan twin) and 6,320.2
um2 of SRAMs (nine fakeram_256x64), which need 16,040 um2 of core. With the
SRAM columns' height as the floor, the core is 99.036 x 162.000 um (16,043.8
um2) and the die 101.196 x 164.160 um (16,612.3 um2). The top die follows:
216.594 x 556.200 um (120,469.6 um2), with two columns of three slices, 10.8 um
between the slices of a column and an 11.97 um spine, a 39.96 um band below,
and a 1.08 um margin. The record is in `runs/r06_slice_signoff.rst`.

## What is closed and what is open

Closed in release 1.0.1 (R28, and R29 at the same stage inputs):
- `mfib_slice` and `mfib`: SIGNOFF PASS with `--record` and with
  `--release`, each in a run of its own, on the databases that the own checks,
  the timed capture check and the hand-off package pass.
- The default `make signoff` from an empty folder passes end to end in one
  invocation (R29, 10,764 s): both levels built, both signed off with the
  release bars against the committed record, the own checks, the timed
  capture check with all eight patterns at SS and FF, and the hand-off step
  with all 13 descriptions equal to the committed ones.
- Two builds from empty folders on one machine (R28 and R29) gave byte-equal
  final DEF and netlists at both levels, SPEF equal but for its date line,
  GDS equal by `strmcmp` (their headers' dates differ), and equal reports.
- The release machinery. `make signoff` with no variables builds the
  released configuration (the ECO on, the route-fix chosen by itself), signs
  both levels off with the release bars, and runs the own checks, the timed
  capture check and the hand-off package. A later target with no variables
  keeps the final databases: after `make handoff` and `make images` in R28
  both were byte-equal to those before. The fill refuses to fill one
  configuration over another's final database.
- Repeatable stages. `optimize_mirroring` is no longer run (it broke ties by
  memory address); it shortened the slice's placed wire estimate by 0.8%, and
  the routed slice has 0.13% more wire than R25's. Four slice builds from
  empty folders (R27 twice, R28, R29) gave byte-equal stage databases up to
  the tree stage and equal final DEF, netlist, views and reports (the SPEF
  equal but for its date line), and R29's top equals R28's (above).
- Descriptions. Each names its generator and its inputs' content (a database
  by its DEF), not their dates, and the hand-off step compares them line for
  line with the committed ones and names what differs (`make
  test-docs-faults` shows it failing on a changed chain position). The
  committed descriptions and `runs/signoff.csv` (both rows) of release 1.0.1
  are R28's.
- Placement. Cells that a diverged global placement leaves far from their
  pins are moved back before legalization (R27: a request-hash cell 200 um
  away, setup -119 ps at global route; R28: +58.4 ps).
- The tree stage removes buffers without load and judges the flat skew window
  and the port registers on a global route of its own; in R28 it found
  nothing to move. The ECO hung no flop by the window rule and no port
  register; it resized the delay buffers of slices 1 and 4 (see Open).
- Routing. The route-fix keeps a supply net's wires and routes the signal net
  beside it. A marker of the router's checker counts when a check of its own
  box finds it again, and any such marker fails the route-fix and the ECO's
  routing; both ended with 0 in R28. The ECO's setup repair swaps no pins,
  which left M1/M2 shorts in R27's ECO database.
- Chain ends. Stitching ends top chain c on `u_request.request[64+c]`, and
  the shift-mode crossing entry names those 32 registers and the qualified
  entry the slices' MBIST record pins; sign-off's crossings check passes with
  them.
- The timed capture check (`make capture-sdf`, routed delays in Icarus): all
  eight patterns at SS and at FF pass, in eight runs of two or three patterns
  (each carries the lookups with two pulses), the longest 1,483 s against the
  3,600 s time-out; every run compares the chains with the RTL (43,914 or
  65,871 bits).
- The four-state bench samples the core's outputs a quarter period after the
  falling edge of `clk` and TDO halfway to the rising edge of TCK, so no result
  depends on the order of events within a time step; it passes on the RTL and
  the gate netlists (R28).
- Own checks on R28's final netlists and parasitics, as listed in the table
  above, and the mutant proofs (R21, in CI).

Closed in release 1.0.2 (R32, at 9ba8cd5; first built as R30):
- The default `make signoff` from an empty folder at the release commit
  passes end to end in one invocation (R32, 6,116 s), with the release bars
  at both levels, the own checks, the timed capture check with all eight
  patterns at SS and FF (eight runs, all passing) and the hand-off step.
- Stage keys are written through a rename. In R31 the four steps that `make
  signoff` runs side by side raced on one key record, and the top's sign-off
  stopped before it ran; `make stage-key-race` (a CI step) runs eight updates
  of one key side by side, and `make stage-key-race-fault` shows it failing
  with the keys copied in place.
- Three builds of the flow (R30 from copies of R28's slice and floorplan, R31
  and R32 from empty folders) gave byte-equal final DEF and netlists at both
  levels and equal final, ECO and tree-stage reports.
- The TAP beside its pins. Placement fences the TAP's registers (the record
  bits aside), the drivers of `jtag_tdo` and `jtag_tdo_en` and the gates that
  feed them in a square beside the JTAG pins (plan, Floorplan), and fails if
  a TAP register ends outside it. The 29 registers stand 3.9 to 12.4 um from
  the west edge, and TDO's path from its flop to the port fell from 291.3 to
  79.2 ps at global route, with no long-wire repeater (two in release
  1.0.1). The four-state bench passes on the gate netlist.
- Leaf choices within 40 um. The tree stage and the ECO hang a flop on a leaf
  net within 40 um of it (60 um only if none is that near); the ECO's
  far-leaf rule found nothing to move.
- The descriptions in `doc/test` and both rows of `runs/signoff.csv` come
  from R30's databases, which equal R32's. The pictures were drawn by `make
  images` on R32's databases, and the top's `6_final.odb` was byte-equal
  before and after.

Closed in release 1.0.3 (R35, at feb1aa5; first built as R34):
- The default `make signoff` from an empty folder at the release commit
  passes end to end in one invocation (R35, 8,340 s), with the release bars
  at both levels, the own checks, the timed capture check with all eight
  patterns at SS and FF (eight runs, all passing, the longest 1,501 s) and
  the hand-off step with all 13 descriptions equal to the committed ones.
- The ECO hangs no flop. The tree stage puts a buffer at every slice clock
  pin, clock nets take M6 and M7 and the pin buffers are sized on the tree
  stage's global route (plan, Clock tree). On sign-off's parasitics of the
  database before the ECO the slice pins arrive at a mean of 539.2 ps at SS,
  the ECO hangs no top flop by its window rule and no port register (all 159
  within 37.7 ps, 4% of the period, of their mean), and resizes no pin
  buffer. Flat skew is 77.1 ps at SS and 52.1 ps at FF, on the database
  before the ECO as on the final one (release 1.0.2: 87.3 ps, with 12 flops
  hung by the ECO).
- The ECO repairs hold to 25 ps on slice-launched paths, as the global-route
  stage does: on R35 it added 9 hold buffers in front of spine flops and
  resized 3 cells, and flat hold at FF passes (+5.1 ps func, +5.0 ps shift).
  Its exception check is seen to fail on a copy of the script that leaves
  the top's registers excepted (`runs/r34_trunk_in_flow.rst`).
- The ECO's routing routes again a held signal net that the router's own
  markers name; in R34 and R35 it ended with 0 markers found again on the
  die, in its third attempt.
- Two builds of one flow (R34 in three invocations, R35 from empty) gave
  byte-equal final DEF and netlists at both levels and equal ECO and final
  reports; the descriptions in `doc/test` and `doc` (commit 263b9cf, from
  R34's databases) are therefore R35's. The pictures were drawn by `make
  images` on R35's databases, and both `6_final.odb` were byte-equal before
  and after.

Closed on main after release 1.0.3 (R41, at 6032980):
- The four repairs (RTL of 59006cb) laid out from an empty folder and signed
  off: SIGNOFF PASS at both levels in all four modes, the own checks, the
  timed capture check with all eight patterns at SS and FF, and the
  hand-off step, in one invocation of `make signoff` (R41, 10,124 s). The
  descriptions, pictures and both rows of `runs/signoff.csv` are R41's.
- The ECO's second round mends what the first round's new wires do to the
  nets beside them: in R40 four walk-out nets that the ECO did not touch
  read 321 to 340 ps of slew in the final report; R41's second round
  buffered them on sign-off's parasitics of the first round's database,
  and its final report has 0 slew violations in every mode.
- Few-net routing converges on R41's layout: the route-fix in 2 attempts,
  the ECO's 93 nets in 5 and the second round's 17 in 3, each ending with
  0 markers found again on the die.

Open:
- R41 is not a release: its sign-off runs wrote the record
  (`--record`); the `--release` runs that passed against it took R41's
  databases, and no default `make signoff` (`--release`) has been run from
  an empty folder at a commit with the four repairs.
- The top's detailed route is slow and does not converge. Its iterations
  are bounded at the 10th (`flow/scripts/top_route.tcl`, 11 passes): in
  R39 they took 7,120 s and left 19 violations (R41: the same counts pass
  for pass, in 2,856 s on a faster machine), all at x 102.0 to 102.4 um,
  the spine-side edges of slices 0 and 1 (the slice's edge is at 102.276
  um), on M3 to M6, the class of R22's 1 and R37's 8. R38 ran the same
  global route with the bound at 30 and its counts were equal pass for
  pass to the 11th; its passes after that took about three hours more for
  19 to 5. In the guide-tile passes one worker runs alone for 8 to 23
  minutes (a stack in R38's 12th pass: `FlexDRWorker::init`,
  `initMazeCost_connFig`). Why the router crowds the slices' edges there
  was not found.
- `flow/scripts/route.tcl` still holds the top's earlier route settings in
  its else branch, which is no longer run, and `flow/scripts/top_layers.tcl`
  names route.tcl for the top's layers: editing either changes the stage
  keys of the slice's route or the top's global route and builds them
  again, so both were left until the next such build.
- The ECO has more to do on the layout of R38 to R41 than on R37's: on
  sign-off's parasitics of the route-fixed database 29 spine registers'
  D pins (`spine[761]` to `spine[805]`, `spine[169]` to `spine[221]`, fed
  by slice outputs across the spine) exceed the 320 ps slew limit by up
  to 89 ps, which the global route's estimates did not show. The ECO
  added 38 buffers for them and 90 nets to route again (R37: 8 cells, 18
  nets), and in R41 its second round 7 more buffers. A third round is not
  run: the second round's own new wires are seen only by the final report
  (0 slew violations in R41). In both rounds the far-leaf rule hung
  `spine[971]`: 58 um from its leaf buffer, it went in the first round to
  a leaf net whose buffer stands 43 um from it, still over the 40 um rule,
  and the second round moved it to another, so two clock nets were routed
  again; why the first round chose that net was not looked into. R38's global-route wire is 11.5% longer than R37's for an 11-flop
  netlist change; the cause was not looked into.
- Routing a few nets again (route-fix and ECO) holds every other net as
  special wires, which the router does not check against all the rules
  that its checker applies (end-of-line and corner spacing in particular),
  so each attempt leaves markers of the checker for the next to keep clear
  or route again (plan, Clock tree). R41's ECO routing took five
  attempts (50, 17 and 12 markers after attempts 2 to 4); whether eight
  attempts suffice on another layout is not known. A checker marker over a
  routed net's pin against a clock or supply net, a cell or a slice is
  listed as not mended; if it stays, the routing fails.
- In R37 the ECO hung one top flop (`u_rpf_check.valid`, 40 um from its
  leaf buffer) and resized slice 1's clock-pin buffer, which release 1.0.3
  did not need.
- `scan_allow` is not timed in any mode (it is constant in each). Its margin
  at the mode changes, one `clk` period at entry and two at exit against the
  scan enable tree's delay, rests on the gate-level bench without delays
  and has not been measured on a routed database.
- Flat timing on the database before the ECO misses hold by 1.8 ps at FF at
  one endpoint (`spine[1024]`, from a walk_out bit of slice 5; every mode;
  setup and skew pass there). The global-route stage repairs slice-launched
  paths to 25 ps on its estimates; after detailed routing sign-off's
  parasitics read them 14.2 ps at FF through the slice's view, and flat
  timing about 16 ps worse again. The ECO's 25 ps pass mends it (R35,
  `runs/r35_release_1_0_3.rst`), so the ECO does more than mend residue.
  A trial with 30 ps on slice-launched paths at global
  route (R36, `runs/r36_slice_hold_margin.rst`, not in the flow) added 3
  hold buffers there, and its route-fix database passed flat timing in func
  and shift with hold +0.6 ps at FF, but its detailed route left 3
  violations, its ECO still added 11 cells (the slice's view reads these
  paths 16 ps better than flat timing) and routed them in four attempts,
  and sign-off and the other modes were not run. 25 ps on
  every path at global route took 1,081 hold buffers and broke the spine's
  routing in R22. The trunk has no non-default width of its own (it keeps the root's
  double spacing). The ECO keeps 5 ps on the paths that the top's own
  registers and the ports launch: 15 ps there changed 89 cells on R30's
  database, gave 182 nets to route again and failed on 3 M2 shorts in the
  band (R30).
- The spine's track budget fails: 8.0% of the M5 and M7 tracks free at its
  narrowest cut on R28's global route, against the 10% reserve (`make
  track-budget`, plan, Track budget); release 1.0.2 has 6.0%, and release
  1.0.3 (R35) 6.4% (13 of 901 cuts below; `runs/track_budget.txt`), while
  R35's detailed route leaves 21.3% free at the spine's narrowest cut. The
  room has to come
  from the control fence's nets at the row of slices 1 and 4. A trial that
  moved the control fence into the gap below the middle row passed the
  budget at global route (12.2% at the narrowest cut, every region passing),
  but the core clock reached the slices about 50 ps later and the tree stage
  hung 33 flops to keep the window; it was not routed and is not in the flow
  (`runs/r30_tap_fence.rst`, `runs/r30_control_fence.patch`).
- Trial patches kept outside the build and CI: `runs/r30_control_fence.patch`
  and `runs/r36_slice_hold_margin.patch` apply (`git apply --check`) at commits
  9ba8cd5, feb1aa5, 8e77de4, 7503160 and 9192700, and `runs/r33_trunk_layers.patch`
  at 9ba8cd5 only (its change has been in the flow since R34).
- The top's detailed route does not converge: R28 left 4 violations after 30
  iterations (three at slice 1's spine edge on M6, one against VSS on M3), and
  the route-fix cleared them. Release 1.0.2 (R30 to R32) left 1, an M6
  spacing against slice 0's abstract at its east edge, the same class, and
  so did R33. Release 1.0.3 (R34, R35) leaves 1, an M6 short of a signal
  net against slice 1's abstract at (102.26, 280.32) um, which the
  route-fix mends in one attempt.
- The router's checker, run over the whole die, still lists markers that a
  check of their own box does not find: on release 1.0.3 (R35) 72 on the
  final top (49 end-of-line keep-out, 52 in the spine) and 150 on the final
  slice (106 end-of-line keep-out, 27 metal spacing), 0 found again at
  either level (`make router-markers ROUTER_MARKERS_CONFIRM=1`); 92 on the
  final top of R28 and of R30. All lie on the checker's
  tile edges, and where they were looked at the layout has metal where they
  show a gap; the checker's own cause was not found in its code. The raw
  count is not 0, and `make router-markers` without the confirmation fails.
- DRC is sampled: sign-off's deck judged 247 of the top's 1,232 windows and 38
  of the slice's 187. Two more draws at the top (`--seed 2` and `--seed 3`,
  `--only drc`, on R28's databases) each judged another 247 windows with no
  marker (741 window runs in all; how far the draws overlap was not counted).
  On release 1.0.2's databases (R32) the same two draws (`--seed 2` and
  `--seed 3`, `--only drc`) each judged 247 windows with no judged marker
  (1,925 s and 1,968 s), again 741 window runs with the release's own draw;
  the overlap was not counted. On release 1.0.3's databases (R35) the same
  two draws each judged 247 windows with no judged marker (3,185 s and
  3,270 s on 3 cores each); the overlap was not counted.
  The rest of each die was not run, so
  "clean" is not claimed.
- Builds repeat on one machine at a fixed thread count (R28 and R29; R30 to
  R32; R34 and R35), but every such pair ran on one machine. R26's machine gave the
  top +102.7 ps from the same stage keys that gave +35.3 ps on two others; the
  cause was not found. The global placer's divergence and return to an
  earlier iteration (R27) makes the top's placement sensitive to small
  differences.
- The shift-mode repair prints its "repaired" summary with its hold
  exception in place, so that line's hold figure covers the SE pins and
  ports only.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, in order: `signoff lock`; the model self-test; the stage keys' race test
(`make stage-key-race`); `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the mutant proofs and
their fault run (`make mutant-proofs mutant-proofs-fault`); the slice flow through
detailed placement (ORFS synthesis, then the project's floorplan, pins, macros,
power grid, scan and placement stages, which fail on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply);
`signoff run --early` on the placed slice; the floorplan check of the slice; the
top through placement in `build/mfib_early` on the slice's early views (written
from its placed and stitched database), `--early` and its floorplan check. A
clean clone of commit 92c771d passed all ten steps in 1,840 s with 4 threads, and one of
commit b596ffc in 1,659 s; a clone of fd0701c passed in 1,247 s with 6 threads, and one of
f8557b6 (the top's placement with the record fences and the tie check) in 1,374 s,
and one of 779aa58 (R21's bench and proofs) in 1,861 s; on R22's build
machine a clone of fde4dba passed all ten steps in 2,297 s with 4 threads
while the top routed beside it; a clone of 3000b89 (R23's flow and
configuration) passed all ten steps in 1,646 s with 4 threads, and one of
6cb0802 (the ECO's parasitics as a make target, the tree-stage change) in
1,654 s beside the top's release run. With the mutant proofs added (twelve
steps), a clone of 96eb20b passed in 1,900 s and one of 356de4c in 2,543 s,
each with R24's build running beside it, and one of 97ce5cb (R25's ECO
and bench) in 1,830 s beside the slice's release run; a clone of 52c3644 (release 1.0.1)
passed all twelve in 1,098 s beside R28's DRC draws, and one of 9e20375
(R30's flow, whose top placement carries the TAP fence) in 1,363 s beside
R30's checks. With the stage keys' race test (thirteen steps), a clone of
9ba8cd5 (release 1.0.2) passed all thirteen in 932 s beside R33's sign-off,
and one of feb1aa5 (release 1.0.3) in 1,182 s beside R35's slice build; a clone of 7503160 (the three repairs and their tests) passed all thirteen in 2,371 s with an empty HOME, beside R37's detailed route. A clone of 6032980 (R41's flow) passed all thirteen in 1,192 s with an
empty HOME, beside R41's slice build.

`make signoff` builds the released design: both levels to GDS (each stage
only when its key changed), the top's route-fix where detailed routing needs
it and its ECO. The slice's `signoff run` starts as soon as the slice is
built and runs beside the top's build on 3 cores
(`SIGNOFF_SLICE_BESIDE_CORES`). Once the top is built, the top's `signoff
run`, the project's own checks (`make own-checks`), the timed capture check
(`make capture-sdf`) and the hand-off package (`make handoff`, written to
`build/handoff` and described in `doc/integration.rst`) run side by side,
with each step's log and exit status in `build/signoff` and the time at which
each ended in `build/signoff/times.txt`. If the build fails, none of them
runs. The target fails if any step did. Both sign-off runs apply the release
bars (`SIGNOFF_ARGS=--release`), which compare the figures with
`runs/signoff.csv`. The command writes that record only in a run of its own:
after a change that moves the figures, run `make signoff-record` on the
built databases (or `make signoff SIGNOFF_ARGS=--record`), commit
`runs/signoff.csv`, and sign off again. The slice runs at 8 threads and the
top at 12 (`SLICE_THREADS`, `TOP_THREADS`), and the two sign-off runs take 6
and 8 cores (`SIGNOFF_CORES`, `SIGNOFF_TOP_CORES`).

The hand-off step generates the test and integration descriptions from the
databases that it packs, puts those in the package, and compares them line
for line with the committed ones in `doc/` and `doc/test/`. Each description
names its generator and the SHA-256 of its inputs' content (a database by the
DEF written with it), not their dates, so an equal build writes equal files.
On a difference the step fails and names the file, what it describes (the
scan chains, the pins, the MBIST map, the constraints or the power grid) and
the first line that differs; after a new layout, run `make test-docs` and
commit its output.

Detailed routing of the top (`flow/scripts/top_route.tcl`) stops after 10
iterations; if violations are left it writes `7_route_failed.odb` and its report and fails. `make
top-route-fix` then routes again the nets that the report names, alone, with
every other net's wires held where they stand (`flow/scripts/top_eco_route.tcl`:
the other nets become special wires in a DEF copy, the named nets are routed
there and their wiring is written back through the wire encoder). A supply
net named in the report keeps its wires, and the signal net beside it is
routed again. It then runs the detailed router's checker over the whole die,
checks each marker again in a box of its own (the whole-die run reports
markers at its tile edges that are not in the layout), and fails on any
marker found again. A checker's marker on a routed net is kept clear in the
next of up to eight attempts where its box, grown by 0.1 um, covers no
routed net's pin on the pin's layer or the one above; where it does, the
held signal net that it names is routed again instead, and a router's
marker that names a held signal net routes that net again. An attempt that
would repeat the one before (no new keep-out, no new net) is not made. With `TOP_ROUTE_FIX=1` the ECO, or else the fill, takes its
database. `make signoff` sets it by itself: when detailed routing fails and
leaves a failed database newer than the route stage's key, that database is
taken as the route stage's result (not routed again) and the route-fix stage
runs; the choice is written to `build/mfib/route_fix.choice`, which later
targets read. The ECO is on by default (`TOP_ECO=1`). The fill records the
database it filled and refuses to fill another one over the final database,
so a later target run with other settings stops instead of replacing the
built design; remove `build/mfib/6_final.odb` to build it again.

`make top-eco` repairs slew, load, setup and hold in every mode on
sign-off's parasitics of the database before it, one mode a session (slew
margin 5%, hold margin 5 ps, then 25 ps on the paths that the slices launch,
no pin swaps), hangs a top flop more than 40 um from its leaf
clock buffer on a leaf net within 40 um (60 um if none is that near), legalizes only new and resized cells, and
routes the changed nets again in the same way as the route-fix. Its
parasitics come from `make top-eco-parasitics`, which make runs first: the
database before the ECO is filled in `build/mfib/eco_input` and sign-off's
parasitics check runs on it there (`-D final=build/mfib/eco_input`); the two
SPEF files, with their date lines blanked, go to `build/mfib/eco_parasitics`.
The fill and everything after it then take the ECO's database. Run R23 made
its parasitics by hand in the same way, before this rule existed; the rule,
run on the same database afterwards, gave the same SPEF files apart from the
date line (`runs/r23_top_eco.rst`). In its first mode the ECO first
resizes the tree stage's buffers at the slices' clock pins (or removes one,
joining the pin to the buffer's input net) to bring each slice nearest the
mean of the six (R27; with a buffer at every pin since R34, the mean of all
six pins is the target). It also hangs
each register on the core clock's port paths that stands more than 4% of the
period from their mean arrival at SS on the leaf net within 60 um whose flops
arrive nearest that mean (R24). Before that, each top flop whose arrival
lies outside the flat skew window is hung on the nearest leaf net within 60
um whose flops arrive within 15 ps of the slices' mean (six at most to a
net). The window is 10 ps inside the 100 ps limit and is computed from the
slices' clock pins and the slice's slow clock report. After these moves,
each buffer whose output net has no load is removed (R25). When its repair
changes no net, the ECO's database is its input.
The ECO then runs a second round (`make top-eco2`, folder `build/mfib/eco2`):
the same repair sessions and routing on sign-off's parasitics of the first
round's routed database, since the first round's new wires load the nets
beside them; the fill takes its database (`7_eco2.odb`), which is the first
round's when it changes no net. Its report is `build/mfib/reports/7_eco2.txt`.
`make top-report` times every mode at SS and FF on the extracted top, one
session each, and fails on any miss.

Other targets: `make slice-final` and `make top-final` (each level to GDS),
`make slice-views` (the slice's Liberty views from its routed database, one
corner a session), `make images`, and each own check alone: `shift-sim-all`,
`mbist-gate`, `mbist-faults`, `capture-gate`, `tap-reset-proof`, `xprop`,
`flat-timing`, `skew`, `hold-area`, `slvt`, `chain-balance`, `clock-rule`,
`check-scan-paths`, `check-final-slice`, `check-final-top`,
`scan-enable-gate` with `scan-enable-gate-fault` (the bench's gate-only run
`scan_enable` on the netlists, and the same on a top netlist whose scan
enable gate is swapped for a buffer), `mutant-proofs`
(4 minutes, in CI) and `mutant-proofs-fault`, `capture-sdf` (all eight
patterns at SS and FF in eight runs of two patterns, four at a time,
`SDF_JOBS`) with `capture-sdf-fault`, `track-budget` with
`track-budget-fault` (the spine's and gaps' free tracks at global route,
plan, Track budget; not among the own checks, since it fails, see Open), and
`test-docs-faults` (each description generator and the hand-off comparison
on a bad input), `router-markers` with `router-markers-fault` (the router's
checker over each final database; `ROUTER_MARKERS_CONFIRM=1` counts only the
markers that a check of their own box finds again), and `signoff-record`. Build output goes to `build/`, which is best made a link to
a cache folder.

Tools that the project needs, all installed on the build machine:
- `signoff` 1.6 (1.6d used in R22 to R25), the project's sign-off command
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`)
  with the ASAP7 platform
- Yosys with `read_slang`, KLayout, and SymbiYosys (`sby`) for
  `make mutant-proofs`
- Verilator, Icarus Verilog with `iverilog-vpi` and a C compiler (for the
  timed capture check's VPI task), and OpenSTA (`sta`)
- Python 3.11, standard library only

## How rebuilds are decided

Make runs a flow stage again when the content of its inputs changed, not when
a file date did. A fresh checkout over a kept `build/` folder therefore runs
no stage that the folder already holds. Each stage output has a key file in
the `keys` folder of its build folder (for example
`build/mfib_slice/keys/7_place.odb.key`). The key lists the settings that
change the stage's result and the SHA-256 of each input:

| Part of the key | Slice | Top |
|---|---|---|
| settings | `FLOW_HOME`, `SLICE_SDC`, `SLICE_THREADS` | `FLOW_HOME`, `TOP_SDC`, `TOP_THREADS`, `TOP_VIEWS`, `TOP_DONT_USE`, `SLICE_CHAINS`, `TOP_SLICE_BUILD`, and `ECO_MODES` for the ECO |
| files | the stage's scripts and `flow/scripts/level.tcl`, the constraints it reads, the RTL and configuration for synthesis, the pin order | the same, and the keys of the slice stages whose views, chains, clock reports and GDS it reads (the files themselves when they come from another build folder), and the sign-off SPEF files in `eco_parasitics` for the ECO |
| stage before | its key | its key |

On every run `scripts/stage_key.sh` computes each key again and rewrites the
file only when the list differs, so the key's date moves only with its
content. A stage output depends on its key, and on the output of the stage
before only by order. Each stage is one script for both levels, which
sources `flow/scripts/level.tcl` and takes the level from `FLOW_LEVEL`, so a
change to `flow/scripts/route.tcl` reruns routing at both levels and every
stage after it, which includes the slice views and so the whole top. A change to `constraints/mfib_slice` reruns placement and the
stages after it and keeps synthesis through scan insertion. Synthesis does
not read the constraints, since mapping takes its clock period from the
configuration. With `TOP_ECO=1` (the default) the fill is keyed on the ECO's key, and
with `TOP_ECO=0` on the route's; the fill refuses to replace a final
database that it filled from the other.
Note that the thread counts are part of the key: a build made with
`SLICE_THREADS=4` is not reused by a run with the slice's default of 8, nor
a top built at 8 threads (R23 and before) by one with the top's default of
12.

Run `make keys` to see each stage of the slice, the top and the early top as
current, missing, or to be run again, with the inputs that changed since its
output was built. `make -n TARGET` shows the same stages; the key updates are
its only commands that run. If you undo a change before building, the key
returns to the inputs of the existing output, and the stage is current again.

The keys do not cover the tools, the platform files under `$FLOW_HOME`, the
file that the constraints source from the sign-off installation, or a change
to a make recipe. After such a change, remove the stage's output to run it
again. A build folder made before the keys existed has no record of its
inputs, so its first run rebuilds every stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mfib_pkg.sv` holds LEVELS and every field position |
| `tb/` | testbench and the SRAM's behavioural model with planted faults |
| `model/` | reference model, table builder, self-test, vector generator |
| `tests/cases/` | generated vectors; `tests/faults/` bad inputs for the project's own checks |
| `constraints/` | SDC for each mode at each level |
| `flow/` | ORFS settings, the project's Tcl stages, pin-order files, make rules |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks; `scripts/handoff/` generates the test team's descriptions and the hand-off package; `mbist_decode.py` decodes an MBIST status with the test description |
| `doc/` | plan, interface, design review, constraints, integration notes (`doc/integration.rst`); `doc/test/` holds the scan, MBIST, pin-order and constraint descriptions for the chip's test team (generated by `make test-docs`) and `doc/test/mbist.json`, the machine-readable MBIST description |
| `runs/` | table of runs and a record of each run that decided something |
