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
OPENROAD_PY = openroad -python -exit -no_splash

.PHONY: help ci lock ci-steps model-test cases function-slice function-top early-slice early-top \
  check-floorplan-slice check-floorplan-top top-place-early keys keys-slice keys-top FORCE

help:
	@echo "make ci                the checks that CI runs (see README)"
	@echo "make model-test        reference model self-test"
	@echo "make cases             regenerate tests/cases from the model"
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
CI_STEPS = lock model-test function-slice function-top slice-place early-slice check-floorplan-slice \
  top-place-early early-top check-floorplan-top

lock:
	signoff lock

ci:
	for step in $(CI_STEPS); do $(MAKE) $$step || exit 1; done

ci-steps:
	@echo $(CI_STEPS)

# Full sign-off: both levels from a clean checkout to GDS, the command at each
# level, then the project's own checks. Every step runs, and the target fails
# if any did.
SIGNOFF_OUT = build/signoff
OWN_CHECKS = check-scan-paths shift-sim-all mbist-gate mbist-faults capture-gate tap-reset-proof xprop flat-timing skew \
  hold-area slvt chain-balance clock-rule check-final-slice check-final-top

.PHONY: signoff signoff-slice signoff-top own-checks handoff check-final-slice check-final-top check-scan-paths \
  check-scan-paths-fault

# The proof behind the top's cut of the paths into the slices' scan inputs,
# and its failure on a slice whose scan input also reaches a D pin.
check-scan-paths: $(SLICE_BUILD)/6_final.odb
	$(OPENROAD_PY) scripts/check_scan_paths.py -- $<

check-scan-paths-fault: $(SLICE_BUILD)/6_final.odb
	mkdir -p build/checks/scan_paths
	$(OPENROAD_PY) tests/faults/scan_path_leak.py -- $< build/checks/scan_paths/leak.odb
	! $(OPENROAD_PY) scripts/check_scan_paths.py -- build/checks/scan_paths/leak.odb \
	  > build/checks/scan_paths/leak.log 2>&1
	grep -q "^FAIL  scan_in\[0\] .*not SI" build/checks/scan_paths/leak.log
	@echo "check_scan_paths.py failed on the planted leak, as it must"

signoff-slice: slice-final slice-views
	signoff run signoff/mfib_slice.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mfib_slice

signoff-top: top-gds
	signoff run signoff/mfib.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mfib

check-final-slice: $(SLICE_BUILD)/6_final.odb
	$(OPENROAD_PY) scripts/check_floorplan.py -- slice $<

check-final-top: $(TOP_BUILD)/6_final.odb
	$(OPENROAD_PY) scripts/check_floorplan.py -- top $<

own-checks:
	failed=""; for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

signoff:
	failed=""; for step in signoff-slice signoff-top own-checks handoff; do \
	  $(MAKE) $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"

# hand-off views of both levels
HANDOFF = build/handoff
handoff: slice-final slice-views top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mfib_slice $(HANDOFF)/mfib
	cp $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef $(SLICE_VIEWS)/mfib_slice.lef \
	  $(SLICE_VIEWS)/mfib_slice_*.lib $(HANDOFF)/mfib_slice/
	cp constraints/mfib_slice/*.sdc $(HANDOFF)/mfib_slice/
	cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(HANDOFF)/mfib/
	cp constraints/mfib/*.sdc $(HANDOFF)/mfib/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"

# Layout pictures of the routed levels for the README, written by
# flow/scripts/image.tcl from the final databases.
.PHONY: images
images: doc/images/mfib_routed.png doc/images/mfib_slice_routed.png

build/keys/%.key: FORCE
	+@$(STAGE_KEY) update $@ $* '' $(filter-out FORCE,$^)

build/keys/doc/images/mfib_routed.png.key: $(TOP_KEYS)/6_final.odb.key flow/scripts/image.tcl

build/keys/doc/images/mfib_slice_routed.png.key: $(SLICE_KEYS)/6_final.odb.key flow/scripts/image.tcl

doc/images/mfib_routed.png: build/keys/doc/images/mfib_routed.png.key | $(TOP_BUILD)/6_final.odb
	IMAGE_ODB=$(TOP_BUILD)/6_final.odb IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/scripts/image.tcl \
	  > build/image_top.log 2>&1 || { tail -20 build/image_top.log; exit 1; }

doc/images/mfib_slice_routed.png: build/keys/doc/images/mfib_slice_routed.png.key | $(SLICE_BUILD)/6_final.odb
	IMAGE_ODB=$(SLICE_BUILD)/6_final.odb IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/scripts/image.tcl \
	  > build/image_slice.log 2>&1 || { tail -20 build/image_slice.log; exit 1; }

# Stage keys: update them, then list each stage as current, missing or to be
# run again with the inputs that changed. The early top has a folder of its own.
SLICE_STAGES = 1_synth.v 2_floorplan.odb 3_pins.odb 4_macros.odb 5_pdn.odb 6_scan.odb 7_place.odb \
  $(addprefix views_placed/,$(SLICE_VIEW_LIBS)) 8_stitch.odb 9_cts.odb 10_groute.odb 11_route.odb 6_final.odb \
  reports/13_final.txt reports/13_clock_slow.txt reports/13_clock_fast.txt klayout.lyt 6_final.gds \
  $(addprefix views/,$(SLICE_VIEW_LIBS))
TOP_STAGES = synth/1_synth.v 2_1_floorplan.odb 2_2_pins.odb 2_3_pdn.odb 2_4_scan.odb 3_place.odb 4_stitch.odb \
  5_cts.odb 6_groute.odb 7_route.odb $(if $(filter 1,$(TOP_ECO)),7_eco.odb) 6_final.odb reports/8_final.txt \
  klayout.lyt 6_final.gds

keys: keys-slice keys-top
	@$(MAKE) --no-print-directory keys-top $(TOP_EARLY)

keys-slice: $(SLICE_STAGES:%=$(SLICE_KEYS)/%.key)
	@for stage in $(SLICE_STAGES); do $(STAGE_KEY) status $(SLICE_KEYS)/$$stage.key $(SLICE_BUILD)/$$stage; done

keys-top: $(TOP_STAGES:%=$(TOP_KEYS)/%.key)
	@for stage in $(TOP_STAGES); do $(STAGE_KEY) status $(TOP_KEYS)/$$stage.key $(TOP_BUILD)/$$stage; done

FORCE:
