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

The pictures are the routed top of run R24 (216.6 x 556.2 um; the slices
are shown as their abstracts, the walk buses fill the spine, and the M7 wires
over the slices carry the scan inputs) and the routed slice of R24 (101.2 x
164.2 um), drawn by `flow/scripts/image.tcl` from R24's final databases.

**Status: the slice is signed off (run R24: SIGNOFF PASS, also with `--release`); the top is not: R24's top sign-off passed 28 checks and failed `levels` because `make signoff` ran it beside the slice's, and three own checks miss (skew, flat timing's parasitics, the four-state start-up with TMS alone). Release 1.0 is not made.**

- Run R24 (`runs/r24_release_build.rst`) built both levels from a build
  folder that started empty, with `make signoff TOP_ECO=1
  SIGNOFF_TOP_ARGS=--record`:
  - At 45c9eca the slice was built to its views in 42 minutes, and the top
    through detailed routing (2 violations at slice 1's east edge, which the
    route-fix stage cleared), the ECO, the fill and its final report, which
    met every mode at SS and FF.
  - The first sign-off phase gave SIGNOFF PASS at the slice and two misses
    at the top: a chain end that no crossing entry named (stitching ended
    chain 29 on a walk register), and three port registers 59 ps after the
    port registers' mean arrival (5% allowed).
  - At 356de4c the shift-mode crossing entry names the whole request block,
    and the ECO hangs port registers that stand more than 4% of the period
    from their mean on a leaf net nearer it. `make signoff` ran again in the
    same folder: by their keys only the ECO and the stages after it ran.
  - `mfib_slice`: **SIGNOFF PASS** (29 checks; setup +7.7 ps at SS, hold
    +6.3 ps at FF, IR drop 0.284%).
  - `mfib`: **SIGNOFF FAIL** on `levels` alone: its run, started beside the
    slice's, found no PASS of the slice's own run on its GDS, and its power
    figure (9.4 mW) left the slices out for the same reason. The other 28
    checks passed: setup +32.3 ps at SS, hold +5.3 ps at FF in every mode,
    slew, clock slew and port-register skew, crossings, IR drop 1.44%, no
    judged DRC marker in 247 of 1,232 windows, LVS by tracing. Run alone
    afterwards, `signoff run --only levels` passed in 23 s, and `make
    signoff` now starts the top's sign-off after the slice's (bf566ab). The
    whole top sign-off was not run again, so the top is not signed off and
    `runs/signoff.csv` keeps R23's figures.
  - Own checks on the same databases: the shift, MBIST (5,345 cycles),
    MBIST-fault and zero-delay capture simulations, the TAP proof, hold area
    (5.03%), SLVT (7.51%), chain balance, the controller rule, the scan-path
    and floorplan checks pass. Three miss: skew 117.9 ps at SS against 100
    (a late leaf net of top flops at 748 ps), flat timing (setup +7.6 ps and
    hold +5.3 ps are met, but every session fails on one driver without
    parasitics, a repeater on a core-clock net without load that the tree
    stage left), and the four-state start-up with TMS alone (`jtag_tdo`
    unknown at the first cycle with `jtag_tdo_en` high; R23's netlist passed).
  - The timed capture check (`make capture-sdf`, routed delays at SS and FF)
    passed on R24's databases: two patterns a corner, 43,914 bits each.
  - The hand-off package was built (40 files), after `make test-docs` had
    generated the descriptions from R24's databases.
- The slice's sign-off figures equal the ones that R14 and R17 recorded on
  this machine: its sign-off with `--record` left `runs/signoff.csv` unchanged,
  and `signoff run signoff/mfib_slice.toml --release` on it gave SIGNOFF PASS
  (29 checks, record among them).
- `signoff run signoff/mfib.toml --release` was started and stopped with 38
  of 247 DRC windows done, before it could end.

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

Figures come from run R24: both levels' sign-off and the own checks by `make
signoff` at 356de4c, on the databases of a build folder that started empty
at 45c9eca (the stages from the top's ECO on ran again at 356de4c). Runs are
in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.0 | sign-off bench, R24 |
| latency | at most 112 cycles (three levels a slice) | 106 | sign-off bench, R24 |
| MBIST through the TAP | under 20,000 core cycles | 5,345 (TAP polling included) | sign-off bench and `make mbist-gate`, R24 |
| slice timing, extracted, four modes | met at SS and FF | setup +7.7 ps SS, hold +6.3 ps FF | R24 |
| top timing, extracted, four modes | met at SS and FF | setup +32.3 ps SS, hold +5.3 ps FF (sign-off's worst over all modes and corners) | R24 |
| flat timing across both levels | met in every mode | setup +7.6 ps SS, hold +5.3 ps FF, but the check fails in every session on one driver without parasitics (a repeater without load on a core-clock net) | `make flat-timing`, R24 |
| core-clock skew across the hierarchy | 100 ps | **117.9 ps at SS (miss)**, 77.0 ps at FF (22,053 register clock pins) | `make skew`, R24 |
| hold buffers | under 10% of cell area | 5.03% of the whole design (slice 5.07%, top 4.77%) | `make hold-area`, R24 |
| SLVT cells | at most 25% | 7.51% of 111,465 standard cells | `make slvt`, R24 |
| static IR drop | 0.5% slice, 1.9% top | slice 0.284%, top 1.44% (from the run whose power figure left the slices out; whether the drop counts their current was not examined) (the worse rail, static) | R24 |
| slew | 320 ps | met at both levels (sign-off's electrical check) | R24 |
| clock slew and port-register skew | sign-off's clock limits | met at both levels (sign-off's clocks check) | R24 |
| scan chains | 16 per slice, 32 at the top, within 2% | slice 213 to 214 (0.47%), top 686 to 687 (0.15%) | `make chain-balance`, R24 |
| die area | slice at most 16,613 um2, top at most 120,470 um2 | 16,612 um2 and 120,470 um2 | R24 |
| cells | about 172,000; slice at most 56,000 | 111,465 standard cells placed in all, 13,756 a slice at synthesis | R24 |
| coverage | 90% of lines and branches | 100% and 100% | R24 |
| mutants caught | 85% of all, 70% of control | slice 28 of 30, 19 of 20; top 29 of 30, 19 of 20; each survivor proved to change no response (`make mutant-proofs`, R21, in CI) | R24 |
| DRC, LVS | clean | top: 0 judged markers in 247 of 1,232 windows (300,553 markers in 19 rules that stock blocks break too are not judged); LVS by tracing metal to the cells' pins (the kit has no LVS deck); slice: pass | R24 |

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
- `mfib_slice`: SIGNOFF PASS (R24), also with `--release`, on a database
  built from an empty folder; the top's checks other than `levels` pass on
  R24's top.
- Building from an empty folder: `make signoff` filled an empty build folder
  in R24, choosing the route-fix stage by itself when detailed routing left
  violations. The stages from the ECO on ran a second time, at 356de4c, after
  the fixes that the first sign-off phase called for (see Status).
- Top routing: R24's detailed route left two violations and the route-fix
  stage cleared them, judged by the detailed router's checker over the whole
  die.
- Port registers: the ECO keeps the registers on the core clock's port paths
  within 4% of the period of their mean arrival on sign-off's parasitics.
- Flat hold, the four-state start-up with TMS alone, the TAP proof, the
  power grid (IR drop against 1.9%), equivalence of the top with the scan
  links in its RTL, the scan enable's bound and tree, every mode in the flow
  and the content-keyed rebuilds, as in R23 (the figures of R24 are in the
  table above).
- Test work on the final netlists of R24: shift simulation through all 32
  chains, MBIST through the TAP, at-speed capture through the controller
  against the RTL (`make capture-gate`, zero-delay), MBIST failure reporting
  with planted faults decoded by `doc/test/mbist.json` (`make mbist-faults`);
  the test team's descriptions in `doc/test/` and the integration notes in
  `doc/integration.rst`, generated from R24's databases (`make test-docs`),
  and the hand-off package (`make handoff`, 40 files with their checksums).
- At-speed capture with the routed delays (`make capture-sdf`, Icarus with a
  VPI task that applies the SDF, SS and FF): passes on R24's databases,
  two patterns a corner (see Open for what it does not cover).
- Mutant survivors (R21): five survivors (slice 22, 28 and 105, top 19 and
  105) are proved by `make mutant-proofs` to change no response, and
  `make mutant-proofs-fault` shows the same harnesses failing on seven
  non-equivalent cases. Both run in CI.

Open:
- Release 1.0 is not made. R24's build started empty, but the top is not
  signed off (`levels`, see Status) and three own checks miss (`skew`,
  `flat_timing`, `xprop`), each listed in `signoff/pending`. The next run
  repeats the top's sign-off after the slice's (`make signoff` now orders
  them), and then `signoff run --release` at the top.
- Skew: the tree stage balances the top's flops to the slices' mean and left
  a late leaf net at 748 ps at SS. The ECO moved only the port registers on
  it. A fix in the tree stage reruns the top's detailed route.
- The repeater `wire6522` drives a core-clock net with no load. The tree
  stage left it, and flat timing fails on its missing parasitics. The
  stage's leaf-buffer moves leave such a repeater in place, which is the
  likely source.
- The four-state start-up with TMS alone fails on R24's gate netlist
  (`jtag_tdo` unknown at 243.7 ns). The cause was not found.
- The tree stage balances the port registers with every other top flop,
  not among themselves; the ECO corrects them on the routed database. A fix
  in the tree stage would rerun the top's detailed route.
- `make signoff`'s hand-off step compares the committed descriptions with
  ones generated from the databases it built, so on a new layout it fails
  until `make test-docs` has been run and its output committed. In R24 the
  descriptions were regenerated while the second sign-off phase ran, so that
  phase's hand-off step compared them with the new databases and passed.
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
  patterns, without derate or uncertainty.
- The slice and top stage scripts still repeat each other (pins, placement,
  scan, routing stages); they were not merged into one script a stage. Doing
  so changes every stage's key and needs a full rebuild to show that the
  results stand.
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
each with R24's build running beside it.

`make signoff` builds both levels to GDS (each stage only when its key
changed), then runs `signoff run` at each level, the project's own checks
(`make own-checks`) and the hand-off package (`make handoff`, written to
`build/handoff` and described in `doc/integration.rst`) side by side, with
each step's log and exit status in `build/signoff`, and fails if any step
did. Use `make signoff TOP_ECO=1 SIGNOFF_TOP_ARGS=--record`, which writes
the top's sign-off figures to `runs/signoff.csv`. The slice runs at 8
threads and the top at 12 (`SLICE_THREADS`, `TOP_THREADS`), and the two
sign-off runs take 6 and 8 cores (`SIGNOFF_CORES`, `SIGNOFF_TOP_CORES`).

The hand-off step compares the committed test and integration descriptions
with the ones generated from the databases just built, so after a new layout
it fails until you run `make test-docs` and commit its output. A release then
takes these steps: `make signoff` from an empty build folder, `make
test-docs` and `make handoff`, commit the descriptions and
`runs/signoff.csv`, and `signoff run --release` at each level on the same
databases. Run R24 followed them as far as the top's release run (see
Status).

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
runs; the choice is written to `build/signoff.route_fix`. When you run a
later stage by hand, give the same `TOP_ROUTE_FIX` and `TOP_ECO` as the
build, or make rebuilds the fill from another database.

`make top-eco TOP_ECO=1` repairs slew, load, setup and hold in every mode on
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
date line (`runs/r23_top_eco.rst`). In its first mode the ECO also hangs
each register on the core clock's port paths that stands more than 4% of the
period from their mean arrival at SS on the leaf net within 60 um whose flops
arrive nearest that mean (R24). When its repair changes no net, the ECO's
database is its input.
`make top-report` times every mode at SS and FF on the extracted top, one
session each, and fails on any miss.

Other targets: `make slice-final` and `make top-final` (each level to GDS),
`make slice-views` (the slice's Liberty views from its routed database, one
corner a session), `make images`, and each own check alone: `shift-sim-all`,
`mbist-gate`, `mbist-faults`, `capture-gate`, `tap-reset-proof`, `xprop`,
`flat-timing`, `skew`, `hold-area`, `slvt`, `chain-balance`, `clock-rule`,
`check-scan-paths`, `check-final-slice`, `check-final-top`, `mutant-proofs`
(4 minutes, in CI) and `mutant-proofs-fault`, and `capture-sdf` (about
23 minutes, not among the own checks) with `capture-sdf-fault`. Build output
goes to `build/`, which is best made a link to a cache folder.

Tools that the project needs, all installed on the build machine:
- `signoff` 1.6 (1.6d used in R22 to R24), the project's sign-off command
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
