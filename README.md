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

The pictures are the routed top of run R18 (216.6 x 556.2 um; the slices are
shown as their abstracts, the walk buses fill the spine, and the M7 wires
over the two lower slices carry the scan inputs and the status register's
shift path) and the routed slice of runs R14 and R18 (101.2 x 164.2 um, the
same layout), drawn by `flow/scripts/image.tcl` from the final databases of
those runs.

**Status: release 1.0 is not made; the top is not signed off.**

- Both levels were built from an empty build folder by make and signed off
  by `make signoff` (run R18, figures from commit d32ee0c; see its record for
  the commits at which each stage ran).
- `mfib_slice` gives **SIGNOFF PASS** (R18: 29 checks pass, five not
  applicable), byte for byte the layout of R14.
- `mfib` gives SIGNOFF FAIL in R18. Setup and hold are met in every mode at
  SS and FF in sign-off, and equivalence, LVS, IR drop, DRC (no judged
  marker, 247 of 1,232 windows), the gate-level runs, coverage and mutants
  pass. It misses the slew limit on 6 pins (508 ps worst, the scan inputs to
  the chains of slices 1 and 2, which cross slice 0 unbuffered). Four checks
  failed only on bookkeeping that R18 made stale: pending rows for slack and
  clock slew that nothing failed under (removed since), one chain-end
  register missing from the list of shift-mode crossings (added since), and
  the top's row of `runs/signoff.csv`, which was R08's (recorded again from
  R18). Run again on the same database, slack, clocks and crossings pass.
  Every miss is in `signoff/pending`.
