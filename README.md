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

The pictures are the routed top of run R23 (216.6 x 556.2 um; the slices
are shown as their abstracts, the walk buses fill the spine, and the M7 wires
over the slices carry the scan inputs) and the routed slice of runs R22 and
R23 (101.2 x 164.2 um), drawn by `flow/scripts/image.tcl` from the final
databases of run R23.

**Status: both levels are signed off (run R23: SIGNOFF PASS for `mfib` and
for `mfib_slice`); release 1.0 is not made.**

- Run R23 (`runs/r23_top_eco.rst`) took R22's top, routed by make to one
  violation, through two new stages on its routed database and then
  `make signoff TOP_ROUTE_FIX=1 TOP_ECO=1`:
  - The route-fix stage routes the nets that the detailed router's report
    names alone, every other net held as special wires, and judges the result
    by the router's checker over the whole die (`net8182`'s M6 spacing: 100
    checker markers before, 99 after, none on the routed net).
  - The ECO repairs on sign-off's parasitics what they show (3 slew pins, and
    hold to 5 ps), hangs `spine[809]`, which the tree stage had left 150 um
    from its leaf buffer, on a nearer leaf, and routes the 23 changed nets the
    same way.
  - `mfib`: **SIGNOFF PASS** (29 checks pass; frozen, antenna, rebuilt,
    faults and record not applicable, the last because the run wrote its
    figures to `runs/signoff.csv`): setup +108.9 ps at SS, hold +4.6 ps at FF,
    every mode; slew and clock slew met; IR drop 1.47%; no judged DRC marker
    in 247 of 1,232 windows; LVS by tracing.
  - `mfib_slice`: **SIGNOFF PASS** (29 checks; setup +10.8 ps, hold +5.7 ps),
    the layout of R22.
  - The own checks pass on the same databases: flat timing in every mode at
    SS and FF (setup +10.7 ps, hold +4.6 ps at FF), skew 90.9 ps at SS and
    54.4 ps at FF, hold cells 5.03%, SLVT 7.58%, chain balance, the controller
    rule, the shift, MBIST, MBIST-fault and capture simulations, the TAP proof
    and the four-state start-up with TMS alone.
  - `make signoff` at 00ad0a8 itself failed on two steps: the top's sign-off
    (crossings: an entry of the configuration named a chain-end register of
    R18's stitching that ends no chain now; corrected at 91adf98, and the top's
    sign-off run again in full there, by hand, with `--record`) and the
    hand-off (the committed test descriptions were R18's; generated again by
    `make test-docs` at 3000b89, after which `make handoff` built the package,
    40 files with their checksums).
  - Figures come from the top's sign-off at 91adf98, `make signoff` at
    00ad0a8 (the slice's sign-off, the own checks), the route-fix and ECO
    stages at d113660, and R22's stages up to detailed routing (fde4dba).
- The tree stage now hangs a top flop more than 40 um from its leaf buffer on
  a nearer leaf (commit c5564a2, after R23). It ran on a copy of R22's build folder
  through 14 detailed-route iterations (2 violations left when it was stopped)
  and is not part of R23's result: the next full build reruns the top from the
  tree stage.
- `signoff run signoff/mfib.toml --release` on the same top database
  (3000b89, whose configuration is 91adf98's): **SIGNOFF PASS**, 30 checks,
  the record check among them (the figures within 2% of `runs/signoff.csv`).
  `signoff run signoff/mfib_slice.toml --release` on R23's slice database
  (R22's layout): **SIGNOFF PASS**, 29 checks, record among them.
- Release 1.0 is not declared: `make signoff` has not run end to end from an
  empty build folder at one commit (R23's top continues R22's build folder
  through stages added since, and its sign-off configuration was corrected
  after `make signoff` ran).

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

Figures come from run R23: the top's sign-off at commit 91adf98 on the
database of its route-fix and ECO stages (d113660), the slice's sign-off and
the own checks by `make signoff` at 00ad0a8, on the same databases. Runs are
in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.0 | sign-off bench, R23 |
| latency | at most 112 cycles (three levels a slice) | 106 | sign-off bench, R23 |
| MBIST through the TAP | under 20,000 core cycles | 5,345 (TAP polling included) | sign-off bench and `make mbist-gate`, R23 |
| slice timing, extracted, four modes | met at SS and FF | setup +10.8 ps SS, hold +5.7 ps FF | R23 (as R22) |
| top timing, extracted, four modes | met at SS and FF | setup +108.9 ps SS, hold +4.6 ps FF (sign-off's worst over all modes and corners) | R23 |
| flat timing across both levels | met in every mode | setup +10.7 ps SS; hold +4.6 ps FF, +26.8 ps SS in shift | `make flat-timing`, R23 |
| core-clock skew across the hierarchy | 100 ps | 90.9 ps at SS, 54.4 ps at FF (22,053 register clock pins) | `make skew`, R23 |
| hold buffers | under 10% of cell area | 5.03% of the whole design (slice 5.05%, top 4.90%), flat hold met | `make hold-area`, R23 |
| SLVT cells | at most 25% | 7.58% of 111,206 standard cells | `make slvt`, R23 |
| static IR drop | 0.5% slice, 1.9% top | slice 0.283%, top 1.47% (the worse rail, static) | R23 |
| slew | 320 ps | met at both levels (sign-off's electrical check) | R23 |
| clock slew | sign-off's clock limits | met at both levels (sign-off's clocks check) | R23 |
| scan chains | 16 per slice, 32 at the top, within 2% | slice 213 to 214 (0.47%), top 686 to 687 (0.15%) | `make chain-balance`, R23 |
| die area | slice at most 16,613 um2, top at most 120,470 um2 | 16,612 um2 and 120,470 um2 | R23 |
| cells | about 172,000; slice at most 56,000 | 111,206 standard cells placed in all, 13,756 a slice at synthesis | R23 |
| coverage | 90% of lines and branches | 100% and 100% | R23 |
| mutants caught | 85% of all, 70% of control | slice 28 of 30, 19 of 20; top 29 of 30, 19 of 20; each survivor proved to change no response (`make mutant-proofs`, R21) | R23 |
| DRC, LVS | clean | top: 0 judged markers in 247 of 1,232 windows (295,798 markers in 19 rules that stock blocks break too are not judged), LVS by tracing metal to the cells' pins (the kit has no LVS deck); slice: pass | R23 |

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
- `mfib` and `mfib_slice`: SIGNOFF PASS (R23), every check of the sign-off
  run passing or not applicable, on the databases of one build folder; the
  own checks pass on the same databases.
- Top routing: R22's detailed route left one violation and R23's route-fix
  stage cleared it, judged by the detailed router's checker over the whole
  die; R17 and R18 routed clean by detailed routing alone.
- Top slew and clock slew: the ECO repaired the 3 slew pins and re-hung the
  far flop on sign-off's parasitics; sign-off's electrical and clocks checks
  pass (R23). The tree stage's own fix came after (see Status).
- Flat hold: met in every mode at SS and FF (R23: +4.6 ps at FF, +26.8 ps at
  SS in shift), with the hold margins that R22 narrowed to where sign-off and
  flat timing lost them; the hold-area check passes with it.
- The four-state start-up with TMS alone (`make xprop`) passes on the final
  netlist (R23), with the TAP proof.
- Top timing in sign-off: setup and hold met in every mode at SS, TT and FF
  (R23: setup +108.9 ps, hold +4.6 ps).
- Top power grid: IR drop 1.47% against 1.9% (R23), grid derived in
  `doc/plan.rst` (power grid).
- Equivalence of the top: the RTL carries the scan links, and equiv and rtl
  prove every register (R16, R18, R23).
- The scan enable: the capture bound derived from the controller's cycle
  count in `doc/constraints.rst` (scan enable at the capture), a planned tree
  with one branch a slice and one for the band, and the scan clock
  distributed as a clock from its pin; shift setup +225.6 ps (R23).
- Every mode in the flow: a repair session in each mode after the clock tree
  and a final report in each mode and corner that fails on any miss. OpenSTA
  cannot hold the four modes in one session with these constraints (R12).
- Rebuilds keyed on the content of each stage's inputs (`make keys`).
- Test work on the final netlists of R23: shift simulation through all 32
  chains, MBIST through the TAP (5,345 core cycles), at-speed capture through
  the controller against the RTL (`make capture-gate`, zero-delay, and
  `make capture-sdf` with the routed delays of SS and FF: see Open),
  MBIST failure reporting with planted faults decoded by `doc/test/mbist.json`
  (`make mbist-faults`), the TAP proof (`make tap-reset-proof`); the test
  team's descriptions in `doc/test/` and the integration notes in
  `doc/integration.rst`, generated again from R23's databases
  (`make test-docs`), and the hand-off package (`make handoff`, 40 files with
  their checksums).
- Mutant survivors (R21): five survivors (slice 22, 28 and 105, top 19 and
  105) are proved by `make mutant-proofs` to change no response, and
  `make mutant-proofs-fault` shows the same harnesses failing on seven
  non-equivalent cases.

Open:
- Release 1.0 is not made. `make signoff` has not run end to end from an
  empty build folder at one commit: R23's top continues R22's build (its
  stages up to detailed routing ran at fde4dba) through stages added since.
  `signoff run --release` passes on R23's databases (see Status).
- `make signoff TOP_ROUTE_FIX=1 TOP_ECO=1` can now run every stage from an
  empty folder (the ECO's parasitics are a make target since R23), but has
  not yet done so.
- The tree-stage rule for far flops (after R23) has run through 14
  detailed-route iterations only; the next full build runs the top again
  from the tree stage.
- The top's 99 markers of the detailed router's own checker (mostly end-of-line
  keep-out on single nets), which the router's last iteration did not report
  and sign-off's DRC, on 247 of 1,232 windows, does not show; they were
  neither located in the GDS nor cleared.
- Sign-off's DRC judges a sample of windows (247 of 1,232 at the top), and
  markers in 19 rules that stock blocks break too are not judged. A second
  draw on R23's top (`signoff run --only drc --seed 2`) also passed, with 247
  other sampled windows (the two draws may overlap); the rest of the die was
  not run.
- The capture check with routed delays (`make capture-sdf`, Icarus, SS and
  FF, see `tb/gate/README.rst`) passed on R23's databases with two two-pulse
  patterns a corner, in 23 minutes for both corners, but `make signoff` does
  not run it yet. It evaluates no setup or hold window, so a capture fails
  only where data crosses the clock edge itself, and it runs without derate
  or uncertainty. Run R16's record says that neither simulator here reads
  the routed SDF, which is wrong for Icarus Verilog 13.
- The slice and top stage scripts still repeat each other (pins, placement,
  scan, routing stages); they were not merged into one script a stage.
- R22's shift-mode repair prints its "repaired" summary with its hold
  exception in place, so that line's hold figure covers the SE pins and
  ports only.
- The mutant proofs are not part of CI.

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
while the top routed beside it; a clone of 3000b89 (R23's flow and
configuration) passed all ten steps in 1,646 s with 4 threads, and one of
6cb0802 (the ECO's parasitics as a make target, the tree-stage change) in
1,654 s beside the top's release run.

`make signoff` builds both levels to GDS (each stage only when its key
changed), then runs `signoff run` at each level, the project's own checks
(`make own-checks`) and the hand-off package (`make handoff`, written to
`build/handoff` and described in `doc/integration.rst`) side by side, with
each step's log and exit status in `build/signoff`, and fails if any step
did. In run R18 a build folder that started empty was filled by make at
commits 08209d0 (the slice), e150753, 29995fd and 92426b1 (the top), and
`make signoff` at d32ee0c found every stage current: both sign-offs and the
own checks ran; the hand-off failed because the top's final report shows the
slew pins. In run R23 `make signoff TOP_ROUTE_FIX=1 TOP_ECO=1` at 00ad0a8
built the top's last stages on R22's build folder and failed on two steps
(the top's sign-off and the hand-off, both on stale configuration; see
Status); the slice's sign-off and the own checks passed.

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
database, and `make signoff TOP_ROUTE_FIX=1` takes a failed route database
that is newer than the route stage's key as that stage's result.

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
date line (`runs/r23_top_eco.rst`).
`make top-report` times every mode at SS and FF on the extracted top, one
session each, and fails on any miss.

Other targets: `make slice-final` and `make top-final` (each level to GDS),
`make slice-views` (the slice's Liberty views from its routed database, one
corner a session), `make images`, and each own check alone: `shift-sim-all`,
`mbist-gate`, `mbist-faults`, `capture-gate`, `tap-reset-proof`, `xprop`,
`flat-timing`, `skew`, `hold-area`, `slvt`, `chain-balance`, `clock-rule`,
`check-scan-paths`, `check-final-slice`, `check-final-top`, `mutant-proofs`
(4 minutes, not in CI) and `mutant-proofs-fault`, and `capture-sdf` (about
23 minutes, not among the own checks) with `capture-sdf-fault`. Build output
goes to `build/`, which is best made a link to a cache folder.

Tools that the project needs, all installed on the build machine:
- `signoff` 1.6 (1.6d used in R22 and R23), the project's sign-off command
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
