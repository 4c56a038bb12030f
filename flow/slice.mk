# mfib_slice flow rules

SLICE_BUILD ?= build/mfib_slice
SLICE_SDC ?= constraints/mfib_slice/func.sdc
SLICE_THREADS ?= 8
SLICE_RTL ?= $(addprefix rtl/, \
  mfib_pkg.sv \
  mfib_secded_decode.sv \
  mfib_sram.sv \
  mfib_mbist_compare.sv \
  mfib_level.sv \
  mfib_slice.sv)

SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_EARLY_VIEWS = $(SLICE_BUILD)/views_placed
SLICE_ORFS = $(SLICE_BUILD)/orfs
SLICE_ORFS_RESULTS = $(SLICE_ORFS)/results/asap7/mfib_slice/base
SLICE_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/mfib_slice/config.mk) \
  WORK_HOME=$(abspath $(SLICE_ORFS)) \
  FLOW_VARIANT=base \
  NUM_CORES=$(SLICE_THREADS) \
  SLICE_RTL='$(abspath $(SLICE_RTL))' \
  SLICE_SDC=$(abspath $(SLICE_BUILD))/synth.sdc

SLICE_ENV = FLOW_LEVEL=slice SLICE_BUILD=$(SLICE_BUILD) SLICE_SDC=$(SLICE_SDC)
SLICE_OPENROAD = $(SLICE_ENV) \
  /usr/bin/time -f 'wall time %e s, peak memory %M kB' \
  openroad -exit -no_init -no_splash -threads $(SLICE_THREADS)

.PHONY: slice slice-synth slice-floorplan slice-pins slice-macros slice-pdn slice-scan slice-place slice-views slice-early-views \
  slice-stitch slice-cts slice-groute slice-route slice-fill slice-gds slice-report slice-final slice-clean

slice: slice-place

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pins: $(SLICE_BUILD)/3_pins.odb
slice-macros: $(SLICE_BUILD)/4_macros.odb
slice-pdn: $(SLICE_BUILD)/5_pdn.odb
slice-scan: $(SLICE_BUILD)/6_scan.odb
slice-place: $(SLICE_BUILD)/7_place.odb
slice-views: $(addprefix $(SLICE_VIEWS)/,mfib_slice.lef mfib_slice_slow.lib mfib_slice_typical.lib mfib_slice_fast.lib)
slice-early-views: $(addprefix $(SLICE_EARLY_VIEWS)/,mfib_slice.lef mfib_slice_slow.lib mfib_slice_typical.lib \
  mfib_slice_fast.lib)
slice-stitch: $(SLICE_BUILD)/8_stitch.odb
slice-cts: $(SLICE_BUILD)/9_cts.odb
slice-groute: $(SLICE_BUILD)/10_groute.odb
slice-route: $(SLICE_BUILD)/11_route.odb
slice-fill: $(SLICE_BUILD)/6_final.odb
slice-gds: $(SLICE_BUILD)/6_final.gds
slice-report: $(SLICE_BUILD)/reports/13_final.txt $(SLICE_BUILD)/reports/13_clock_slow.txt \
  $(SLICE_BUILD)/reports/13_clock_fast.txt
slice-final: slice-gds slice-report

# Each stage output depends on its key, which lists the SHA-256 of the stage's
# scripts, constraints, sources and settings and the key of the stage before,
# and changes date only when that list changes. The stage before is an
# order-only prerequisite: it must exist, but its date does not count.
SLICE_KEYS = $(SLICE_BUILD)/keys
SLICE_KEY_SETTINGS = FLOW_HOME=$(FLOW_HOME) SLICE_SDC=$(SLICE_SDC) SLICE_THREADS=$(SLICE_THREADS)
SLICE_SDC_FILES = $(wildcard $(dir $(SLICE_SDC))*.sdc)

$(SLICE_KEYS)/%.key: FORCE flow/scripts/level.tcl
	+@$(STAGE_KEY) update $@ $(SLICE_BUILD)/$* '$(SLICE_KEY_SETTINGS)' $(filter-out FORCE,$^)

# Synthesis by ORFS, with the view lists that the later stages read. The
# clock period for mapping is set in the configuration, so the constraints
# matter from placement on. ORFS reads a copy of the SDC, so it gets one that
# sources the real file by its full path, and the files that file sources are
# still found.
$(SLICE_KEYS)/1_synth.v.key: $(SLICE_RTL) flow/mfib_slice/config.mk

$(SLICE_BUILD)/1_synth.v: $(SLICE_KEYS)/1_synth.v.key
	rm -rf $(SLICE_ORFS)
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	echo "source $(abspath $(SLICE_SDC))" > $(SLICE_BUILD)/synth.sdc
	/usr/bin/time -f 'wall time %e s, peak memory %M kB' $(SLICE_ORFS_MAKE) synth > $(SLICE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/1_synth.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/1_synth.log
	$(SLICE_ORFS_MAKE) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-LIB_FILES \
	    print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  | sed -n -e 's/^TECH_LEF: *\(.*\)/set lefs [list \1]/p' \
	    -e 's/^SC_LEF: *\(.*\)/lappend lefs \1/p' \
	    -e 's/^ADDITIONAL_LEFS: *\(.*\)/lappend lefs \1/p' \
	    -e 's/^LIB_FILES: *\(.*\)/set slow_libs [list \1]/p' \
	    -e 's/^BC_NLDM_LIB_FILES: *\(.*\)/set fast_libs [list \1]/p' \
	    -e 's/^ADDITIONAL_LIBS: *\(.*\)/lappend fast_libs \1/p' > $(SLICE_BUILD)/views.tcl
	cp $(SLICE_ORFS)/reports/asap7/mfib_slice/base/synth_stat.txt $(SLICE_BUILD)/reports/1_synth_stat.txt
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@

# own stages, each from the database of the one before
$(SLICE_KEYS)/2_floorplan.odb.key: $(SLICE_KEYS)/1_synth.v.key flow/scripts/floorplan.tcl

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_KEYS)/2_floorplan.odb.key | $(SLICE_BUILD)/1_synth.v
	$(SLICE_OPENROAD) flow/scripts/floorplan.tcl > $(SLICE_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/2_floorplan.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/2_floorplan.log

$(SLICE_KEYS)/3_pins.odb.key: $(SLICE_KEYS)/2_floorplan.odb.key flow/scripts/pins.tcl flow/pins/mfib_slice.pins

$(SLICE_BUILD)/3_pins.odb: $(SLICE_KEYS)/3_pins.odb.key | $(SLICE_BUILD)/2_floorplan.odb
	$(SLICE_OPENROAD) flow/scripts/pins.tcl > $(SLICE_BUILD)/logs/3_pins.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/3_pins.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/3_pins.log

$(SLICE_KEYS)/4_macros.odb.key: $(SLICE_KEYS)/3_pins.odb.key flow/scripts/macros.tcl

$(SLICE_BUILD)/4_macros.odb: $(SLICE_KEYS)/4_macros.odb.key | $(SLICE_BUILD)/3_pins.odb
	$(SLICE_OPENROAD) flow/scripts/macros.tcl > $(SLICE_BUILD)/logs/4_macros.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/4_macros.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/4_macros.log

$(SLICE_KEYS)/5_pdn.odb.key: $(SLICE_KEYS)/4_macros.odb.key flow/scripts/pdn.tcl

$(SLICE_BUILD)/5_pdn.odb: $(SLICE_KEYS)/5_pdn.odb.key | $(SLICE_BUILD)/4_macros.odb
	$(SLICE_OPENROAD) flow/scripts/pdn.tcl > $(SLICE_BUILD)/logs/5_pdn.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/5_pdn.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/5_pdn.log

$(SLICE_KEYS)/6_scan.odb.key: $(SLICE_KEYS)/5_pdn.odb.key flow/scripts/scan.tcl

$(SLICE_BUILD)/6_scan.odb: $(SLICE_KEYS)/6_scan.odb.key | $(SLICE_BUILD)/5_pdn.odb
	$(SLICE_OPENROAD) flow/scripts/scan.tcl > $(SLICE_BUILD)/logs/6_scan.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/6_scan.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/6_scan.log

$(SLICE_KEYS)/7_place.odb.key: $(SLICE_KEYS)/6_scan.odb.key flow/scripts/place.tcl flow/scripts/image.tcl \
  $(SLICE_SDC_FILES)

$(SLICE_BUILD)/7_place.odb: $(SLICE_KEYS)/7_place.odb.key | $(SLICE_BUILD)/6_scan.odb
	$(SLICE_OPENROAD) flow/scripts/place.tcl > $(SLICE_BUILD)/logs/7_place.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/7_place.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/7_place.log
	$(SLICE_ENV) IMAGE_ODB=$@ IMAGE_PNG=$(SLICE_BUILD)/reports/7_place.png QT_QPA_PLATFORM=offscreen \
	  timeout 300 openroad -gui -no_init -no_splash flow/scripts/image.tcl > $(SLICE_BUILD)/logs/7_image.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/7_image.log; rm -f $@; exit 1; }

# scan chains, clock tree and routing, each from the database of the one before
$(SLICE_KEYS)/8_stitch.odb.key: $(SLICE_KEYS)/7_place.odb.key flow/scripts/stitch.tcl $(SLICE_SDC_FILES)

$(SLICE_BUILD)/8_stitch.odb: $(SLICE_KEYS)/8_stitch.odb.key | $(SLICE_BUILD)/7_place.odb
	$(SLICE_OPENROAD) flow/scripts/stitch.tcl > $(SLICE_BUILD)/logs/8_stitch.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/8_stitch.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/8_stitch.log

$(SLICE_KEYS)/9_cts.odb.key: $(SLICE_KEYS)/8_stitch.odb.key flow/scripts/cts.tcl $(SLICE_SDC_FILES)

$(SLICE_BUILD)/9_cts.odb: $(SLICE_KEYS)/9_cts.odb.key | $(SLICE_BUILD)/8_stitch.odb
	$(SLICE_OPENROAD) flow/scripts/cts.tcl > $(SLICE_BUILD)/logs/9_cts.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/9_cts.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/9_cts.log

$(SLICE_KEYS)/10_groute.odb.key: $(SLICE_KEYS)/9_cts.odb.key flow/scripts/groute.tcl $(SLICE_SDC_FILES)

$(SLICE_BUILD)/10_groute.odb: $(SLICE_KEYS)/10_groute.odb.key | $(SLICE_BUILD)/9_cts.odb
	$(SLICE_OPENROAD) flow/scripts/groute.tcl > $(SLICE_BUILD)/logs/10_groute.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/10_groute.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/10_groute.log

$(SLICE_KEYS)/11_route.odb.key: $(SLICE_KEYS)/10_groute.odb.key flow/scripts/route.tcl

$(SLICE_BUILD)/11_route.odb: $(SLICE_KEYS)/11_route.odb.key | $(SLICE_BUILD)/10_groute.odb
	$(SLICE_OPENROAD) flow/scripts/route.tcl > $(SLICE_BUILD)/logs/11_route.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/11_route.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/11_route.log

$(SLICE_KEYS)/6_final.odb.key: $(SLICE_KEYS)/11_route.odb.key flow/scripts/fill.tcl

$(SLICE_BUILD)/6_final.odb: $(SLICE_KEYS)/6_final.odb.key | $(SLICE_BUILD)/11_route.odb
	FILL_IN=$(SLICE_BUILD)/11_route.odb $(SLICE_OPENROAD) flow/scripts/fill.tcl > $(SLICE_BUILD)/logs/12_fill.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/12_fill.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/12_fill.log

$(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v: $(SLICE_BUILD)/6_final.odb

# Every mode at both corners, each in a session of its own, the first of
# which extracts the wires into the SPEF that the others and the views read.
# The target fails on any miss, once every report is written.
SLICE_MODES = func shift capture mbist

$(SLICE_KEYS)/reports/13_final.txt.key: $(SLICE_KEYS)/6_final.odb.key flow/scripts/final_report.tcl $(SLICE_SDC_FILES)

$(SLICE_BUILD)/reports/13_final.txt: $(SLICE_KEYS)/reports/13_final.txt.key | $(SLICE_BUILD)/6_final.odb
	rm -f $(SLICE_BUILD)/6_final.spef $@
	REPORT_MODE=func REPORT_CORNER=slow $(SLICE_OPENROAD) flow/scripts/final_report.tcl \
	  > $(SLICE_BUILD)/logs/13_report_func_slow.log 2>&1; echo $$? > $(SLICE_BUILD)/logs/13_report_func_slow.status
	for mode in $(SLICE_MODES); do for corner in slow fast; do \
	  [ $$mode/$$corner = func/slow ] && continue; \
	  ( REPORT_MODE=$$mode REPORT_CORNER=$$corner $(SLICE_ENV) openroad -exit -no_init -no_splash -threads 2 \
	      flow/scripts/final_report.tcl > $(SLICE_BUILD)/logs/13_report_$${mode}_$$corner.log 2>&1; \
	    echo $$? > $(SLICE_BUILD)/logs/13_report_$${mode}_$$corner.status ) & \
	done; done; wait
	failed=0; for mode in $(SLICE_MODES); do for corner in slow fast; do \
	  head -1 $(SLICE_BUILD)/reports/13_final_$${mode}_$$corner.txt || failed=1; \
	  [ "$$(cat $(SLICE_BUILD)/logs/13_report_$${mode}_$$corner.status)" = 0 ] || failed=1; \
	done; done > $@.part; cat $@.part; \
	if [ $$failed = 0 ]; then mv $@.part $@; else echo "the final report shows misses"; exit 1; fi

# clock arrivals, each corner in a session of its own
$(SLICE_KEYS)/reports/13_clock_slow.txt.key $(SLICE_KEYS)/reports/13_clock_fast.txt.key: \
  $(SLICE_KEYS)/reports/13_final.txt.key flow/scripts/clock_report.tcl $(SLICE_SDC_FILES)

$(SLICE_BUILD)/reports/13_clock_slow.txt $(SLICE_BUILD)/reports/13_clock_fast.txt: $(SLICE_BUILD)/reports/13_clock_%.txt: \
  $(SLICE_KEYS)/reports/13_clock_%.txt.key | $(SLICE_BUILD)/reports/13_final.txt
	CLOCK_CORNER=$* $(SLICE_OPENROAD) flow/scripts/clock_report.tcl > $(SLICE_BUILD)/logs/13_clock_$*.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/13_clock_$*.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/13_clock_$*.log

# Stream the GDS with KLayout from the DEF and the cells' GDS. The technology
# file names the LEFs relative to the DEF's folder, or the vias are lost with
# only a warning. The SRAM has no layout in the platform, so its cell stays
# empty and is allowed to.
SLICE_PLATFORM = $(FLOW_HOME)/platforms/asap7
SLICE_GDS_FILES = $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_KEYS)/klayout.lyt.key: $(SLICE_KEYS)/1_synth.v.key

$(SLICE_BUILD)/klayout.lyt: $(SLICE_KEYS)/klayout.lyt.key | $(SLICE_BUILD)/1_synth.v
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ \
	  --lef-files $$(grep -o '[^ ]*\.lef' $(SLICE_BUILD)/views.tcl) \
	  --reference-dir $(SLICE_BUILD)

$(SLICE_KEYS)/6_final.gds.key: $(SLICE_KEYS)/6_final.odb.key $(SLICE_KEYS)/klayout.lyt.key

$(SLICE_BUILD)/6_final.gds: $(SLICE_KEYS)/6_final.gds.key | $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='^fakeram_256x64$$' /usr/bin/time -f 'wall time %e s, peak memory %M kB' \
	  klayout -zz \
	  -rd design_name=mfib_slice \
	  -rd in_def=$(SLICE_BUILD)/6_final.def \
	  -rd in_files="$(SLICE_GDS_FILES)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(SLICE_BUILD)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/14_gds.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/14_gds.log; rm -f $@; exit 1; }
	! grep -i -e error -e 'not found' -e 'could not' $(SLICE_BUILD)/logs/14_gds.log || { rm -f $@; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/14_gds.log

# Views for the top. Their constraints drop set_driving_cell, because
# write_timing_model counts the driving cell into every arc, the case analysis,
# because the top times every mode with the same view and sets its own, and the
# design-wide derates, which the top applies to the view's arcs itself. The
# SRAM's own derate stays, since the top has no SRAM of its own to apply it to.
SLICE_VIEW_SDC_DIR = $(SLICE_BUILD)/view_constraints
SLICE_VIEW_SDC = $(patsubst constraints/mfib_slice/%,$(SLICE_VIEW_SDC_DIR)/%,$(wildcard constraints/mfib_slice/*.sdc))

SLICE_VIEW_SDC_KEYS = $(patsubst $(SLICE_BUILD)/%,$(SLICE_KEYS)/%.key,$(SLICE_VIEW_SDC))

$(SLICE_VIEW_SDC_KEYS): $(SLICE_KEYS)/view_constraints/%.key: constraints/mfib_slice/%

$(SLICE_VIEW_SDC): $(SLICE_VIEW_SDC_DIR)/%: $(SLICE_KEYS)/view_constraints/%.key
	mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_case_analysis/d' \
	  -e '/^[[:space:]]*set_timing_derate.*_delay$$/d' constraints/mfib_slice/$* > $@

# Final views come from the routed slice with its extracted wires and built
# tree, so the Liberty carries the tree's insertion delay for the top's tree.
# Each corner is written in a session of its own: with both loaded, the fast
# view takes the slow clock-to-output. The abstract comes with the slow view.
SLICE_VIEW_LIBS = mfib_slice_slow.lib mfib_slice_typical.lib mfib_slice_fast.lib

$(addprefix $(SLICE_KEYS)/views/,$(SLICE_VIEW_LIBS:=.key)): $(SLICE_KEYS)/reports/13_final.txt.key $(SLICE_VIEW_SDC_KEYS) \
  flow/scripts/views.tcl

$(addprefix $(SLICE_VIEWS)/,$(SLICE_VIEW_LIBS)): $(SLICE_VIEWS)/mfib_slice_%.lib: $(SLICE_KEYS)/views/mfib_slice_%.lib.key \
  | $(SLICE_BUILD)/reports/13_final.txt $(SLICE_VIEW_SDC)
	mkdir -p $(SLICE_VIEWS)
	VIEW_CORNER=$* VIEW_DIR=$(SLICE_VIEWS) VIEW_SDC=$(SLICE_VIEW_SDC_DIR)/func.sdc \
	  VIEW_ODB=$(SLICE_BUILD)/6_final.odb VIEW_SPEF=$(SLICE_BUILD)/6_final.spef \
	  $(SLICE_OPENROAD) flow/scripts/views.tcl > $(SLICE_BUILD)/logs/15_views_$*.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/15_views_$*.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/15_views_$*.log

$(SLICE_VIEWS)/mfib_slice.lef: $(SLICE_VIEWS)/mfib_slice_slow.lib

# Early views come from the placed and stitched slice with ideal clocks, so
# that the top can be placed before the slice is routed, with the scan pins'
# arcs of the final slice. CI places the top with them.
$(addprefix $(SLICE_KEYS)/views_placed/,$(SLICE_VIEW_LIBS:=.key)): $(SLICE_KEYS)/8_stitch.odb.key $(SLICE_VIEW_SDC_KEYS) \
  flow/scripts/views.tcl

$(addprefix $(SLICE_EARLY_VIEWS)/,$(SLICE_VIEW_LIBS)): $(SLICE_EARLY_VIEWS)/mfib_slice_%.lib: \
  $(SLICE_KEYS)/views_placed/mfib_slice_%.lib.key | $(SLICE_BUILD)/8_stitch.odb $(SLICE_VIEW_SDC)
	mkdir -p $(SLICE_EARLY_VIEWS)
	VIEW_CORNER=$* VIEW_DIR=$(SLICE_EARLY_VIEWS) VIEW_SDC=$(SLICE_VIEW_SDC_DIR)/func.sdc \
	  VIEW_ODB=$(SLICE_BUILD)/8_stitch.odb \
	  $(SLICE_OPENROAD) flow/scripts/views.tcl > $(SLICE_BUILD)/logs/8_views_$*.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/8_views_$*.log; exit 1; }
	tail -1 $(SLICE_BUILD)/logs/8_views_$*.log

$(SLICE_EARLY_VIEWS)/mfib_slice.lef: $(SLICE_EARLY_VIEWS)/mfib_slice_slow.lib

slice-clean:
	rm -rf $(SLICE_BUILD)