- The project's flat timing meets setup in every mode and misses hold by
  2.7 ps at FF (a walk_out hop that the slice's view reads as +3.8 ps) and by
  5.5 ps in shift; so does the hold-area check, which asks for flat hold.
- The ECO stage, run on R18's routed top (R19), removed the slew misses and
  routed clean, but its detailed route reran the whole die and left one scan
  hop at -10.2 ps hold at FF in the flow's report; it is not part of R18 and
  was not signed off.
- Run R20 fixed the causes of R18's slew misses in the top's flow (the
  slices' open margin strips, a slew repair on the global routes) and raised
  the hold margins; its detailed route did not converge (2 violations after
  57 iterations). See `runs/r20_top_margins.rst`.
- Run R22 rebuilt both levels from an empty build folder on a new build
  machine (`runs/r22_top_rebuild.rst`):
  - `mfib_slice`: **SIGNOFF PASS** again (29 checks; setup +10.8 ps, hold
    +5.7 ps), and with `--release`; on this machine the slice is not byte for
    byte R14's (1,736 hold cells, R14 1,742).
  - The TAP loads Test-Logic-Reset after five TMS-high TCK edges from a TMS
    history (see RTL below); bench, coverage and mutants pass at the top, and
    the four-state start-up with TMS alone passes on the synthesized top.
  - The top's hold margins are narrowed to where sign-off lost them: 30 ps
    only on the scan-enable paths in shift, 25 ps only on the paths that the
    slices and ports launch at global route, 15 ps elsewhere. R20's margins
    took 1,668 buffers in shift, and on this build 1,081 at global route,
    whose rerouting broke setup by 432 ps; now 144 and 38.
  - The top's detailed route, now bounded at 30 iterations, left one M6
    spacing violation at slice 1's spine-edge corner (net8182). A route-fix
    stage (`make top-route-fix`, `TOP_ROUTE_FIX=1`), meant to route the named
    nets again on their kept guides, reworked the whole die and held 154
    violations (M1 and M2 spacing) over three iterations; it was stopped and
    does not work as written. No R22 top reached GDS by make.
  - Sign-off's slack, electrical and clocks checks, run alone on that
    one-violation database (not a sign-off run): setup and hold met in every
    mode and corner (setup +108.8 ps, hold +1.9 ps), the scan-input slew misses
    gone; 3 pins over the slew limit (339 ps, an INVx1 77 um from its flop)
    and one clock pin at 162.5 ps slew (a leaf 150 um long from the tree
    stage) are open. On the same database the project's flat timing passes
    in every mode (hold +3.4 ps at FF, +16.5 ps at SS in shift, where R18
    missed by 2.7 and 5.5 ps), skew is 96.5 ps and hold cells are 5.03%.
- R18 stays the top's best full sign-off run. The committed flow is R22's;
  on R22's machine its top route left one violation, where `make signoff`
  stops, and the route-fix stage did not clear it.
- No release is made.

## RTL

The RTL was frozen at commit d7e0ba3. Two changes followed, each for a failing
check:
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

## Targets and results

Figures of both levels come from run R18: both levels built by make from an
empty build folder, `make signoff` at commit d32ee0c, the own checks on the
same databases. Runs are in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.0 | sign-off bench, R18 |
| latency | at most 112 cycles (three levels a slice) | 106 | sign-off bench, R18 |
| MBIST through the TAP | under 20,000 core cycles | 5,345 (TAP polling included) | sign-off bench and `make mbist-gate`, R18 |
| slice timing, extracted, four modes | met at SS and FF | setup +7.7 ps SS, hold +6.3 ps FF | R18 (as R14) |
| top timing, extracted, four modes | met at SS and FF | setup +34.5 ps SS, hold +0.5 ps (sign-off's worst over all modes and corners) | R18 |
| flat timing across both levels | met in every mode | setup +7.7 ps SS; hold -2.7 ps FF, -5.5 ps SS in shift | `make flat-timing`, R18 |
| core-clock skew across the hierarchy | 100 ps | 87.0 ps at SS, 53.5 ps at FF (22,053 register clock pins) | `make skew`, R18 |
| hold buffers | under 10% of cell area | 4.96% of the whole design (slice 5.07%, top 4.00%); flat hold not met | `make hold-area`, R18 |
| SLVT cells | at most 25% | 7.54% of 111,191 standard cells | `make slvt`, R18 |
| static IR drop | 0.5% slice, 1.9% top | slice 0.247% VDD, 0.284% VSS; top 1.33% VDD, 1.47% VSS | R18 |
| slew | 320 ps | slice met; top 6 pins over at SS, 508 ps worst | R18 |
| scan chains | 16 per slice, 32 at the top, within 2% | slice 213 to 214 (0.47%), top 686 to 687 (0.15%) | `make chain-balance`, R18 |
| die area | slice at most 16,613 um2, top at most 120,470 um2 | 16,612 um2 and 120,470 um2 | R18 |
| cells | about 172,000; slice at most 56,000 | 111,191 standard cells placed in all, 13,756 a slice at synthesis | R18 |
| coverage | 90% of lines and branches | 100% and 100% (top 432 lines, 207 branches) | R18 |
| mutants caught | 85% of all, 70% of control | slice 28 of 30, 19 of 20; top 29 of 30, 19 of 20; each survivor proved to change no response (`make mutant-proofs`) | R21 |
| DRC, LVS | clean | slice: 0 DRC (38 of 187 windows), LVS pass; top: LVS pass, no judged DRC marker (247 of 1,232 windows) | R18 |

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

Closed:
- `mfib_slice`: SIGNOFF PASS from an empty build folder (R17, R18), the same
  layout as R14.
- Top global route: M7 over the slices now counts for the global router,
  each slice's MBIST records are captured beside it, and tie cells stand by
  their loads; the top routes with no overflow and no detailed-routing
  violation (R17, R18). The analysis is in `runs/r17_top_routing.rst`.
- Top timing in sign-off: setup and hold met in every mode at SS and FF (R18).
- Top power grid: IR drop 1.33% and 1.47% against 1.9% (R18), grid derived
  in `doc/plan.rst` (power grid).
- Equivalence of the top: the RTL carries the scan links, and equiv and rtl
  prove every register (R16, R18).
- The scan enable: the capture bound derived from the controller's cycle
  count in `doc/constraints.rst` (scan enable at the capture), a planned tree
  with one branch a slice and one for the band, and the scan clock
  distributed as a clock from its pin; shift setup +229.7 ps (R18).
- Every mode in the flow: a repair session in each mode after the clock tree
  and a final report in each mode and corner that fails on any miss. OpenSTA
  cannot hold the four modes in one session with these constraints (R12).
- Clock trees: spread 52.7 ps at SS and 57.7 ps at FF at the tree stage, flat
  skew 87.0 ps and 53.5 ps (R18).
- Rebuilds keyed on the content of each stage's inputs (`make keys`); the
  slice rebuilt from an empty folder equals R14 byte for byte (R17).
- Test work: shift simulation, MBIST through the TAP, at-speed capture
  through the controller against the RTL (`make capture-gate`), MBIST failure
  reporting with planted faults decoded by `doc/test/mbist.json`
  (`make mbist-faults`), and a proof that TMS alone resets the TAP within five
  TCK cycles from every state (`make tap-reset-proof`) pass on the final
  netlists of R18; the test team's descriptions in `doc/test/` and the
  integration notes in `doc/integration.rst` (`make test-docs`).
- The placement stage's tie-cell check passes on the placed top and fails
  when one tie stands 40 um from its load (`make tie-check-fault`, R20).
- Mutant survivors (R21): the bench now counts each SRAM's enabled cycles
  and reads the MBIST status across a core reset, which catches four of the
  nine survivors of R18. The other five (slice 22, 28 and 105, top 19 and
  105) are proved by `make mutant-proofs` to change no response, and
  `make mutant-proofs-fault` shows the same harnesses failing on seven
  non-equivalent cases. Slice 22 and 28 still change `rsp_data` while
  `rsp_valid` is low, so the check keeps counting them.

Open, each in `signoff/pending` with its figure:
- Top slew: 6 pins over 320 ps at SS (508 ps worst) on the scan inputs that
  cross slice 0 in R18's full run. R22's flow closes the slices' margin strips
  and repairs slew on the global routes; sign-off's electrical check on R22's
  one-violation database finds 3 pins over (339 ps worst at
  `spine[51]$_DFF_P_/D`, driven by an INVx1 77 um away in the band).
- Top clock slew: in R22 (same checks, same database) one clock pin at
  162.5 ps against 60 ps, `spine[809]$_SDFF_PP0_/CLK`, which the clock-tree
  stage hung on a leaf buffer 150 um away. R18 passed the clock checks.
- Top detailed routing: R22's route left one M6 spacing violation; the
  route-fix stage, tried once, left 154 (M1 and M2 spacing markers not
  located) and does not work as written.
- Flat hold: -2.7 ps at FF on a walk_out hop (+3.8 ps through the slice's
  view) and -5.5 ps at SS in shift on one scan-enable pin; the hold-area check
  fails with it (R18). R22's flow keeps 25 ps on the slices' launches and
  30 ps on the scan-enable paths, and on R22's one-violation database flat
  timing and hold area pass; no final database has shown it.
- The four-state start-up with TMS alone (`xprop`): fixed in the RTL (R22);
  it passes on the synthesized top and on the netlist of R22's one-violation
  database (the same cells as a final one), with the TAP proof and the
  top's shift simulation; no final database exists to run it on.
- The hand-off package: `make handoff` needs the flow's final report of the
  top, which R18's slew pins fail and which R22 did not reach; the package of
  R16 was the last one built.
- Release 1.0 is not made.
- The slice and top stage scripts still repeat each other (pins, placement,
  scan, routing stages); they were not merged into one script a stage.
- R22's shift-mode repair prints its "repaired" summary with its hold
  exception in place, so that line's hold figure covers the SE pins and
  ports only.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, in order: `signoff lock`; the model self-test; `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the slice flow through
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
while the top routed beside it.

`make signoff` builds both levels to GDS (each stage only when its key
changed), then runs `signoff run` at each level, the project's own checks
(`make own-checks`) and the hand-off package (`make handoff`, written to
`build/handoff` and described in `doc/integration.rst`) side by side, with
each step's log and exit status in `build/signoff`, and fails if any step
did. In run R18 a build folder that started empty was filled by make at
commits 08209d0 (the slice), e150753, 29995fd and 92426b1 (the top), and
`make signoff` at d32ee0c found every stage current: both sign-offs and the
own checks ran; the hand-off failed because the top's final report shows the
slew pins.

Detailed routing of the top stops after 30 iterations; if violations are
left it writes `7_route_failed.odb` and its report and fails. `make
top-route-fix` then routes again, on their kept global guides, the nets that
the report names, and fails if any violation is left; with `TOP_ROUTE_FIX=1`
the fill and everything after it take its database (`make signoff
TOP_ROUTE_FIX=1` runs `top-route` first and goes on if it left its failed
database). Tried once, in R22, it reworked the whole die and held 154
violations over three iterations; it does not work as written.

The top's stages after detailed route: `make top-eco TOP_ECO=1` repairs slew,
setup and hold in every mode on sign-off's parasitics of a run on the routed
database (copied to `build/mfib/eco_parasitics`), one mode a session, and
routes the changed nets again; the fill and everything after it then take the
ECO's database. It was tried on R08's top (R13) and, by its scripts, on R18's
(R19); no ECO'd database is part of a result here.
`make top-report` times every mode at SS and FF on the extracted top, one
session each, and fails on any miss.

Other targets: `make slice-final` and `make top-final` (each level to GDS),
`make slice-views` (the slice's Liberty views from its routed database, one
corner a session), `make images`, and each own check alone: `shift-sim-all`,
`mbist-gate`, `mbist-faults`, `capture-gate`, `tap-reset-proof`, `xprop`,
`flat-timing`, `skew`, `hold-area`, `slvt`, `chain-balance`, `clock-rule`,
`check-scan-paths`, `check-final-slice`, `check-final-top`, `mutant-proofs`
(4 minutes, not in CI) and `mutant-proofs-fault`. Build output goes to `build/`, which is best made a link to a
cache folder.

Tools that the project needs, all installed on the build machine:
- `signoff` 1.6 (1.6d used in R18), the project's sign-off command
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`)
  with the ASAP7 platform
- Yosys with `read_slang`, KLayout, and SymbiYosys (`sby`) for
  `make mutant-proofs`
- Verilator, Icarus Verilog and OpenSTA (`sta`)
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
| files | the stage's scripts, the constraints it reads, the RTL and configuration for synthesis, the pin order | the same, and the keys of the slice stages whose views, chains, clock reports and GDS it reads (the files themselves when they come from another build folder), and the sign-off SPEF files in `eco_parasitics` for the ECO |
| stage before | its key | its key |

On every run `scripts/stage_key.sh` computes each key again and rewrites the
file only when the list differs, so the key's date moves only with its
content. A stage output depends on its key, and on the output of the stage
before only by order. A change to `flow/scripts/route.tcl` thus reruns
routing and every stage after it, which includes the slice views and so the
whole top. A change to `constraints/mfib_slice` reruns placement and the
stages after it and keeps synthesis through scan insertion. Synthesis does
not read the constraints, since mapping takes its clock period from the
configuration. With `TOP_ECO=1` the fill is keyed on the ECO's key instead
of the route's, so switching it reruns the fill and the stages after it.
Note that the thread counts are part of the key: a build made with
`SLICE_THREADS=4` is not reused by a run with the default of 8.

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
