# kokand-mfib build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
export FLOW_HOME ?= /opt/orfs/flow
STAGE_KEY = scripts/stage_key.sh

include flow/slice.mk
include flow/top.mk
include flow/checks_sim.mk
include flow/checks_sta.mk

SIGNOFF_CORES ?= 6
SIGNOFF_TOP_CORES ?= 8
OPENROAD_PY = openroad -python -exit -no_splash

.PHONY: help ci lock ci-steps model-test cases function-slice function-top mutant-proofs mutant-proofs-fault \
  early-slice early-top \
  check-floorplan-slice check-floorplan-top top-place-early keys keys-slice keys-top FORCE

help:
	@echo "make ci                the checks that CI runs (see README)"
	@echo "make model-test        reference model self-test"
	@echo "make test-docs         test and integration descriptions from the final databases"
	@echo "make handoff           hand-off package of both levels in build/handoff"
	@echo "make cases             regenerate tests/cases from the model"
	@echo "make mutant-proofs     equivalence proofs of the mutants that no test can reach"
	@echo "make slice-place       mfib_slice from synthesis through placement"
	@echo "make top-place         mfib from synthesis through placement"
	@echo "make keys              which flow stages are current and which would run again"

# reference model
model-test:
	python3 model/selftest.py

cases:
	python3 model/gen_cases.py

# testbench and mutants at each level
function-slice:
	signoff run signoff/mfib_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/mfib_slice.function

function-top:
	signoff run signoff/mfib.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/mfib.function

# Equivalence proofs of the mutants that no input reaches, and the twins that
# are not equivalent, which the same harness must fail
mutant-proofs:
	python3 scripts/mutant_proofs.py --build build/mutant_proofs

mutant-proofs-fault:
	python3 scripts/mutant_proofs.py --faults --build build/mutant_proofs

# constraints and taps before routing
early-slice: $(SLICE_BUILD)/7_place.odb
	signoff run signoff/mfib_slice.toml --early $(SLICE_BUILD)/7_place.odb -j $(SIGNOFF_CORES)

# The top in CI is placed with the slice's early views, from its placed
# database, in a folder of its own.
TOP_EARLY_BUILD = build/mfib_early
TOP_EARLY = TOP_BUILD=$(TOP_EARLY_BUILD) TOP_VIEWS=$(SLICE_EARLY_VIEWS)

top-place-early:
	$(MAKE) top-place $(TOP_EARLY)

early-top: top-place-early
	signoff run signoff/mfib.toml --early $(TOP_EARLY_BUILD)/3_place.odb -j $(SIGNOFF_CORES) \
	  -D views=$(SLICE_EARLY_VIEWS)

# floorplan and scan targets of the placed databases
check-floorplan-slice: $(SLICE_BUILD)/7_place.odb
	$(OPENROAD_PY) scripts/check_floorplan.py -- slice $<

check-floorplan-top: top-place-early
	$(OPENROAD_PY) scripts/check_floorplan.py -- top $(TOP_EARLY_BUILD)/3_place.odb

# everything that CI runs, in order
CI_STEPS = lock model-test stage-key-race function-slice function-top mutant-proofs mutant-proofs-fault slice-place early-slice \
  check-floorplan-slice top-place-early early-top check-floorplan-top

lock:
	signoff lock

# Stage keys updated by eight makes side by side, as the sign-off steps run,
# and the same race seen to fail with the keys copied in place (run R31).
.PHONY: stage-key-race stage-key-race-fault
stage-key-race:
	tests/faults/stage_key_race.sh $(STAGE_KEY) 100

stage-key-race-fault:
	mkdir -p build/checks
	sed -e 's|write_whole "$$built" < "$$key"|cp "$$key" "$$built"|' \
	  -e 's/echo "$$manifest" | write_whole "$$key"/echo "$$manifest" > "$$key"/' $(STAGE_KEY) > build/checks/stage_key_copy.sh
	chmod +x build/checks/stage_key_copy.sh
	! grep -q 'write_whole "' build/checks/stage_key_copy.sh
	! tests/faults/stage_key_race.sh build/checks/stage_key_copy.sh 400
	@echo "the key updates failed with the keys copied in place, as they must"

ci:
	for step in $(CI_STEPS); do $(MAKE) $$step || exit 1; done

ci-steps:
	@echo $(CI_STEPS)

# Full sign-off: both levels from a clean checkout to GDS, the command at each
# level, then the project's own checks. Every step runs, and the target fails
# if any did.
SIGNOFF_OUT = build/signoff
OWN_CHECKS = check-scan-paths shift-sim-all mbist-gate mbist-faults capture-gate scan-enable-gate tap-reset-proof xprop \
  flat-timing skew \
  hold-area slvt chain-balance clock-rule check-final-slice check-final-top

.PHONY: signoff signoff-slice signoff-top own-checks handoff check-final-slice check-final-top check-scan-paths \
  check-scan-paths-fault

