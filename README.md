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

The pictures are the routed top and slice of run R26 (216.6 x 556.2 um and
101.2 x 164.2 um; the slices are shown as their abstracts, the walk buses fill
the spine, and the M7 wires over the slices carry the scan inputs), drawn by
`flow/scripts/image.tcl` from the final
databases.

**Run R26 (`runs/r26_merged_stages.rst`):** with one script a stage for both levels (commit 2cf0dc7), `make signoff` from an empty build folder gave SIGNOFF PASS at `mfib_slice` and `mfib` (`--record`), and the own checks passed. Its final DEF, netlists and SPEF equal those of a build of eff21fd from an empty folder on the same machine, which also passed. The top's figures there are setup +102.7 ps at SS, hold +7.0 ps at FF and 248.4 mW (in `runs/signoff.csv`); the slice's are +10.8 ps and +5.7 ps. `signoff run --release` and the hand-off package were not run on R26's databases, so the release figures below are still R25's. The test descriptions and pictures are R26's.

**Status: release 1.0. Both levels are signed off in run R25: SIGNOFF PASS at `mfib_slice` and at `mfib`, each also with `--release`, on the databases that the own checks pass. Its figures come from commit c7fd358 (the design and flow of c505c23; later commits change only records, descriptions and this file).**

- Run R25 (`runs/r25_skew_eco.rst`) took R24's build folder, whose stages up
  to the top's route-fix had been built from an empty folder at 45c9eca, and
  ran `make signoff TOP_ECO=1 TOP_ROUTE_FIX=1 SIGNOFF_TOP_ARGS=--record` at
  c505c23. By their keys, only the top's ECO and the stages after it ran.
  - The ECO now hangs each top flop outside the flat skew window on a nearby
    leaf net near the slices' mean (57 flops from five late leaf nets), and
    removes buffers whose output net has no load (the repeater `wire6522`,
    its tree buffer and two emptied leaf buffers). The four-state bench
    judges the TAP and response outputs once their time step has settled.
  - `mfib_slice`: **SIGNOFF PASS** (29 checks; setup +7.7 ps at SS, hold
    +6.3 ps at FF, IR drop 0.284%), the same figures as R24. At c7fd358
    `signoff run signoff/mfib_slice.toml --release` on the same database
    also gave **SIGNOFF PASS** (29 checks, record among them).
  - `mfib`, in `make signoff`: 28 checks passed, and `levels` failed only
    because the pending row `mfib:levels` had nothing left under it. The
    slice's own run had judged its GDS. Setup +35.3 ps at SS, hold +6.7 ps at
    FF in every mode, and power 248.9 mW with the slices.
  - With every pending row removed (c7fd358), the top's sign-off ran again
    on the same databases. With `--record` it gave **SIGNOFF PASS** (29
    checks), and with `--release` it gave **SIGNOFF PASS** (30 checks,
    record among them), each with its own `--out`. DRC judged no marker in
    247 of the die's 1,232 windows (3,927 s), IR drop was 1.47% on VSS, and
    `levels` found the slice's own run on its GDS.
  - Own checks on the same databases all pass. They are the shift, MBIST
    (5,345 cycles), MBIST-fault and zero-delay capture simulations, the TAP
    proof, xprop on the RTL and the gate netlists, flat timing (setup +7.6 ps
    at SS, hold +6.3 ps at FF, no net without parasitics), skew (73.1 ps at
    SS, 51.2 ps at FF), hold area (5.03%), SLVT (7.51%), chain balance, the
    controller rule, and the scan-path and floorplan checks.
  - The timed capture check (`make capture-sdf`, routed delays at SS and
    FF) passed on R25's databases: two patterns a corner, 43,914 bits each.
  - After `make test-docs` had generated the descriptions from R25's top,
    the hand-off package was built (40 files).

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

Figures come from run R25: both levels' sign-off and the own checks by `make
signoff` at c505c23, and the top's sign-off again at c7fd358, on the
databases of R24's build folder (built from an empty folder at 45c9eca) with
the top's ECO and the stages after it run again at c505c23. Runs are in
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.0 | sign-off bench, R25 |
| latency | at most 112 cycles (three levels a slice) | 106 | sign-off bench, R25 |
| MBIST through the TAP | under 20,000 core cycles | 5,345 (TAP polling included) | sign-off bench and `make mbist-gate`, R25 |
| slice timing, extracted, four modes | met at SS and FF | setup +7.7 ps SS, hold +6.3 ps FF | R25 |
| top timing, extracted, four modes | met at SS and FF | setup +35.3 ps SS, hold +6.7 ps FF (sign-off's worst over all modes and corners) | R25 |
| flat timing across both levels | met in every mode | setup +7.6 ps SS, hold +6.3 ps FF, every net annotated | `make flat-timing`, R25 |
| core-clock skew across the hierarchy | 100 ps | 73.1 ps at SS, 51.2 ps at FF (22,053 register clock pins) | `make skew`, R25 |
| hold buffers | under 10% of cell area | 5.03% of the whole design (slice 5.07%, top 4.71%) | `make hold-area`, R25 |
| SLVT cells | at most 25% | 7.51% of 111,446 standard cells | `make slvt`, R25 |
| static IR drop | 0.5% slice, 1.9% top | slice 0.284%, top 1.47% (VSS; VDD 1.34%) (the worse rail, static) | R25 |
| power | | top 248.9 mW with its six slices, slice 39.9 mW (sign-off's estimate) | R25 |
| slew | 320 ps | met at both levels (sign-off's electrical check) | R25 |
| clock slew and port-register skew | sign-off's clock limits | met at both levels (sign-off's clocks check) | R25 |
| scan chains | 16 per slice, 32 at the top, within 2% | slice 213 to 214 (0.47%), top 686 to 687 (0.15%) | `make chain-balance`, R25 |
| die area | slice at most 16,613 um2, top at most 120,470 um2 | 16,612 um2 and 120,470 um2 | R25 |
| cells | about 172,000; slice at most 56,000 | 111,446 standard cells placed in all, 13,756 a slice at synthesis | R25 |
| coverage | 90% of lines and branches | 100% and 100% | R25 |
| mutants caught | 85% of all, 70% of control | slice 28 of 30, 19 of 20; top 29 of 30, 19 of 20; each survivor proved to change no response (`make mutant-proofs`, R21, in CI) | R25 |
| DRC, LVS | clean | top: 0 judged markers in 247 of 1,232 windows (300,555 markers in 19 rules that stock blocks break too are not judged); LVS by tracing metal to the cells' pins (the kit has no LVS deck); slice: pass | R25 |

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
- `mfib_slice`: SIGNOFF PASS (R25), also with `--release`, on the database
  built from an empty folder in R24.
- `mfib`: SIGNOFF PASS (R25), also with `--release`.
- Building from an empty folder: `make signoff` filled an empty build folder
  in R24, choosing the route-fix stage by itself when detailed routing left
  violations. In R25 it ran again over that folder and, by the keys, only the
  top's ECO and the stages after it ran.
- Top routing: R24's detailed route left two violations and the route-fix
  stage cleared them, judged by the detailed router's checker over the whole
  die. R25's ECO routed its 27 nets with every other wire held.
- Flat skew (73.1 ps at SS) and flat timing with every net annotated: the ECO
  moves top flops that the tree left outside the skew window and removes
  buffers that drive nothing (R25).
- The four-state start-up with TMS alone and with `jtag_trst_n`, on the RTL
  and the gate netlists (R25), and the TAP proof.
- Port registers: the ECO keeps the registers on the core clock's port paths
  within 4% of the period of their mean arrival on sign-off's parasitics.
- Flat hold, the power grid (IR drop against 1.9%), equivalence of the top
  with the scan links in its RTL, the scan enable's bound and tree, every
  mode in the flow and the content-keyed rebuilds, as in R23 (R25's figures
  are in the table above).
- Test work on the final netlists of R25: shift simulation through all 32
  chains, MBIST through the TAP, at-speed capture through the controller
  against the RTL (`make capture-gate`, zero-delay), MBIST failure reporting
  with planted faults decoded by `doc/test/mbist.json` (`make mbist-faults`);
  the test team's descriptions in `doc/test/` and the integration notes in
  `doc/integration.rst`, generated from R25's databases (`make test-docs`),
  and the hand-off package (`make handoff`, 40 files with their checksums).
- At-speed capture with the routed delays (`make capture-sdf`, Icarus with a
  VPI task that applies the SDF, SS and FF): passes on R25's databases,
  two patterns a corner (see Open for what it does not cover).
- Mutant survivors (R21): five survivors (slice 22, 28 and 105, top 19 and
  105) are proved by `make mutant-proofs` to change no response, and
  `make mutant-proofs-fault` shows the same harnesses failing on seven
  non-equivalent cases. Both run in CI.

Open:
- The release databases were not built from an empty folder at the release
  commit. R24 built every stage from an empty folder at 45c9eca, and R25 ran
  `make signoff` over that folder at c505c23. By their keys, the stages up
  to the top's route-fix had not changed since 45c9eca, so make kept them
  and ran only the top's ECO and the stages after it.
- The tree stage still balances the top's flops on placement estimates, and
  it leaves late leaf nets and emptied repeaters once the top is routed. It
  also balances the port registers with every other top flop, not among
  themselves. The ECO corrects all three on the routed database. A fix in
  the tree stage reruns the top's detailed route.
- The ECO times each flop that it hangs on a new leaf net as a pin at the
  net's driver, because the new wire has no parasitics in its session.
  Sign-off and the flat sessions extract those wires.
- In R24's placement the TAP's flops stand about 80 um east of the west edge,
  where the plan puts the TAP beside the test pins. The TDO path carries two
  long-wire repeaters as a result. The placement was not changed.
- `make signoff`'s hand-off step compares the committed descriptions with
  ones generated from the databases it built, so on a new layout it fails
  until `make test-docs` has been run and its output committed. In R25 it
  failed for that reason, and `make handoff` passed after the descriptions
  had been committed.
- The detailed router's own checker lists 99 markers in the routed top
  (mostly end-of-line keep-out on single nets) that the router's last
  iteration does not report. They stood before the route-fix and the ECO and
  after them. They were neither located in the GDS nor cleared, and sign-off's
  DRC, which judges a sample of windows, does not show them.
- Sign-off's DRC judges a sample of windows at the top, and markers in the
  rules that stock blocks break too are not judged. The rest of the die was
  not run.
- The timed capture check (`make capture-sdf`) is not among the own checks
  of `make signoff`, because it reads sign-off's SPEF, which `make signoff`
  writes beside it. It evaluates no setup or hold window, so a capture fails
  only where data crosses the clock edge itself, and it runs two of the eight
  patterns, without derate or uncertainty. A run of all eight on R25's
  databases was stopped by the script's 3,600 s simulation time-out after
  six captures, before any unload was compared, so it counts as a fail.
- The detailed placer's mirroring step breaks ties by memory address, so a
  stage can give a different database from the same inputs and thread count
  (one mirrored cell in the slice's placement in R26). In R26 the later
  stages converged to equal final databases.
- After `make signoff TOP_ECO=1`, a later target run without `TOP_ECO=1`
  refills the top from the routed database before the ECO (seen in R26).
- R26's databases have not been through `signoff run --release`, the timed
  capture check or the hand-off package.
- The shift-mode repair prints its "repaired" summary with its hold
  exception in place, so that line's hold figure covers the SE pins and
  ports only.
- The slice's clock-tree stage gave a different database on R22's machine
  than on this one from the same keys (one more cell mirrored in its last
  detailed placement), so a build repeats exactly only on the same machine
  type and thread count.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, in order: `signoff lock`; the model self-test; `signoff run --only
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
and bench) in 1,830 s beside the slice's release run.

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

