# mfib top flow

TOP_BUILD := build/mfib
TOP_VIEWS ?= build/mfib_slice/views
TOP_SCRIPTS := flow/scripts
# The top's stages run at 12 threads, the slice's at 8: the top's detailed
# route is the longest stage and nothing else runs beside it.
TOP_THREADS ?= 12
TOP_SDC ?= constraints/mfib/func.sdc

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS, so it is given on
# the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_TIME = /usr/bin/time -f "$(@F) %e s" -a -o $(TOP_BUILD)/logs/wall.txt
TOP_OPENROAD = $(TOP_TIME) openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# Stage keys as for the slice (flow/slice.mk). A slice product is keyed by
# the key of the slice stage that writes it, or by its content when it comes
# from a build folder that this make does not run.
TOP_KEYS = $(TOP_BUILD)/keys
TOP_KEY_SETTINGS = FLOW_HOME=$(FLOW_HOME) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) TOP_VIEWS=$(TOP_VIEWS) \
  TOP_DONT_USE=$(TOP_DONT_USE) SLICE_CHAINS=$(SLICE_CHAINS) TOP_SLICE_BUILD=$(TOP_SLICE_BUILD)
slice_product = $(if $(filter $(SLICE_BUILD)/%,$1),$(SLICE_KEYS)/$2.key,$1)
TOP_SDC_FILES = $(wildcard constraints/mfib/*.sdc)
TOP_SLICE_BUILD ?= build/mfib_slice
SLICE_CHAINS ?= $(TOP_SLICE_BUILD)/reports/8_chains.txt

$(TOP_KEYS)/%.key: FORCE flow/scripts/level.tcl
	+@$(STAGE_KEY) update $@ $(TOP_BUILD)/$* '$(TOP_KEY_SETTINGS)' $(filter-out FORCE,$^)

# The slice's flow writes its abstract and timing views from its placed
# database (flow/slice.mk).
.PHONY: top-views top-synth top-floorplan top-place
top-views: $(TOP_VIEWS)/mfib_slice.lef $(TOP_VIEWS)/mfib_slice_slow.lib $(TOP_VIEWS)/mfib_slice_typical.lib \
  $(TOP_VIEWS)/mfib_slice_fast.lib
top-synth: $(TOP_BUILD)/synth/1_synth.v
top-floorplan: $(TOP_BUILD)/2_4_scan.odb
top-place: top-views $(TOP_BUILD)/3_place.odb

# Synthesize with the slice as a black box, and list the views that the later
# stages read. ORFS stops at the netlist, since its database step would read a
# copy of the constraints that cannot find the files they source. The views
# are named by their real path, which stays valid for a later checkout in
# another folder over the same build folder. Mapping takes its clock period
# from the configuration, so the constraints are no input of synthesis.
TOP_ORFS_SYNTH = $(TOP_ORFS) DESIGN_CONFIG=$(abspath flow/mfib/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD)) RESULTS_DIR=$(abspath $(TOP_BUILD)/synth) \
  OBJECTS_DIR=$(abspath $(TOP_BUILD)/objects) LOG_DIR=$(abspath $(TOP_BUILD)/logs) \
  REPORTS_DIR=$(abspath $(TOP_BUILD)/reports) SLICE_VIEWS=$$(realpath $(TOP_VIEWS))

$(TOP_KEYS)/synth/1_synth.v.key: flow/mfib/config.mk $(wildcard rtl/*.sv) \
  $(call slice_product,$(TOP_VIEWS)/mfib_slice.lef,$(notdir $(TOP_VIEWS))/mfib_slice_slow.lib) \
  $(call slice_product,$(TOP_VIEWS)/mfib_slice_slow.lib,$(notdir $(TOP_VIEWS))/mfib_slice_slow.lib) \
  $(call slice_product,$(TOP_VIEWS)/mfib_slice_fast.lib,$(notdir $(TOP_VIEWS))/mfib_slice_fast.lib)

$(TOP_BUILD)/synth/1_synth.v: $(TOP_KEYS)/synth/1_synth.v.key \
  | $(TOP_VIEWS)/mfib_slice.lef $(TOP_VIEWS)/mfib_slice_slow.lib $(TOP_VIEWS)/mfib_slice_fast.lib
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_TIME) $(TOP_ORFS_SYNTH) $(abspath $(@D))/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	$(TOP_ORFS_SYNTH) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-LIB_FILES print-DONT_USE_CELLS \
	    print-BC_NLDM_LIB_FILES \
	  | sed -n -e 's/^TECH_LEF: *\(.*\)/set lefs [list \1]/p' \
	    -e 's/^SC_LEF: *\(.*\)/lappend lefs \1/p' \
	    -e 's/^ADDITIONAL_LEFS: *\(.*\)/lappend lefs \1/p' \
	    -e 's/^LIB_FILES: *\(.*\)/set slow_libs [list \1]/p' \
	    -e 's/^BC_NLDM_LIB_FILES: *\(.*\)/set fast_libs [list \1]/p' \
	    -e 's/^DONT_USE_CELLS: *\(.*\)/set dont_use [list \1]/p' > $(TOP_BUILD)/views.tcl
	echo "lappend fast_libs $$(realpath $(TOP_VIEWS))/mfib_slice_fast.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib" \
	  >> $(TOP_BUILD)/views.tcl
	cp $(@D)/1_2_yosys.v $@

# floorplan, pins, power grid and scan swap
TOP_STAGE_ENV = FLOW_LEVEL=top TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) QT_QPA_PLATFORM=offscreen

$(TOP_KEYS)/2_1_floorplan.odb.key: $(TOP_KEYS)/synth/1_synth.v.key $(TOP_SCRIPTS)/floorplan.tcl

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_KEYS)/2_1_floorplan.odb.key | $(TOP_BUILD)/synth/1_synth.v
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_1_floorplan.log $(TOP_SCRIPTS)/floorplan.tcl

$(TOP_KEYS)/2_2_pins.odb.key: $(TOP_KEYS)/2_1_floorplan.odb.key flow/pins/mfib.pins $(TOP_SCRIPTS)/pins.tcl

$(TOP_BUILD)/2_2_pins.odb: $(TOP_KEYS)/2_2_pins.odb.key | $(TOP_BUILD)/2_1_floorplan.odb
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_2_pins.log $(TOP_SCRIPTS)/pins.tcl

$(TOP_KEYS)/2_3_pdn.odb.key: $(TOP_KEYS)/2_2_pins.odb.key $(TOP_SCRIPTS)/pdn.tcl

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_KEYS)/2_3_pdn.odb.key | $(TOP_BUILD)/2_2_pins.odb
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_3_pdn.log $(TOP_SCRIPTS)/pdn.tcl

$(TOP_KEYS)/2_4_scan.odb.key: $(TOP_KEYS)/2_3_pdn.odb.key $(TOP_SCRIPTS)/scan.tcl

$(TOP_BUILD)/2_4_scan.odb: $(TOP_KEYS)/2_4_scan.odb.key | $(TOP_BUILD)/2_3_pdn.odb
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_4_scan.log $(TOP_SCRIPTS)/scan.tcl

# placement, and a picture of it
$(TOP_KEYS)/3_place.odb.key: $(TOP_KEYS)/2_4_scan.odb.key $(TOP_SDC_FILES) $(TOP_SCRIPTS)/place.tcl \
  $(TOP_SCRIPTS)/image.tcl

$(TOP_BUILD)/3_place.odb: $(TOP_KEYS)/3_place.odb.key | $(TOP_BUILD)/2_4_scan.odb
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log $(TOP_SCRIPTS)/place.tcl
	$(TOP_STAGE_ENV) timeout 300 openroad -gui -no_init -no_splash $(TOP_SCRIPTS)/image.tcl > $(TOP_BUILD)/logs/3_image.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/3_image.log; exit 1; }

# scan chains, clock trees and routing, each from the database of the one before
TOP_ROUTE_ENV = $(TOP_STAGE_ENV) SLICE_CHAINS=$(SLICE_CHAINS) SLICE_BUILD=$(TOP_SLICE_BUILD)

.PHONY: top-stitch top-cts top-groute top-route top-fill top-report top-gds top-final
top-stitch: $(TOP_BUILD)/4_stitch.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-groute: $(TOP_BUILD)/6_groute.odb
top-route: $(TOP_BUILD)/7_route.odb
top-fill: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-final: top-gds top-report

$(TOP_KEYS)/4_stitch.odb.key: $(TOP_KEYS)/3_place.odb.key $(call slice_product,$(SLICE_CHAINS),8_stitch.odb) \
  $(TOP_SCRIPTS)/stitch.tcl $(TOP_SDC_FILES)

$(TOP_BUILD)/4_stitch.odb: $(TOP_KEYS)/4_stitch.odb.key | $(TOP_BUILD)/3_place.odb $(TOP_SLICE_BUILD)/8_stitch.odb
	$(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_stitch.log $(TOP_SCRIPTS)/stitch.tcl

# The tree and its repair in the functional mode, then a repair session in
# each other mode, the functional one last.
$(TOP_KEYS)/5_cts.odb.key: $(TOP_KEYS)/4_stitch.odb.key $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/top_mode_repair.tcl \
  $(TOP_SDC_FILES) \
  $(call slice_product,$(TOP_SLICE_BUILD)/reports/13_clock_slow.txt,reports/13_clock_slow.txt) \
  $(call slice_product,$(TOP_SLICE_BUILD)/reports/13_clock_fast.txt,reports/13_clock_fast.txt)

$(TOP_BUILD)/5_cts.odb: $(TOP_KEYS)/5_cts.odb.key \
  | $(TOP_BUILD)/4_stitch.odb $(TOP_SLICE_BUILD)/reports/13_clock_slow.txt $(TOP_SLICE_BUILD)/reports/13_clock_fast.txt
	$(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_1_cts.log $(TOP_SCRIPTS)/cts.tcl
	rm -f $(TOP_BUILD)/reports/5_modes.txt
	input=$(TOP_BUILD)/5_1_cts.odb; step=2; \
	for mode in shift capture mbist func; do \
	  output=$(TOP_BUILD)/5_$${step}_$$mode.odb; \
	  REPAIR_MODE=$$mode REPAIR_IN=$$input REPAIR_OUT=$$output $(TOP_ROUTE_ENV) $(TOP_OPENROAD) \
	    -log $(TOP_BUILD)/logs/5_$${step}_$$mode.log $(TOP_SCRIPTS)/top_mode_repair.tcl || exit 1; \
	  input=$$output; step=$$((step + 1)); \
	done
	cp $(TOP_BUILD)/5_5_func.odb $@
	cat $(TOP_BUILD)/reports/5_modes.txt

$(TOP_KEYS)/6_groute.odb.key: $(TOP_KEYS)/5_cts.odb.key $(TOP_SCRIPTS)/groute.tcl $(TOP_SCRIPTS)/top_layers.tcl \
  $(TOP_SDC_FILES)

$(TOP_BUILD)/6_groute.odb: $(TOP_KEYS)/6_groute.odb.key | $(TOP_BUILD)/5_cts.odb
	$(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_groute.log $(TOP_SCRIPTS)/groute.tcl

$(TOP_KEYS)/7_route.odb.key: $(TOP_KEYS)/6_groute.odb.key $(TOP_SCRIPTS)/top_route.tcl

$(TOP_BUILD)/7_route.odb: $(TOP_KEYS)/7_route.odb.key | $(TOP_BUILD)/6_groute.odb
	$(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_route.log $(TOP_SCRIPTS)/top_route.tcl

# Attempts of the few-net routing below. In R39's ECO (90 nets) the checker's
# markers on the routed nets went from 50 after the second attempt to 16
# after a third or a fifth; the loop ends at the first attempt that passes.
ECO_ROUTE_ATTEMPTS ?= 1 2 3 4 5 6 7 8

# Routing again a few nets of a routed database, every other wire held
# (top_eco_route.tcl): the nets, the router's check of the input, the held
# design, then up to eight attempts (ECO_ROUTE_ATTEMPTS) of routing and
# applying. Each attempt keeps clear the places of the checker's markers on a
# routed net from the ones before, and routes again the held signal nets that
# the router's markers named, or a checker's marker whose place covers a pin
# of a routed net; an attempt that would repeat the one before is not made.
# $(1): input database, $(2): work folder, $(3): output, $(4): settings of the
# nets step.
define top_eco_route
	rm -rf $(2) && mkdir -p $(2)
	$(4) ECO_ROUTE_STEP=nets ECO_IN=$(1) ECO_WORK=$(2) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(2)/nets.log \
	  $(TOP_SCRIPTS)/top_eco_route.tcl
	for step in check hold; do \
	  ECO_ROUTE_STEP=$$step ECO_IN=$(1) ECO_WORK=$(2) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(2)/$$step.log \
	    $(TOP_SCRIPTS)/top_eco_route.tcl || exit 1; \
	done
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	  if [ -f $(2)/released.txt ]; then \
	    $(4) ECO_ROUTE_STEP=nets ECO_IN=$(1) ECO_WORK=$(2) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(2)/nets_$$attempt.log \
	      $(TOP_SCRIPTS)/top_eco_route.tcl || exit 1; \
	    ECO_ROUTE_STEP=hold ECO_IN=$(1) ECO_WORK=$(2) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(2)/hold_$$attempt.log \
	      $(TOP_SCRIPTS)/top_eco_route.tcl || exit 1; \
	  fi; \
	  ECO_ROUTE_STEP=route ECO_IN=$(1) ECO_WORK=$(2) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(2)/route_$$attempt.log \
	    $(TOP_SCRIPTS)/top_eco_route.tcl || exit 1; \
	  rm -f $(2)/retry; \
	  ECO_ROUTE_STEP=apply ECO_IN=$(1) ECO_OUT=$(3) ECO_WORK=$(2) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) \
	    -log $(2)/apply_$$attempt.log $(TOP_SCRIPTS)/top_eco_route.tcl && exit 0; \
	  test -f $(2)/retry || exit 1; \
	done; exit 1
endef

# When detailed routing leaves violations (it writes 7_route_failed.odb and
# its report, and fails), the route-fix stage routes again the nets that the
# report names, on that database, every other wire held. With TOP_ROUTE_FIX=1
# the ECO, or else the fill, takes its database; run top-route first (it
# fails), then the stages after it. make signoff writes its choice to
# $(TOP_BUILD)/route_fix.choice, which later targets read, so that a target run
# without variables takes the database that the build took.
TOP_ROUTE_FIX ?= $(shell cat $(TOP_BUILD)/route_fix.choice 2>/dev/null || echo 0)

.PHONY: top-route-fix
top-route-fix: $(TOP_BUILD)/7_route_fix.odb

$(TOP_KEYS)/7_route_fix.odb.key: $(TOP_KEYS)/7_route.odb.key $(TOP_SCRIPTS)/top_eco_route.tcl $(TOP_SCRIPTS)/top_layers.tcl

$(TOP_BUILD)/7_route_fix.odb: $(TOP_KEYS)/7_route_fix.odb.key
	@test -f $(TOP_BUILD)/7_route_failed.odb -a -f $(TOP_BUILD)/reports/7_route_drc.rpt \
	  || { echo "no 7_route_failed.odb and router report: run make top-route first"; exit 1; }
	@test $(TOP_BUILD)/7_route_failed.odb -nt $(TOP_KEYS)/7_route.odb.key \
	  || { echo "7_route_failed.odb is older than the route stage's key: run make top-route again"; exit 1; }
	$(call top_eco_route,$(TOP_BUILD)/7_route_failed.odb,$(TOP_BUILD)/route_fix,$@,ECO_ROUTER_REPORT=$(TOP_BUILD)/reports/7_route_drc.rpt)

# An ECO on the routed database repairs what sign-off's parasitics show: one
# repair session a mode on sign-off's SPEF of the database before it, kept in
# eco_parasitics, then the changed nets are routed again with every other
# wire held. The fill and everything after it take the ECO's database, the
# released configuration; TOP_ECO=0 fills the routed database instead, for a
# comparison in a folder of its own.
TOP_ECO ?= 1
ECO_MODES ?= func shift capture mbist
ECO_PARASITICS = $(TOP_BUILD)/eco_parasitics
ECO_INPUT = $(TOP_BUILD)/eco_input
TOP_ECO_IN = $(if $(filter 1,$(TOP_ROUTE_FIX)),$(TOP_BUILD)/7_route_fix.odb,$(TOP_BUILD)/7_route.odb)
TOP_ROUTED = $(if $(filter 1,$(TOP_ECO)),$(TOP_BUILD)/7_eco2.odb,$(TOP_ECO_IN))

# Sign-off's parasitics of the database before the ECO: that database filled
# in eco_input, and sign-off's parasitics check run on it there (the
# configuration's final folder is a variable). The SPEF's date line is
# blanked, so that the ECO's key follows the parasitics alone.
.PHONY: top-eco-parasitics
top-eco-parasitics: $(ECO_PARASITICS)/SS.spef

$(TOP_KEYS)/eco_parasitics/SS.spef.key: $(patsubst $(TOP_BUILD)/%,$(TOP_KEYS)/%.key,$(TOP_ECO_IN)) \
  $(TOP_SCRIPTS)/fill.tcl signoff/mfib.toml

$(ECO_PARASITICS)/SS.spef: $(TOP_KEYS)/eco_parasitics/SS.spef.key | $(TOP_ECO_IN)
	rm -rf $(ECO_INPUT) $(ECO_PARASITICS) && mkdir -p $(ECO_INPUT) $(ECO_PARASITICS)
	FILL_IN=$(TOP_ECO_IN) $(TOP_ROUTE_ENV) TOP_BUILD=$(ECO_INPUT) $(TOP_OPENROAD) -log $(ECO_INPUT)/fill.log \
	  $(TOP_SCRIPTS)/fill.tcl
	signoff run signoff/mfib.toml --only parasitics -D final=$(ECO_INPUT) -j $(SIGNOFF_CORES) \
	  --out $(ECO_INPUT)/signoff
	for corner in FF SS; do \
	  sed -e 's/^\*DATE .*/*DATE ""/' $(ECO_INPUT)/signoff/parasitics/$$corner.spef > $(ECO_PARASITICS)/$$corner.spef.part \
	    && mv $(ECO_PARASITICS)/$$corner.spef.part $(ECO_PARASITICS)/$$corner.spef || exit 1; \
	done

$(ECO_PARASITICS)/FF.spef: $(ECO_PARASITICS)/SS.spef

.PHONY: top-eco
top-eco: $(TOP_BUILD)/7_eco.odb

$(TOP_KEYS)/7_eco.odb.key: private TOP_KEY_SETTINGS += ECO_MODES=$(ECO_MODES)
$(TOP_KEYS)/7_eco.odb.key: $(patsubst $(TOP_BUILD)/%,$(TOP_KEYS)/%.key,$(TOP_ECO_IN)) $(TOP_SCRIPTS)/top_eco.tcl \
  $(TOP_SCRIPTS)/top_eco_route.tcl $(TOP_SCRIPTS)/top_layers.tcl $(TOP_SDC_FILES) \
  $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef \
  $(call slice_product,$(TOP_SLICE_BUILD)/reports/13_clock_slow.txt,reports/13_clock_slow.txt)

$(TOP_BUILD)/7_eco.odb: $(TOP_KEYS)/7_eco.odb.key | $(TOP_ECO_IN) $(TOP_SLICE_BUILD)/reports/13_clock_slow.txt
	rm -f $(TOP_BUILD)/7_eco_nets.txt $(TOP_BUILD)/reports/7_eco.txt
	input=$(TOP_ECO_IN); \
	for mode in $(ECO_MODES); do \
	  ECO_STEP=repair ECO_MODE=$$mode ECO_MODES="$(ECO_MODES)" ECO_IN=$$input ECO_OUT=$(TOP_BUILD)/7_eco_$$mode.odb \
	    ECO_SPEF_DIR=$(ECO_PARASITICS) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_eco_$$mode.log \
	    $(TOP_SCRIPTS)/top_eco.tcl || exit 1; \
	  input=$(TOP_BUILD)/7_eco_$$mode.odb; \
	done
	if [ -s $(TOP_BUILD)/7_eco_nets.txt ]; then $(MAKE) top-eco-route; else \
	  echo "no net to route again: the ECO's database is its input" | tee -a $(TOP_BUILD)/reports/7_eco.txt; \
	  rm -rf $(TOP_BUILD)/eco_route; cp $(TOP_BUILD)/7_eco_$(lastword $(ECO_MODES)).odb $@; fi
	cat $(TOP_BUILD)/reports/7_eco.txt

# The ECO's routing step, called by the ECO stage when its repair changed nets.
.PHONY: top-eco-route
top-eco-route:
	$(call top_eco_route,$(TOP_BUILD)/7_eco_$(lastword $(ECO_MODES)).odb,$(TOP_BUILD)/eco_route,$(TOP_BUILD)/7_eco.odb,ECO_CHANGED=$(TOP_BUILD)/7_eco_nets.txt)

# A second round of the ECO, on sign-off's parasitics of the first round's
# routed database: the first round's new wires load the nets beside them,
# which its own parasitics cannot show. In R40 four walk-out nets that the
# first round did not touch, from slices 0 and 3 to spine registers, gained
# 5 to 10 fF beside its new wires, and their D pins read 321 to 340 ps of
# slew at SS in the final report against the 320 ps limit. The round runs the
# same repair sessions and few-net routing in a folder of its own, eco2
# (TOP_BUILD there, with the top's views.tcl), and its report is copied to
# reports/7_eco2.txt. With no net to route again its database is the first
# round's.
ECO2 = $(TOP_BUILD)/eco2
ECO2_PARASITICS = $(ECO2)/parasitics
ECO2_INPUT = $(ECO2)/input
ECO2_ENV = $(TOP_ROUTE_ENV) TOP_BUILD=$(ECO2)

.PHONY: top-eco2 top-eco2-route
top-eco2: $(TOP_BUILD)/7_eco2.odb

$(TOP_KEYS)/eco2/parasitics/SS.spef.key: $(TOP_KEYS)/7_eco.odb.key $(TOP_SCRIPTS)/fill.tcl signoff/mfib.toml

$(ECO2_PARASITICS)/SS.spef: $(TOP_KEYS)/eco2/parasitics/SS.spef.key | $(TOP_BUILD)/7_eco.odb
	rm -rf $(ECO2) && mkdir -p $(ECO2_INPUT) $(ECO2_PARASITICS)
	FILL_IN=$(TOP_BUILD)/7_eco.odb $(TOP_ROUTE_ENV) TOP_BUILD=$(ECO2_INPUT) $(TOP_OPENROAD) -log $(ECO2_INPUT)/fill.log \
	  $(TOP_SCRIPTS)/fill.tcl
	signoff run signoff/mfib.toml --only parasitics -D final=$(ECO2_INPUT) -j $(SIGNOFF_CORES) \
	  --out $(ECO2_INPUT)/signoff
	for corner in FF SS; do \
	  sed -e 's/^\*DATE .*/*DATE ""/' $(ECO2_INPUT)/signoff/parasitics/$$corner.spef > $(ECO2_PARASITICS)/$$corner.spef.part \
	    && mv $(ECO2_PARASITICS)/$$corner.spef.part $(ECO2_PARASITICS)/$$corner.spef || exit 1; \
	done

$(ECO2_PARASITICS)/FF.spef: $(ECO2_PARASITICS)/SS.spef

$(TOP_KEYS)/7_eco2.odb.key: private TOP_KEY_SETTINGS += ECO_MODES=$(ECO_MODES)
$(TOP_KEYS)/7_eco2.odb.key: $(TOP_KEYS)/7_eco.odb.key $(TOP_SCRIPTS)/top_eco.tcl \
  $(TOP_SCRIPTS)/top_eco_route.tcl $(TOP_SCRIPTS)/top_layers.tcl $(TOP_SDC_FILES) \
  $(ECO2_PARASITICS)/SS.spef $(ECO2_PARASITICS)/FF.spef \
  $(call slice_product,$(TOP_SLICE_BUILD)/reports/13_clock_slow.txt,reports/13_clock_slow.txt)

$(TOP_BUILD)/7_eco2.odb: $(TOP_KEYS)/7_eco2.odb.key | $(TOP_BUILD)/7_eco.odb $(TOP_SLICE_BUILD)/reports/13_clock_slow.txt
	rm -rf $(ECO2)/reports $(ECO2)/eco_route $(ECO2)/7_eco_*.odb $(ECO2)/7_eco_nets.txt
	mkdir -p $(ECO2)/reports $(ECO2)/logs && cp $(TOP_BUILD)/views.tcl $(ECO2)/views.tcl
	input=$(TOP_BUILD)/7_eco.odb; \
	for mode in $(ECO_MODES); do \
	  ECO_STEP=repair ECO_MODE=$$mode ECO_MODES="$(ECO_MODES)" ECO_IN=$$input ECO_OUT=$(ECO2)/7_eco_$$mode.odb \
	    ECO_SPEF_DIR=$(ECO2_PARASITICS) $(ECO2_ENV) $(TOP_OPENROAD) -log $(ECO2)/logs/7_eco_$$mode.log \
	    $(TOP_SCRIPTS)/top_eco.tcl || exit 1; \
	  input=$(ECO2)/7_eco_$$mode.odb; \
	done
	if [ -s $(ECO2)/7_eco_nets.txt ]; then $(MAKE) top-eco2-route; else \
	  echo "no net to route again: the second round's database is the first round's" | tee -a $(ECO2)/reports/7_eco.txt; \
	  cp $(TOP_BUILD)/7_eco.odb $@; fi
	cp $(ECO2)/reports/7_eco.txt $(TOP_BUILD)/reports/7_eco2.txt
	cat $(TOP_BUILD)/reports/7_eco2.txt

# The second round's routing step, called by its stage when its repair changed nets.
top-eco2-route: TOP_ROUTE_ENV += TOP_BUILD=$(ECO2)
top-eco2-route:
	$(call top_eco_route,$(ECO2)/7_eco_$(lastword $(ECO_MODES)).odb,$(ECO2)/eco_route,$(TOP_BUILD)/7_eco2.odb,ECO_CHANGED=$(ECO2)/7_eco_nets.txt)

$(TOP_KEYS)/6_final.odb.key: $(patsubst $(TOP_BUILD)/%,$(TOP_KEYS)/%.key,$(TOP_ROUTED)) $(TOP_SCRIPTS)/fill.tcl

# The fill records the database it filled. It refuses to fill another one
# over a final database that it did not make, so that a later target run with
# other settings (TOP_ECO, TOP_ROUTE_FIX) cannot replace the built design.
$(TOP_BUILD)/6_final.odb: $(TOP_KEYS)/6_final.odb.key | $(TOP_ROUTED)
	@if [ -f $@ ] && [ "$$(cat $(TOP_BUILD)/6_final.source 2>/dev/null)" != "$(TOP_ROUTED)" ]; then \
	  echo "refusing to fill $(TOP_ROUTED) over $@, which was filled from" \
	    "'$$(cat $(TOP_BUILD)/6_final.source 2>/dev/null)': remove $@ to build it again"; exit 1; fi
	FILL_IN=$(TOP_ROUTED) $(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/8_fill.log $(TOP_SCRIPTS)/fill.tcl
	echo $(TOP_ROUTED) > $(TOP_BUILD)/6_final.source

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# Every mode at both corners, each in a session of its own, the first of
# which extracts the wires into the SPEF that the others read. The target
# fails on any miss, once every report is written.
TOP_MODES = func shift capture mbist
top-report: $(TOP_BUILD)/reports/8_final.txt

$(TOP_KEYS)/reports/8_final.txt.key: $(TOP_KEYS)/6_final.odb.key $(TOP_SCRIPTS)/final_report.tcl $(TOP_SDC_FILES)

$(TOP_BUILD)/reports/8_final.txt: $(TOP_KEYS)/reports/8_final.txt.key | $(TOP_BUILD)/6_final.odb
	rm -f $(TOP_BUILD)/6_final.spef $@
	REPORT_MODE=func REPORT_CORNER=slow $(TOP_ROUTE_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/9_report_func_slow.log \
	  $(TOP_SCRIPTS)/final_report.tcl; echo $$? > $(TOP_BUILD)/logs/9_report_func_slow.status
	for mode in $(TOP_MODES); do for corner in slow fast; do \
	  [ $$mode/$$corner = func/slow ] && continue; \
	  ( REPORT_MODE=$$mode REPORT_CORNER=$$corner $(TOP_ROUTE_ENV) openroad -exit -no_init -no_splash -threads 2 \
	      -log $(TOP_BUILD)/logs/9_report_$${mode}_$$corner.log $(TOP_SCRIPTS)/final_report.tcl > /dev/null 2>&1; \
	    echo $$? > $(TOP_BUILD)/logs/9_report_$${mode}_$$corner.status ) & \
	done; done; wait
	failed=0; for mode in $(TOP_MODES); do for corner in slow fast; do \
	  head -1 $(TOP_BUILD)/reports/8_final_$${mode}_$$corner.txt || failed=1; \
	  [ "$$(cat $(TOP_BUILD)/logs/9_report_$${mode}_$$corner.status)" = 0 ] || failed=1; \
	done; done > $@.part; cat $@.part; \
	if [ $$failed = 0 ]; then mv $@.part $@; else echo "the final report shows misses"; exit 1; fi

# Stream the top with the cells' layouts and the slice's GDS. The SRAM inside
# the slice has no layout in the platform, so its cell stays empty.
$(TOP_KEYS)/klayout.lyt.key: $(TOP_KEYS)/synth/1_synth.v.key

$(TOP_BUILD)/klayout.lyt: $(TOP_KEYS)/klayout.lyt.key | $(TOP_BUILD)/synth/1_synth.v
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ \
	  --lef-files $$(grep -o '[^ ]*\.lef' $(TOP_BUILD)/views.tcl) \
	  --reference-dir $(TOP_BUILD)

$(TOP_KEYS)/6_final.gds.key: $(TOP_KEYS)/6_final.odb.key $(TOP_KEYS)/klayout.lyt.key \
  $(call slice_product,$(TOP_SLICE_BUILD)/6_final.gds,6_final.gds)

$(TOP_BUILD)/6_final.gds: $(TOP_KEYS)/6_final.gds.key \
  | $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(TOP_SLICE_BUILD)/6_final.gds
	GDS_ALLOW_EMPTY='^fakeram_256x64$$' $(TOP_TIME) \
	  klayout -zz \
	  -rd design_name=mfib \
	  -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(SLICE_GDS_FILES) $(TOP_SLICE_BUILD)/6_final.gds" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/10_gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/10_gds.log; rm -f $@; exit 1; }
	! grep -i -e error -e 'not found' -e 'could not' $(TOP_BUILD)/logs/10_gds.log || { rm -f $@; exit 1; }
	tail -1 $(TOP_BUILD)/logs/10_gds.log