# The proof behind the top's cut of the paths into the slices' scan inputs,
# and its failure on a slice whose scan input also reaches a D pin.
check-scan-paths: $(SLICE_BUILD)/6_final.odb
	$(OPENROAD_PY) scripts/check_scan_paths.py -- $<

# The placement stage's tie-cell check, seen to pass on the placed top and to
# fail once one tie cell stands 40 um from its load.
.PHONY: tie-check-fault
tie-check-fault: $(TOP_BUILD)/3_place.odb
	mkdir -p build/checks
	TIE_DB=$< openroad -exit -no_init -no_splash -threads 1 tests/faults/tie_far.tcl \
	  > build/checks/tie_check_fault.log 2>&1 || { tail -20 build/checks/tie_check_fault.log; exit 1; }
	tail -1 build/checks/tie_check_fault.log

check-scan-paths-fault: $(SLICE_BUILD)/6_final.odb
	mkdir -p build/checks/scan_paths
	$(OPENROAD_PY) tests/faults/scan_path_leak.py -- $< build/checks/scan_paths/leak.odb
	! $(OPENROAD_PY) scripts/check_scan_paths.py -- build/checks/scan_paths/leak.odb \
	  > build/checks/scan_paths/leak.log 2>&1
	grep -q "^FAIL  scan_in\[0\] .*not SI" build/checks/scan_paths/leak.log
	@echo "check_scan_paths.py failed on the planted leak, as it must"

signoff-slice: slice-final slice-views
	signoff run signoff/mfib_slice.toml $(SIGNOFF_SLICE_ARGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mfib_slice

# SIGNOFF_SLICE_ARGS and SIGNOFF_TOP_ARGS are both --release by default (below).
signoff-top: top-gds
	signoff run signoff/mfib.toml $(SIGNOFF_TOP_ARGS) -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_OUT)/mfib

.PHONY: signoff-record
signoff-record: slice-final slice-views top-gds
	signoff run signoff/mfib_slice.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mfib_slice
	signoff run signoff/mfib.toml --record -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_OUT)/mfib.record

check-final-slice: $(SLICE_BUILD)/6_final.odb
	$(OPENROAD_PY) scripts/check_floorplan.py -- slice $<

check-final-top: $(TOP_BUILD)/6_final.odb
	$(OPENROAD_PY) scripts/check_floorplan.py -- top $<

# Track budget of the spine, the gaps, the slices and the band on the top's
# global route and, where it has been made, its detailed route (the failed
# database when the router left violations); the figures go to
# runs/track_budget.txt. The databases are named, not made: pointed at
# another build's folder, the target must not run that build's stages. The
# fault target takes a gap that passes on the good database, fills its
# horizontal tracks to their capacity and must see the check fail there.
.PHONY: track-budget track-budget-fault
TRACK_BUDGET_GROUTE ?= $(TOP_BUILD)/6_groute.odb
TRACK_BUDGET_ROUTE ?= $(firstword $(wildcard $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/7_route_failed.odb))
TRACK_BUDGET_FAULTS = build/checks/track_budget
TRACK_BUDGET_GAP = global gap west slices 0-1 H

track-budget:
	$(OPENROAD_PY) scripts/track_budget.py -- $(TRACK_BUDGET_GROUTE) \
	  $(if $(TRACK_BUDGET_ROUTE),--route $(TRACK_BUDGET_ROUTE)) --out runs/track_budget.txt

track-budget-fault:
	mkdir -p $(TRACK_BUDGET_FAULTS)
	$(OPENROAD_PY) scripts/track_budget.py -- $(TRACK_BUDGET_GROUTE) > $(TRACK_BUDGET_FAULTS)/good.log 2>&1; \
	  grep -q "^PASS  $(TRACK_BUDGET_GAP) " $(TRACK_BUDGET_FAULTS)/good.log \
	  || { tail -5 $(TRACK_BUDGET_FAULTS)/good.log; echo "the gap does not pass on the good database"; exit 1; }
	$(OPENROAD_PY) tests/faults/track_budget_fill.py -- $(TRACK_BUDGET_GROUTE) $(TRACK_BUDGET_FAULTS)/full_gap.odb
	! $(OPENROAD_PY) scripts/track_budget.py -- $(TRACK_BUDGET_FAULTS)/full_gap.odb \
	  > $(TRACK_BUDGET_FAULTS)/full_gap.log 2>&1
	grep "^FAIL  $(TRACK_BUDGET_GAP) " $(TRACK_BUDGET_FAULTS)/full_gap.log
	@echo "track_budget.py failed on the filled gap, as it must"

# The detailed router's checker over the whole die of each final database.
# Any marker fails the target. With ROUTER_MARKERS_CONFIRM=1 each marker is
# first checked again in the checker tiles that own it, and only the markers
# found again fail (scripts/router_markers.py).
ROUTER_MARKERS = build/checks/router_markers
ROUTER_MARKERS_THREADS ?= 4
ROUTER_MARKERS_CONFIRM ?= 0
ROUTER_MARKERS_RUN = openroad -python -exit -no_splash -threads $(ROUTER_MARKERS_THREADS) scripts/router_markers.py -- \
  --check $(if $(filter 1,$(ROUTER_MARKERS_CONFIRM)),--confirm)