Detailed routing of the top stops after 30 iterations; if violations are
left it writes `7_route_failed.odb` and its report and fails. `make
top-route-fix` then routes again the nets that the report names, alone, with
every other net's wires held where they stand (`flow/scripts/top_eco_route.tcl`:
the other nets become special wires in a DEF copy, the named nets are routed
there and their wiring is written back through the wire encoder). It runs the
detailed router's checker over the whole die before and after, and fails on a
marker that names a routed net or on more markers on the other nets than
before; a marker on a routed net is kept clear in the next of up to four
attempts. With `TOP_ROUTE_FIX=1` the ECO, or else the fill, takes its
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
margin 5%, hold margin 5 ps), hangs a top flop more than 40 um from its leaf
clock buffer on a nearer leaf net, legalizes only new and resized cells, and
routes the changed nets again in the same way as the route-fix. Its
parasitics come from `make top-eco-parasitics`, which make runs first: the
database before the ECO is filled in `build/mfib/eco_input` and sign-off's
parasitics check runs on it there (`-D final=build/mfib/eco_input`); the two
SPEF files, with their date lines blanked, go to `build/mfib/eco_parasitics`.
The fill and everything after it then take the ECO's database. Run R23 made
its parasitics by hand in the same way, before this rule existed; the rule,
run on the same database afterwards, gave the same SPEF files apart from the
date line (`runs/r23_top_eco.rst`). In its first mode the ECO first
resizes the tree stage's delay buffers at the slices' clock pins (or removes
one, joining the pin to the buffer's input net) to bring each delayed slice
nearest the mean of the others (R27). It also hangs
each register on the core clock's port paths that stands more than 4% of the
period from their mean arrival at SS on the leaf net within 60 um whose flops
arrive nearest that mean (R24). Before that, each top flop whose arrival
lies outside the flat skew window is hung on the nearest leaf net within 60
um whose flops arrive within 15 ps of the slices' mean (six at most to a
net). The window is 10 ps inside the 100 ps limit and is computed from the
slices' clock pins and the slice's slow clock report. After these moves,
each buffer whose output net has no load is removed (R25). When its repair
changes no net, the ECO's database is its input.
`make top-report` times every mode at SS and FF on the extracted top, one
session each, and fails on any miss.

Other targets: `make slice-final` and `make top-final` (each level to GDS),
`make slice-views` (the slice's Liberty views from its routed database, one
corner a session), `make images`, and each own check alone: `shift-sim-all`,
`mbist-gate`, `mbist-faults`, `capture-gate`, `tap-reset-proof`, `xprop`,
`flat-timing`, `skew`, `hold-area`, `slvt`, `chain-balance`, `clock-rule`,
`check-scan-paths`, `check-final-slice`, `check-final-top`, `mutant-proofs`
(4 minutes, in CI) and `mutant-proofs-fault`, `capture-sdf` (all eight
patterns at SS and FF in eight runs of two patterns, four at a time,
`SDF_JOBS`) with `capture-sdf-fault`, `track-budget` with
`track-budget-fault` (the spine's and gaps' free tracks at global route,
plan, Track budget; not among the own checks, since it fails, see Open), and
`test-docs-faults` (each description generator and the hand-off comparison
on a bad input). Build output goes to `build/`, which is best made a link to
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
