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

The pictures are the routed top of run R08 (216.6 x 556.2 um; the slices are
shown as their abstracts) and the routed slice of run R06 (101.2 x 164.2 um),
both written by `make images` from the final databases.

**Status: not signed off.** Both levels are routed, filled and streamed to GDS,
and the whole sign-off has run at both levels in all four modes. The slice
gives `SIGNOFF OPEN` (26 checks pass; one gate-level run is a listed miss).
The top gives `SIGNOFF FAIL` on slack, electrical, clocks, IR drop, DRC and
equivalence, each listed with its figure in `signoff/pending`. The RTL is frozen.

## RTL freeze

The RTL is frozen at commit d7e0ba3. The last changes before the freeze were
made for a failing check: the TAP state keeps its 4-bit code through synthesis
and Test-Logic-Reset clears the MBIST start toggle (run R07f). From now on an
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Slice figures come from run R06 (the slice built at commit 96a3c08 and signed
off again with the RTL of d7e0ba3). Top figures come from run R08, the full
sign-off of the top built with the scripts and RTL of d7e0ba3, and from run R09,
its logic and timing checks again with the sign-off configuration of the commit
that adds this README. The project's own checks ran on the same databases (run
R10). Runs are in `runs/runs.rst`; `runs/r08_top_signoff.rst` says which files
changed between them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.0 | sign-off bench, R06 and R08 |
| latency | at most 108 cycles (LEVELS = 3) | 106 | sign-off bench |
| MBIST through the TAP | under 20,000 core cycles | 5,345 on the final top netlist (TAP polling included) | `make mbist-gate`, R10 |
| slice timing, extracted, four modes | met at SS and FF | setup +9.9 ps SS, hold +3.4 ps FF (worst of all modes) | R06 |
| top timing, extracted, four modes | met at SS and FF | func setup +74.8 ps SS; misses: hold -0.5 ps (TAP, FF), shift scan_en synchronizer -421 ps, shift hold at SE pins -26.7 ps | R08, R09 |
| flat timing across both levels | met in every mode | setup +9.8 ps SS in func, capture, mbist; hold -8.7 ps FF (slice to spine); shift -421.6 ps setup, -32.7 ps hold | `make flat-timing`, R10 |
| partition utilization | 53% | 53.0% at floorplan, 55.5% routed (signoff) | R06 |
| channels between partitions | at most 12 um | 10.8 um in the columns, 11.97 um spine | `make check-final-top`, R10 |
| core-clock skew across the hierarchy | 100 ps | 90.9 ps at SS, 66.0 ps at FF (22,053 register clock pins, every mode) | `make skew`, R10 |
| hold buffers | under 10% of cell area | 4.70% of the whole design (slice 4.54%, top 6.27%); flat hold is not met in any mode | `make hold-area`, R10 |
| SLVT cells | at most 25% | 7.56% of 110,635 standard cells (slice 6.99%, top 13.19%) | `make slvt`, R10 |
| static IR drop | 0.5% slice, 1.9% top | slice 0.283%; top 3.49% VDD, 4.26% VSS (miss) | R06, R08 |
| scan chains | 16 per slice, 32 at the top, within 2% | slice 213 to 214 (0.47%), top 686 to 687 (0.15%) | chain reports, `make chain-balance` |
| cells | about 172,000 | 110,635 standard cells placed in all (6 x 16,736 + 10,219), 13,756 a slice at synthesis | R06, R10 |
| coverage | 90% of lines and branches | 100% and 100% (430 lines, 206 branches) | CI |
| mutants caught | 26 of 30, 14 of 20 control | mfib_slice 28/17 (R06); mfib passes in CI and R08 | R06, R08 |
| DRC, LVS | clean | slice: 0 DRC, LVS pass; top: LVS pass, 19,647 V6 spacing markers in the grid (miss) | R06, R08 |