SLICE_MARKER_LAYERS = --layers "-signal M2-M6 -clock M4-M6"
TOP_MARKER_LAYERS = --layers "-signal M2-M7 -clock M4-M7" \
  $(addprefix --rerouted ,$(wildcard $(TOP_BUILD)/route_fix/nets.txt $(TOP_BUILD)/eco_route/nets.txt \
  $(TOP_BUILD)/eco2/eco_route/nets.txt))

.PHONY: router-markers router-markers-fault
router-markers:
	mkdir -p $(ROUTER_MARKERS)
	failed=""; \
	$(ROUTER_MARKERS_RUN) $(SLICE_MARKER_LAYERS) --csv $(ROUTER_MARKERS)/mfib_slice.csv $(SLICE_BUILD)/6_final.odb \
	  $(ROUTER_MARKERS)/mfib_slice.rpt > $(ROUTER_MARKERS)/mfib_slice.log 2>&1 || failed="$$failed mfib_slice"; \
	tail -1 $(ROUTER_MARKERS)/mfib_slice.log; \
	$(ROUTER_MARKERS_RUN) $(TOP_MARKER_LAYERS) --csv $(ROUTER_MARKERS)/mfib.csv $(TOP_BUILD)/6_final.odb \
	  $(ROUTER_MARKERS)/mfib.rpt > $(ROUTER_MARKERS)/mfib.log 2>&1 || failed="$$failed mfib"; \
	tail -1 $(ROUTER_MARKERS)/mfib.log; \
	if [ -n "$$failed" ]; then echo "router markers:$$failed (see $(ROUTER_MARKERS))"; exit 1; fi

# The check above, seen to fail on the slice's routed database with a planted
# M3 wire, in both modes, and on a report with a line it does not know.
ROUTER_MARKERS_FAULT = $(ROUTER_MARKERS)/fault
router-markers-fault: | $(SLICE_BUILD)/11_route.odb
	rm -rf $(ROUTER_MARKERS_FAULT) && mkdir -p $(ROUTER_MARKERS_FAULT)
	$(OPENROAD_PY) tests/faults/router_marker.py -- $(SLICE_BUILD)/11_route.odb $(ROUTER_MARKERS_FAULT)/planted.odb
	! $(ROUTER_MARKERS_RUN) $(SLICE_MARKER_LAYERS) $(ROUTER_MARKERS_FAULT)/planted.odb $(ROUTER_MARKERS_FAULT)/planted.rpt \
	  > $(ROUTER_MARKERS_FAULT)/planted.log 2>&1
	grep -q "^  marker: .* router_marker_fault" $(ROUTER_MARKERS_FAULT)/planted.log
	! $(ROUTER_MARKERS_RUN) --confirm $(SLICE_MARKER_LAYERS) $(ROUTER_MARKERS_FAULT)/planted.odb \
	  $(ROUTER_MARKERS_FAULT)/planted_confirm.rpt > $(ROUTER_MARKERS_FAULT)/planted_confirm.log 2>&1
	grep -q "^  marker: .* confirmed .* router_marker_fault" $(ROUTER_MARKERS_FAULT)/planted_confirm.log
	grep -q "^FAIL  .* found again in their own tiles" $(ROUTER_MARKERS_FAULT)/planted_confirm.log
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M3\nmarkers end here\n' \
	  > $(ROUTER_MARKERS_FAULT)/unread.rpt
	! openroad -python -exit -no_splash scripts/router_markers.py -- $(SLICE_BUILD)/11_route.odb $(ROUTER_MARKERS_FAULT)/unread.rpt \
	  > $(ROUTER_MARKERS_FAULT)/unread.log 2>&1
	grep -q "^FAIL  .*unread.rpt:4: line not understood: markers end here" $(ROUTER_MARKERS_FAULT)/unread.log
	@echo "router_markers.py failed on the planted wire, in both modes, and on the unknown line, as it must"

own-checks:
	failed=""; for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# The slice is built first. Its sign-off then runs beside the top's build, on