The cell count is about half of the specification's estimate. The choice of
LEVELS = 3, the counts and the reason are in `runs/r01_first_synthesis.rst`.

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

Closed at this commit:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, DR-1 to DR-11), constraints (`doc/constraints.rst`).
- Reference model, generated vectors, RTL, testbench (ten runs), mutants and
  coverage at both levels; coverage joins CI.
- Both levels from synthesis to GDS: `make slice-final`, `make top-final`.
- The slice's full sign-off: OPEN, with the one gate-level run listed.
- The project's own checks as make targets, each with a `-fault` target that
  shows it failing on a bad input: shift simulation, MBIST on the final netlist,
  four-state start-up, flat timing, skew, hold-cell area, SLVT, chain balance,
  the clock-controller rule, the floorplan checks on the final databases and the
  proof behind the top's one false path (`make own-checks`, `make sta-faults`).

Open, each row in `signoff/pending` with its figure:
- Top timing: hold at FF (0.5 ps, TAP shift register), the shift-mode bound of
  scan_en into the clock controller's synchronizer (the scan_en tree reaches it
  last, 1.3 ns from the port), hold at scan-enable pins in shift (up to 26.7 ps
  at FF). An ECO on the routed top was tried and stopped: its incremental
  detailed route started over with 145,000 violations (run R08).
- Top electrical: 26 pins over the 320 ps slew limit, among them the scan_clk
  net from the west edge to the controller, and two clock pins at 195 ps (TT).
- Top equivalence (equiv, rtl): the slices' scan_in pins, which the RTL ties
  low and stitching joins to the chains, count as differing macro inputs,
  since signoff's `[[inserted]]` takes only ports. This row starts with
  `tool:`, and `scripts/check_scan_paths.py` stands in for it. Eight request
  registers are left undecided by that difference.
- Top DRC: 19,647 V6 spacing markers in the core grid's via arrays; the M2
  to M7 connection in `top_pdn.tcl` needs a cut pitch, as the one over the
  slices has, and a new top build.
- Top static IR drop: 3.49% on VDD and 4.26% on VSS against 1.9%, worst over
  the slices: the top's grid needs more M7 to M9 and vias to the slices' pins.
- Flat timing across both levels: hold at FF misses by 8.7 ps from slice
  walk_out registers to spine registers in func, capture and mbist, which the
  slice's view reads as met; the shift-mode misses above.
- The gate-level run `test_exit` on the slice's netlist inside the RTL top, and
  the four-state start-up with TMS alone on the gate netlist (pessimism of
  unknown state in four-state gates).
- The clock-tree builder delays the controller's own flops to the core tree's
  latency (delay buffers in front of them); timing is met, but the tree is
  deeper than it needs to be.
- Synthesis merges the per-slice reset registers of the top into one register;
  the plan puts one beside each slice. Timing is met.
- The slice and top stage scripts repeat each other (pins, placement, scan,
  routing stages).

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
from its placed database), `--early` and its floorplan check.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` at each level and the project's own checks (`make own-checks`),
and writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) to
`build/handoff` (`make handoff`). It has not been run end to end in one go:
the stages and checks were run one by one (runs R06, R08 and R10), and their
times add up to about four hours on 15 cores.

Other targets: `make slice-final` and `make top-final` (each level to GDS),
`make slice-views` (the slice's Liberty views from its routed database, one
corner a session), `make images`, and each own check alone: `shift-sim-all`,
`mbist-gate`, `mbist-faults`, `capture-gate`, `tap-reset-proof`, `xprop`,
`flat-timing`, `skew`, `hold-area`, `slvt`, `chain-balance`, `clock-rule`,
`check-scan-paths`, `check-final-slice`, `check-final-top`. Build output goes to `build/`, which is best made a link to a
cache folder.

Tools that the project needs, all installed on the build machine:
- `signoff` 1.6, the project's sign-off command
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`)
  with the ASAP7 platform
- Yosys with `read_slang`, KLayout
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