# SIGNOFF_SLICE_BESIDE_CORES cores next to the top's 12 threads. When the
# top's detailed routing leaves violations (it fails and writes
# 7_route_failed.odb), the route-fix stage takes them: a failed database newer
# than the route stage's key is taken as that stage's result, not routed
# again. The choice is written to $(TOP_BUILD)/route_fix.choice, which later
# targets read (flow/top.mk). Once the top is built and the slice's sign-off
# has ended, the top's sign-off, the own checks, the timed capture check and
# the hand-off package run side by side (none of them if the build failed,
# since each would build the failed stage again in the same folder), each
# with its log and exit status in
# build/signoff. The top's sign-off must follow the slice's, because its
# levels check and its power read the slice's own run (R24's top ran beside
# the slice's, saw no slice run, failed levels and counted no slice power).
# build/signoff/times.txt holds the time at which each step ended.
#
# Both sign-off runs apply the release bars by default (SIGNOFF_ARGS), which
# compare the figures with runs/signoff.csv. The command writes that record
# only in a run of its own, never in a release run: after a change that
# moves the figures, run make signoff-record on the built databases, commit
# runs/signoff.csv, and run the sign-off again.
SIGNOFF_ARGS ?= --release
SIGNOFF_SLICE_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_TOP_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_SLICE_BESIDE_CORES ?= 3
SIGNOFF_STEPS = signoff-slice signoff-top own-checks capture-sdf handoff
SIGNOFF_AFTER_BUILD = signoff-top own-checks capture-sdf handoff
ROUTE_KEY = $(TOP_BUILD)/keys/7_route.odb.key
# The timed capture runs beside the top's sign-off, which empties its folder,
# so it takes the flow's extracted wires of both levels, made before it.
SIGNOFF_CAPTURE_SPEF = SIM_SLICE_SPEF_SS=$(SLICE_BUILD)/6_final.spef SIM_SLICE_SPEF_FF=$(SLICE_BUILD)/6_final.spef \
  SIM_TOP_SPEF_SS=$(TOP_BUILD)/6_final.spef SIM_TOP_SPEF_FF=$(TOP_BUILD)/6_final.spef

signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(TOP_BUILD)/route_fix.choice $(SIGNOFF_OUT)/times.txt $(SIGNOFF_OUT)/*.status
	stamp() { echo "$$1 $$(date +%s) $$(date -u +%FT%TZ)" >> $(SIGNOFF_OUT)/times.txt; }; \
	stamp start; \
	$(MAKE) slice-final slice-views; slice=$$?; echo $$slice > $(SIGNOFF_OUT)/build-slice.status; stamp build-slice; \
	if [ $$slice = 0 ]; then \
	  ( $(MAKE) signoff-slice SIGNOFF_CORES=$(SIGNOFF_SLICE_BESIDE_CORES) > $(SIGNOFF_OUT)/signoff-slice.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/signoff-slice.status; stamp signoff-slice ) & \
	else echo "not run: the slice was not built" > $(SIGNOFF_OUT)/signoff-slice.log; \
	  echo 1 > $(SIGNOFF_OUT)/signoff-slice.status; fi; \
	failed_route() { test $(TOP_BUILD)/7_route_failed.odb -nt $(ROUTE_KEY) && \
	  ! test $(TOP_BUILD)/7_route.odb -nt $(TOP_BUILD)/7_route_failed.odb; }; \
	{ [ $$slice = 0 ] && $(MAKE) $(ROUTE_KEY) && \
	  if failed_route; then echo "detailed routing failed before: the route-fix stage takes its database"; \
	  elif $(MAKE) top-route; then :; \
	  else failed_route; fi && \
	  { failed_route && echo 1 || echo 0; } > $(TOP_BUILD)/route_fix.choice && stamp top-route && \
	  $(MAKE) -k top-gds top-report TOP_ROUTE_FIX=$$(cat $(TOP_BUILD)/route_fix.choice); }; \
	echo $$? > $(SIGNOFF_OUT)/build-top.status; stamp build-top; \
	wait; \
	for step in $(SIGNOFF_AFTER_BUILD); do \
	  if [ "$$(cat $(SIGNOFF_OUT)/build-top.status)" != 0 ]; then \
	    echo "not run: the build failed" > $(SIGNOFF_OUT)/$$step.log; echo 1 > $(SIGNOFF_OUT)/$$step.status; continue; fi; \
	  ( $(MAKE) $$step $(SIGNOFF_CAPTURE_SPEF) > $(SIGNOFF_OUT)/$$step.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/$$step.status; stamp $$step ) & \
	done; wait
	failed=""; for step in build-slice build-top $(SIGNOFF_STEPS); do \
	  echo "== $$step: exit $$(cat $(SIGNOFF_OUT)/$$step.status)"; [ -f $(SIGNOFF_OUT)/$$step.log ] && tail -3 $(SIGNOFF_OUT)/$$step.log; \
	  [ "$$(cat $(SIGNOFF_OUT)/$$step.status)" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"

# Descriptions for the chip's test and integration teams, generated from the
# final databases and chain reports as they stand; build those first (make
# slice-final slice-views top-final). Each generator fails on a missing input.
HANDOFF_WORK = build/handoff_work
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
MBIST_DESCRIPTION ?= doc/test/mbist.json
TEST_DOC_INPUTS = $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/reports/4_chains.txt $(SLICE_BUILD)/6_final.odb \
  $(SLICE_BUILD)/reports/8_chains.txt $(SLICE_VIEWS)/mfib_slice.lef $(MBIST_DESCRIPTION)

# generate the descriptions into $(1) (test documents) and $(2) (integration)
define handoff_docs
	$(OPENROAD_PY) scripts/handoff/scan_chains.py -- --top-odb $(TOP_BUILD)/6_final.odb \
	  --top-chains $(TOP_BUILD)/reports/4_chains.txt --slice-odb $(SLICE_BUILD)/6_final.odb \
	  --slice-chains $(SLICE_BUILD)/reports/8_chains.txt --work $(HANDOFF_WORK)/scan --out $(1)
	$(OPENROAD_PY) scripts/handoff/mbist.py -- --top-odb $(TOP_BUILD)/6_final.odb \
	  --slice-odb $(SLICE_BUILD)/6_final.odb --description $(MBIST_DESCRIPTION) --work $(HANDOFF_WORK)/mbist --out $(1)
	$(OPENROAD_PY) scripts/handoff/pins.py -- --top-odb $(TOP_BUILD)/6_final.odb \
	  --slice-odb $(SLICE_BUILD)/6_final.odb --slice-lef $(SLICE_VIEWS)/mfib_slice.lef --out $(1)
	python3 scripts/handoff/constraints.py --out $(1)
	$(OPENROAD_PY) scripts/handoff/power.py -- --top-odb $(TOP_BUILD)/6_final.odb --out $(2)
endef

.PHONY: test-docs test-docs-faults
test-docs:
	@missing=""; for file in $(TEST_DOC_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "test-docs: missing$$missing"; exit 1; fi
	$(call handoff_docs,doc/test,doc)

# Each generator's checks, seen to fail on a bad input from tests/faults.
HANDOFF_FAULTS = build/handoff_faults
test-docs-faults:
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/rtl $(HANDOFF_FAULTS)/pins $(HANDOFF_FAULTS)/root
	python3 tests/faults/handoff_chain_swap.py $(SLICE_BUILD)/reports/8_chains.txt $(HANDOFF_FAULTS)/8_chains.txt
	! $(OPENROAD_PY) scripts/handoff/scan_chains.py -- --top-odb $(TOP_BUILD)/6_final.odb \
	  --top-chains $(TOP_BUILD)/reports/4_chains.txt --slice-odb $(SLICE_BUILD)/6_final.odb \
	  --slice-chains $(HANDOFF_FAULTS)/8_chains.txt --work $(HANDOFF_FAULTS)/work --out $(HANDOFF_FAULTS)/out \
	  > $(HANDOFF_FAULTS)/chain_swap.log 2>&1
	grep -q "^SCAN DESCRIPTION FAIL: slice chain 0 in the database differs from the chain report at flop 5" \
	  $(HANDOFF_FAULTS)/chain_swap.log
	cp -r rtl $(HANDOFF_FAULTS)/rtl/
	sed -i 's/two_pulse_sync ? 2.d2 : 2.d1/two_pulse_sync ? 2'"'"'d2 : 2'"'"'d2/' \
	  $(HANDOFF_FAULTS)/rtl/rtl/mfib_clock_controller.sv
	! $(OPENROAD_PY) scripts/handoff/scan_chains.py -- --top-odb $(TOP_BUILD)/6_final.odb \
	  --top-chains $(TOP_BUILD)/reports/4_chains.txt --slice-odb $(SLICE_BUILD)/6_final.odb \
	  --slice-chains $(SLICE_BUILD)/reports/8_chains.txt --rtl-root $(HANDOFF_FAULTS)/rtl \
	  --work $(HANDOFF_FAULTS)/work --out $(HANDOFF_FAULTS)/out > $(HANDOFF_FAULTS)/pulses.log 2>&1
	grep -q "^SCAN DESCRIPTION FAIL: capture pulses" $(HANDOFF_FAULTS)/pulses.log
	sed -i 's/STATUS_W = 3 + RECORDS \* 9/STATUS_W = 4 + RECORDS * 9/' $(HANDOFF_FAULTS)/rtl/rtl/mfib_pkg.sv
	! $(OPENROAD_PY) scripts/handoff/mbist.py -- --top-odb $(TOP_BUILD)/6_final.odb \
	  --slice-odb $(SLICE_BUILD)/6_final.odb --rtl-root $(HANDOFF_FAULTS)/rtl --work $(HANDOFF_FAULTS)/work \
	  --out $(HANDOFF_FAULTS)/out > $(HANDOFF_FAULTS)/status_length.log 2>&1
	grep -q "^MBIST DESCRIPTION FAIL: MBIST_STATUS is 490 bits" $(HANDOFF_FAULTS)/status_length.log
	python3 tests/faults/handoff_mbist_code.py $(MBIST_DESCRIPTION) $(HANDOFF_FAULTS)/mbist.json
	! $(OPENROAD_PY) scripts/handoff/mbist.py -- --top-odb $(TOP_BUILD)/6_final.odb \
	  --slice-odb $(SLICE_BUILD)/6_final.odb --description $(HANDOFF_FAULTS)/mbist.json --work $(HANDOFF_FAULTS)/work \
	  --out $(HANDOFF_FAULTS)/out > $(HANDOFF_FAULTS)/mbist_code.log 2>&1
	grep -q "^MBIST DESCRIPTION FAIL: .* disagrees with the RTL and the databases: the instruction codes:" \
	  $(HANDOFF_FAULTS)/mbist_code.log
	cp flow/pins/*.pins $(HANDOFF_FAULTS)/pins/
	sed -i -e 's/^jtag_tck$$/jtag_swap/' -e 's/^jtag_tms$$/jtag_tck/' -e 's/^jtag_swap$$/jtag_tms/' \
	  $(HANDOFF_FAULTS)/pins/mfib.pins
	! $(OPENROAD_PY) scripts/handoff/pins.py -- --top-odb $(TOP_BUILD)/6_final.odb \
	  --slice-odb $(SLICE_BUILD)/6_final.odb --slice-lef $(SLICE_VIEWS)/mfib_slice.lef \
	  --pins-dir $(HANDOFF_FAULTS)/pins --out $(HANDOFF_FAULTS)/out > $(HANDOFF_FAULTS)/pins.log 2>&1
	grep -q "^PIN ORDER FAIL: mfib: west edge differs from the pin order at pin 2" $(HANDOFF_FAULTS)/pins.log
	cp -r constraints signoff $(HANDOFF_FAULTS)/root/
	sed -i 's/-max 380 \[get_ports {req_valid/-max 300 [get_ports {req_valid/' \
	  $(HANDOFF_FAULTS)/root/constraints/mfib/interfaces.sdc
	! python3 scripts/handoff/constraints.py --root $(HANDOFF_FAULTS)/root --out $(HANDOFF_FAULTS)/out \
	  > $(HANDOFF_FAULTS)/budget.log 2>&1
	grep -q "^CONSTRAINTS FAIL: mfib: func: input delay max 300.0 ps on .*looser than 380 ps" $(HANDOFF_FAULTS)/budget.log
	$(OPENROAD_PY) tests/faults/handoff_power_strap.py -- $(TOP_BUILD)/6_final.odb $(HANDOFF_FAULTS)/strap.odb
	! $(OPENROAD_PY) scripts/handoff/power.py -- --top-odb $(HANDOFF_FAULTS)/strap.odb \
	  --out $(HANDOFF_FAULTS)/out > $(HANDOFF_FAULTS)/strap.log 2>&1
	grep -q "^POWER DESCRIPTION FAIL: VDD pins at x .* are not its M9 straps" $(HANDOFF_FAULTS)/strap.log
	$(HANDOFF_PYTHON) tests/faults/handoff_gds_empty.py $(SLICE_BUILD)/6_final.gds $(HANDOFF_FAULTS)/empty.gds \
	  mfib_slice
	! $(HANDOFF_PYTHON) scripts/handoff/gds_cells.py $(HANDOFF_FAULTS)/empty.gds --top mfib_slice \
	  > $(HANDOFF_FAULTS)/empty.log 2>&1
	grep -q "^GDS CELLS FAIL: .* holds empty cells \['stray_empty_cell'\]" $(HANDOFF_FAULTS)/empty.log
	mkdir -p $(HANDOFF_FAULTS)/docs/test
	cp $(addprefix doc/test/,$(HANDOFF_TEST_DOCS)) $(HANDOFF_FAULTS)/docs/test/
	cp $(addprefix doc/,$(HANDOFF_DOCS)) $(HANDOFF_FAULTS)/docs/
	sed -i '3s/^\([0-9]*\),\([0-9]*\),/\1,9\2,/' $(HANDOFF_FAULTS)/docs/test/scan_chains.csv
	! python3 scripts/handoff/compare_docs.py --built $(HANDOFF_FAULTS)/docs --committed doc \
	  $(addprefix test/,$(HANDOFF_TEST_DOCS)) $(HANDOFF_DOCS) > $(HANDOFF_FAULTS)/compare.log 2>&1
	grep -q "^DESCRIPTIONS DIFFER: doc/test/scan_chains.csv: the scan chains: line 3:" $(HANDOFF_FAULTS)/compare.log
	@echo "every hand-off generator failed on its bad input, as it must"

# The package check, seen to fail on a package whose func constraints hold
# only the clock.
.PHONY: handoff-check-fault
handoff-check-fault:
	@missing=""; for file in $(HANDOFF)/mfib/mfib.v $(HANDOFF)/mfib/mfib.spef $(HANDOFF)/mfib_slice/mfib_slice_slow.lib; do \
	  [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff-check-fault: missing$$missing (run make handoff)"; exit 1; fi
	rm -rf $(HANDOFF_FAULTS)/package && mkdir -p $(HANDOFF_FAULTS)/package/mfib/sdc
	ln -s $(abspath $(HANDOFF))/mfib/mfib.v $(abspath $(HANDOFF))/mfib/mfib.spef $(HANDOFF_FAULTS)/package/mfib/
	ln -s $(abspath $(HANDOFF))/mfib_slice $(HANDOFF_FAULTS)/package/mfib_slice
	echo "create_clock -name clk -period 943 [get_ports clk]" > $(HANDOFF_FAULTS)/package/mfib/sdc/func.sdc
	! HANDOFF=$(HANDOFF_FAULTS)/package HANDOFF_LEVEL=mfib HANDOFF_MODE=func sta -no_splash -exit \
	  scripts/handoff/package_check.tcl > $(HANDOFF_FAULTS)/package.log 2>&1
	grep -q "the package's constraints leave findings" $(HANDOFF_FAULTS)/package.log
	@echo "the package check failed on constraints that hold only the clock, as it must"

# Hand-off package of both levels from the final databases: layout, netlists,
# abstracts, timing views at three corners, extracted wires, the constraints
# of each mode resolved on the final database, and the descriptions, which
# must equal the committed ones.
HANDOFF = build/handoff
HANDOFF_LOGS = build/handoff_logs
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 2
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift capture mbist
HANDOFF_TEST_DOCS = scan.rst scan_chains.json scan_chains.csv mbist.rst mbist_records.csv pins.rst pins_mfib.csv \
  pins_mfib_slice.csv constraints.rst constraints.json
HANDOFF_DOCS = integration_power.rst integration_power.csv integration_bumps.csv
HANDOFF_INPUTS = $(TEST_DOC_INPUTS) $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef \
  $(SLICE_BUILD)/views.tcl $(addprefix $(SLICE_VIEWS)/mfib_slice_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
  $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/views.tcl \
  doc/integration.rst doc/interface.rst \
  $(addprefix doc/test/,$(HANDOFF_TEST_DOCS)) $(addprefix doc/,$(HANDOFF_DOCS))

# The package needs the top's final report to have passed. The report is not
# made here, so that the hand-off, run beside the sign-off and the own
# checks, never rewrites the SPEF that they read.
handoff: slice-final slice-views top-gds
	@[ -f $(TOP_BUILD)/reports/8_final.txt ] || { echo "handoff: the top's final report has not passed (make top-report)"; exit 1; }
	@missing=""; for file in $(HANDOFF_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; exit 1; fi
	@older() { [ $$(stat -c %Y $$1) -lt $$(( $$(stat -c %Y $$2) - 300 )) ]; }; stale=""; \
	for file in $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef \
	  $(SLICE_VIEWS)/mfib_slice.lef $(addprefix $(SLICE_VIEWS)/mfib_slice_,$(addsuffix .lib,$(HANDOFF_CORNERS))); do \
	  older $$file $(SLICE_BUILD)/6_final.odb && stale="$$stale $$file"; done; \
	for file in $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef; do \
	  older $$file $(TOP_BUILD)/6_final.odb && stale="$$stale $$file"; done; \
	older $(TOP_BUILD)/6_final.gds $(SLICE_BUILD)/6_final.gds && stale="$$stale $(TOP_BUILD)/6_final.gds"; \
	if [ -n "$$stale" ]; then echo "handoff: written more than 5 minutes before the database they come from:$$stale"; \
	  exit 1; fi
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/mfib_slice/sdc $(HANDOFF)/mfib/sdc $(HANDOFF)/doc/test $(HANDOFF_LOGS)

	# layout, netlists, wires and the slice's views
	for level in mfib_slice:$(SLICE_BUILD) mfib:$(TOP_BUILD); do \
	  name=$${level%%:*}; build=$${level#*:}; \
	  for kind in gds v spef; do cp $$build/6_final.$$kind $(HANDOFF)/$$name/$$name.$$kind || exit 1; done; \
	done
	cp $(SLICE_VIEWS)/mfib_slice.lef $(addprefix $(SLICE_VIEWS)/mfib_slice_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	  $(HANDOFF)/mfib_slice/

	# the top's own views, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LEVEL=mfib HANDOFF_BUILD=$(TOP_BUILD) HANDOFF_OUT=$(HANDOFF)/mfib HANDOFF_CORNER=$$corner HANDOFF_MODEL=1 \
	    $(HANDOFF_OPENROAD) scripts/handoff/views.tcl > $(HANDOFF_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/views_$$corner.log; exit 1; }; \
	  tail -1 $(HANDOFF_LOGS)/views_$$corner.log; \
	done

	# each mode's constraints, resolved at SS
	for level in mfib_slice:$(SLICE_BUILD) mfib:$(TOP_BUILD); do \
	  name=$${level%%:*}; build=$${level#*:}; \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_LEVEL=$$name HANDOFF_BUILD=$$build HANDOFF_OUT=$(HANDOFF)/$$name/sdc HANDOFF_CORNER=slow \
	      HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) scripts/handoff/views.tcl > $(HANDOFF_LOGS)/sdc_$${name}_$$mode.log 2>&1 \
	      || { tail -20 $(HANDOFF_LOGS)/sdc_$${name}_$$mode.log; exit 1; }; \
	    tail -1 $(HANDOFF_LOGS)/sdc_$${name}_$$mode.log; \
	  done; \
	done

	# the package read back on its own in each mode: netlist, views, wires and constraints
	for level in mfib_slice mfib; do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF=$(HANDOFF) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode sta -no_splash -exit scripts/handoff/package_check.tcl \
	      > $(HANDOFF_LOGS)/check_$${level}_$$mode.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/check_$${level}_$$mode.log; exit 1; }; \
	    tail -1 $(HANDOFF_LOGS)/check_$${level}_$$mode.log; \
	  done; \
	done

	# every cell of each GDS has layout but the SRAM's
	$(HANDOFF_PYTHON) scripts/handoff/gds_cells.py $(HANDOFF)/mfib_slice/mfib_slice.gds --top mfib_slice
	$(HANDOFF_PYTHON) scripts/handoff/gds_cells.py $(HANDOFF)/mfib/mfib.gds --top mfib

	# descriptions from the final databases, equal to the committed ones
	$(call handoff_docs,$(HANDOFF)/doc/test,$(HANDOFF)/doc)
	python3 scripts/handoff/compare_docs.py --built $(HANDOFF)/doc --committed doc \
	  $(addprefix test/,$(HANDOFF_TEST_DOCS)) $(HANDOFF_DOCS)
	cp doc/integration.rst doc/interface.rst $(HANDOFF)/doc/
	cp $(MBIST_DESCRIPTION) $(HANDOFF)/doc/test/mbist.json
	cp flow/pins/mfib.pins flow/pins/mfib_slice.pins $(HANDOFF)/doc/test/

	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off package in $(HANDOFF): $$(wc -l < $(HANDOFF)/SHA256SUMS) files"

# Layout pictures of the routed levels for the README, written by
# flow/scripts/image.tcl from the final databases.
.PHONY: images
images: doc/images/mfib_routed.png doc/images/mfib_slice_routed.png

build/keys/%.key: FORCE
	+@$(STAGE_KEY) update $@ $* '' $(filter-out FORCE,$^)

build/keys/doc/images/mfib_routed.png.key: $(TOP_KEYS)/6_final.odb.key flow/scripts/image.tcl flow/scripts/level.tcl

build/keys/doc/images/mfib_slice_routed.png.key: $(SLICE_KEYS)/6_final.odb.key flow/scripts/image.tcl flow/scripts/level.tcl

doc/images/mfib_routed.png: build/keys/doc/images/mfib_routed.png.key | $(TOP_BUILD)/6_final.odb
	FLOW_LEVEL=top TOP_BUILD=$(TOP_BUILD) IMAGE_ODB=$(TOP_BUILD)/6_final.odb IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_init -no_splash flow/scripts/image.tcl \
	  > build/image_top.log 2>&1 || { tail -20 build/image_top.log; exit 1; }

doc/images/mfib_slice_routed.png: build/keys/doc/images/mfib_slice_routed.png.key | $(SLICE_BUILD)/6_final.odb
	FLOW_LEVEL=slice SLICE_BUILD=$(SLICE_BUILD) IMAGE_ODB=$(SLICE_BUILD)/6_final.odb IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_init -no_splash flow/scripts/image.tcl \
	  > build/image_slice.log 2>&1 || { tail -20 build/image_slice.log; exit 1; }

# Stage keys: update them, then list each stage as current, missing or to be
# run again with the inputs that changed. The early top has a folder of its own.
SLICE_STAGES = 1_synth.v 2_floorplan.odb 3_pins.odb 4_macros.odb 5_pdn.odb 6_scan.odb 7_place.odb \
  $(addprefix views_placed/,$(SLICE_VIEW_LIBS)) 8_stitch.odb 9_cts.odb 10_groute.odb 11_route.odb 6_final.odb \
  reports/13_final.txt reports/13_clock_slow.txt reports/13_clock_fast.txt klayout.lyt 6_final.gds \
  $(addprefix views/,$(SLICE_VIEW_LIBS))
TOP_STAGES = synth/1_synth.v 2_1_floorplan.odb 2_2_pins.odb 2_3_pdn.odb 2_4_scan.odb 3_place.odb 4_stitch.odb \
  5_cts.odb 6_groute.odb 7_route.odb $(if $(filter 1,$(TOP_ECO)),7_eco.odb 7_eco2.odb) 6_final.odb reports/8_final.txt \
  klayout.lyt 6_final.gds

keys: keys-slice keys-top
	@$(MAKE) --no-print-directory keys-top $(TOP_EARLY)

keys-slice: $(SLICE_STAGES:%=$(SLICE_KEYS)/%.key)
	@for stage in $(SLICE_STAGES); do $(STAGE_KEY) status $(SLICE_KEYS)/$$stage.key $(SLICE_BUILD)/$$stage; done

keys-top: $(TOP_STAGES:%=$(TOP_KEYS)/%.key)
	@for stage in $(TOP_STAGES); do $(STAGE_KEY) status $(TOP_KEYS)/$$stage.key $(TOP_BUILD)/$$stage; done

FORCE:
