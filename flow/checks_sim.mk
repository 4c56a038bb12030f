# Gate-level simulation checks

SIM_BUILD ?= build/checks/sim
SIM_SLICE_NETLIST ?= $(SLICE_BUILD)/6_final.v
SIM_SLICE_CHAINS ?= $(SLICE_BUILD)/reports/8_chains.txt
SIM_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
SIM_TOP_CHAINS ?= $(TOP_BUILD)/reports/4_chains.txt
SIM_NETLISTS = --slice-netlist $(SIM_SLICE_NETLIST) --top-netlist $(SIM_TOP_NETLIST)
LEVEL ?= slice

# The netlists and chain reports are read where the flow left them and are
# not prerequisites, so that these checks never start a flow stage. A missing
# file fails the check.
.PHONY: shift-sim shift-sim-all shift-sim-fault mbist-gate mbist-gate-fault xprop xprop-rtl xprop-gate xprop-fault

# scan shift through every chain
shift-sim:
	python3 scripts/sim/shift_sim.py --level $(LEVEL) $(SIM_NETLISTS) \
	  --slice-chains $(SIM_SLICE_CHAINS) --top-chains $(SIM_TOP_CHAINS) --build $(SIM_BUILD)

shift-sim-all:
	$(MAKE) --no-print-directory shift-sim LEVEL=slice
	$(MAKE) --no-print-directory shift-sim LEVEL=top

# Two broken slice netlists, each of which must fail for its own reason: two
# flops that trade places fail the probe of chain 5, and a cut link leaves no
# delay that matches on chain 9.
SIM_FAULTS = $(SIM_BUILD)/faults

shift-sim-fault:
	mkdir -p $(SIM_FAULTS)
	python3 tests/faults/sim_shift_chain.py swap $(SIM_SLICE_NETLIST) $(SIM_SLICE_CHAINS) $(SIM_FAULTS)/mfib_slice_swap.v
	set -o pipefail; ! python3 scripts/sim/shift_sim.py --level slice --slice-netlist $(SIM_FAULTS)/mfib_slice_swap.v \
	  --slice-chains $(SIM_SLICE_CHAINS) --build $(SIM_FAULTS)/swap | tee $(SIM_FAULTS)/swap.log
	grep -q '^\[shift\] chain  5: .*flop probes wrong' $(SIM_FAULTS)/swap.log
	grep -q '^SHIFT FAIL: slice, 15 of 16 chains' $(SIM_FAULTS)/swap.log
	python3 tests/faults/sim_shift_chain.py cut $(SIM_SLICE_NETLIST) $(SIM_SLICE_CHAINS) $(SIM_FAULTS)/mfib_slice_cut.v
	set -o pipefail; ! python3 scripts/sim/shift_sim.py --level slice --slice-netlist $(SIM_FAULTS)/mfib_slice_cut.v \
	  --slice-chains $(SIM_SLICE_CHAINS) --build $(SIM_FAULTS)/cut | tee $(SIM_FAULTS)/cut.log
	grep -q '^\[shift\] chain  9: .*no delay up to' $(SIM_FAULTS)/cut.log
	grep -q '^SHIFT FAIL: slice, 15 of 16 chains' $(SIM_FAULTS)/cut.log
	@echo "shift-sim-fault: both broken netlists failed as expected"

# MBIST through the TAP on the final top netlist
mbist-gate:
	python3 scripts/sim/mbist_gate.py $(SIM_NETLISTS) --build $(SIM_BUILD)/mbist

# A stuck-at cell must fail the run with its record, and the cycle count of
# the good run must fail a bound below it. The binary of mbist-gate is reused.
mbist-gate-fault:
	mkdir -p $(SIM_FAULTS)
	set -o pipefail; ! python3 scripts/sim/mbist_gate.py $(SIM_NETLISTS) --build $(SIM_BUILD)/mbist --log fault.log \
	  --fault tests/faults/sim_mbist_stuck_cell.txt | tee $(SIM_FAULTS)/mbist.log
	grep -q 'MBIST record 41 (slice 4, macro 5) read fail 1 address 5a, expected fail 0' $(SIM_BUILD)/mbist/fault.log
	grep -q '^MBIST FAIL' $(SIM_FAULTS)/mbist.log
	test -f $(SIM_BUILD)/mbist/mbist.log || { echo "run make mbist-gate first"; exit 1; }
	set -o pipefail; ! python3 scripts/sim/mbist_gate.py --judge $(SIM_BUILD)/mbist/mbist.log --bound 5000 | tee $(SIM_FAULTS)/bound.log
	grep -q 'over the bound of 5000' $(SIM_FAULTS)/bound.log
	@echo "mbist-gate-fault: the planted cell and the short bound both failed as expected"

# four-state start-up, on the RTL and on the final netlist
xprop: xprop-rtl xprop-gate

xprop-rtl:
	python3 scripts/sim/xprop.py --source rtl --build $(SIM_BUILD)

xprop-gate:
	python3 scripts/sim/xprop.py --source gate $(SIM_NETLISTS) --build $(SIM_BUILD)

# an RTL copy whose MBIST busy flag has no reset
xprop-fault:
	rm -rf $(SIM_FAULTS)/xprop && mkdir -p $(SIM_FAULTS)/xprop
	cp -r rtl $(SIM_FAULTS)/xprop/
	patch -d $(SIM_FAULTS)/xprop -p1 < tests/faults/sim_xprop_busy_reset.patch
	set -o pipefail; ! python3 scripts/sim/xprop.py --source rtl --rtl-root $(SIM_FAULTS)/xprop --build $(SIM_FAULTS)/xprop \
	  | tee $(SIM_FAULTS)/xprop.log
	grep -q 'XPROP FAIL at .*: rsp_valid is x' $(SIM_FAULTS)/xprop.log
	grep -q '^XPROP FAIL: rtl, 0 of 2' $(SIM_FAULTS)/xprop.log
	@echo "xprop-fault: the RTL without the busy reset failed as expected"

# Test-Logic-Reset by TMS alone, proved on the final top netlist
.PHONY: tap-reset-proof tap-reset-proof-fault

tap-reset-proof:
	python3 scripts/sim/tap_reset_proof.py $(SIM_NETLISTS) --build $(SIM_BUILD)/tap_reset

# The gate that drives state bit 0 complemented: Test-Logic-Reset no longer
# holds with TMS high, and the proof must find the counterexample.
tap-reset-proof-fault:
	mkdir -p $(SIM_FAULTS)
	python3 tests/faults/complement_gate.py $(SIM_TOP_NETLIST) 'u_tap\.state\[0\]\$$_\w+_' D $(SIM_FAULTS)/mfib_tap_gate.v
	set -o pipefail; ! python3 scripts/sim/tap_reset_proof.py --top-netlist $(SIM_FAULTS)/mfib_tap_gate.v \
	  --slice-netlist $(SIM_SLICE_NETLIST) --build $(SIM_FAULTS)/tap_reset | tee $(SIM_FAULTS)/tap_reset.log
	grep -q '^\[tap-reset\] counterexample, TAP state per TCK cycle' $(SIM_FAULTS)/tap_reset.log
	grep -q '^TAP-RESET FAIL: some value of the state flops does not reach' $(SIM_FAULTS)/tap_reset.log
	@echo "tap-reset-proof-fault: the complemented next-state gate failed the proof as expected"

# At-speed capture through the clock controller, final netlist against the RTL
.PHONY: capture-gate capture-gate-fault mbist-faults mbist-faults-fault

capture-gate:
	python3 scripts/sim/capture_gate.py $(SIM_NETLISTS) --top-chains $(SIM_TOP_CHAINS) \
	  --slice-chains $(SIM_SLICE_CHAINS) --build $(SIM_BUILD)/capture

# The SEC-DED correction gate in front of one result register of level B
# complemented: the captures must differ from the RTL.
capture-gate-fault:
	mkdir -p $(SIM_FAULTS)
	python3 tests/faults/complement_gate.py $(SIM_SLICE_NETLIST) 'g_level\[1\]\.u_level\.s4_result\[20\]\$$_\w+_' D \
	  $(SIM_FAULTS)/mfib_slice_capture.v
	set -o pipefail; ! python3 scripts/sim/capture_gate.py --slice-netlist $(SIM_FAULTS)/mfib_slice_capture.v \
	  --top-netlist $(SIM_TOP_NETLIST) --top-chains $(SIM_TOP_CHAINS) --slice-chains $(SIM_SLICE_CHAINS) \
	  --build $(SIM_FAULTS)/capture | tee $(SIM_FAULTS)/capture.log
	grep -q '^\[capture\] pattern 0 .*captured bits differ from the RTL, first .*s4_result\[20\]' $(SIM_FAULTS)/capture.log
	grep -q '^CAPTURE FAIL' $(SIM_FAULTS)/capture.log
	@echo "capture-gate-fault: the complemented correction gate failed the capture as expected"

# MBIST with planted SRAM faults, decoded with the test description
mbist-faults:
	python3 scripts/sim/mbist_faults.py $(SIM_NETLISTS) --build $(SIM_BUILD)/mbist_faults

# Two bad inputs: a description whose record layout is wrong, judged on the
# logs of mbist-faults, and a slice netlist in which bit 0 of the first
# failing address of level A node bank 0 is tied low.
mbist-faults-fault:
	mkdir -p $(SIM_FAULTS)
	test -f $(SIM_BUILD)/mbist_faults/planted.log || { echo "run make mbist-faults first"; exit 1; }
	python3 tests/faults/mbist_description_layout.py doc/test/mbist.json $(SIM_FAULTS)/mbist_layout.json
	set -o pipefail; ! python3 scripts/sim/mbist_faults.py --judge $(SIM_BUILD)/mbist_faults \
	  --description $(SIM_FAULTS)/mbist_layout.json | tee $(SIM_FAULTS)/mbist_layout.log
	grep -q '^MBIST-FAULTS FAIL' $(SIM_FAULTS)/mbist_layout.log
	python3 tests/faults/tie_pin.py $(SIM_SLICE_NETLIST) \
	  'g_level\[0\]\.u_level\.u_node0_check\.fail_addr\[0\]\$$_\w+_' D $(SIM_FAULTS)/mfib_slice_record.v
	set -o pipefail; ! python3 scripts/sim/mbist_faults.py --slice-netlist $(SIM_FAULTS)/mfib_slice_record.v \
	  --top-netlist $(SIM_TOP_NETLIST) --build $(SIM_FAULTS)/mbist_faults | tee $(SIM_FAULTS)/mbist_record.log
	grep -q 'run planted: slice 2 macro 0 reported at 0x20, expected 0x21' $(SIM_FAULTS)/mbist_record.log
	grep -q '^MBIST-FAULTS FAIL' $(SIM_FAULTS)/mbist_record.log
	@echo "mbist-faults-fault: the wrong record layout and the broken address bit both failed as expected"

# At-speed capture with the routed delays of the SS and FF corners, in Icarus,
# against the RTL (CORNER=SS, FF or both). OpenSTA writes one flat SDF a corner
# from the final netlists and the extracted wires of that corner, sign-off's
# where they exist and else the flow's, and the corners then run side by side.
.PHONY: capture-sdf capture-sdf-fault

CORNER ?= both
SDF_CORNERS = $(if $(filter both,$(CORNER)),SS FF,$(CORNER))
SIM_SDF_BUILD ?= $(SIM_BUILD)/capture_sdf
SIM_SDF_VIEWS ?= $(SLICE_BUILD)/views.tcl
SDF_TIMEOUT ?= 3600
sdf_spef = $(firstword $(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef) $(3))
SIM_SLICE_SPEF_SS ?= $(call sdf_spef,mfib_slice,SS,$(SLICE_BUILD)/6_final.spef)
SIM_SLICE_SPEF_FF ?= $(call sdf_spef,mfib_slice,FF,$(SLICE_BUILD)/6_final.spef)
SIM_TOP_SPEF_SS ?= $(call sdf_spef,mfib,SS,$(TOP_BUILD)/6_final.spef)
SIM_TOP_SPEF_FF ?= $(call sdf_spef,mfib,FF,$(TOP_BUILD)/6_final.spef)
SDF_CAPTURE = python3 scripts/sim/capture_gate.py --top-chains $(SIM_TOP_CHAINS) --slice-chains $(SIM_SLICE_CHAINS) \
  --timeout $(SDF_TIMEOUT)

# write the flat SDF of each corner, one OpenSTA session a corner
define write_sdf
	mkdir -p $(SIM_SDF_BUILD)
	pids=""; for corner in $(SDF_CORNERS); do \
	  case $$corner in \
	    SS) slice_spef=$(SIM_SLICE_SPEF_SS); top_spef=$(SIM_TOP_SPEF_SS) ;; \
	    FF) slice_spef=$(SIM_SLICE_SPEF_FF); top_spef=$(SIM_TOP_SPEF_FF) ;; \
	    *) echo "CORNER is SS, FF or both, not $$corner"; exit 1 ;; \
	  esac; \
	  SDF_CORNER=$$corner SDF_OUT=$(SIM_SDF_BUILD)/$$corner.sdf SDF_VIEWS=$(SIM_SDF_VIEWS) \
	    SDF_SLICE_NETLIST=$(SIM_SLICE_NETLIST) SDF_TOP_NETLIST=$(SIM_TOP_NETLIST) \
	    SDF_SLICE_SPEF=$$slice_spef SDF_TOP_SPEF=$$top_spef \
	    sta -no_splash -threads 1 -exit scripts/sim/write_sdf.tcl > $(SIM_SDF_BUILD)/write_sdf_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(SDF_CORNERS); do grep -h "^read \|^wrote \|^Error" $(SIM_SDF_BUILD)/write_sdf_$$corner.log; done; \
	[ $$status = 0 ] || { echo "OpenSTA could not write the SDF, see $(SIM_SDF_BUILD)/write_sdf_*.log"; exit 1; }
endef

# Every pattern at each corner: the pattern groups of SDF_GROUPS, each at each
# corner a run of its own in runs/CORNER_GROUP, SDF_JOBS runs at a time, so
# that no run nears the time-out (the eight patterns in one run stopped at
# 3,600 s after six captures, R25). Each run must show that the valid lookups
# reach every part, so every group carries pattern 1, the lookups with two
# pulses (R28: the groups without it failed on that rule). The target fails
# unless every run passed, and prints each run's verdict.
SDF_GROUPS ?= 0,1 1,2,3 1,4,5 1,6,7
SDF_JOBS ?= 4

capture-sdf:
	$(write_sdf)
	rm -rf $(SIM_SDF_BUILD)/runs && mkdir -p $(SIM_SDF_BUILD)/runs
	for corner in $(SDF_CORNERS); do for group in $(SDF_GROUPS); do echo $$corner $$group; done; done | \
	  xargs -P $(SDF_JOBS) -n 2 sh -c 'run=$(SIM_SDF_BUILD)/runs/$${0}_$$(echo $$1 | tr , _); \
	    $(SDF_CAPTURE) $(SIM_NETLISTS) --build $$run --patterns $$(echo $$1 | tr , " ") --sdf-corner $$0 \
	      --sdf $(SIM_SDF_BUILD)/$$0.sdf > $$run.log 2>&1; echo $$? > $$run.status'
	failed=""; for corner in $(SDF_CORNERS); do for group in $(SDF_GROUPS); do \
	  run=$(SIM_SDF_BUILD)/runs/$${corner}_$$(echo $$group | tr , _); \
	  echo "$$corner patterns $$group: $$(tail -1 $$run.log 2>/dev/null)"; \
	  [ "$$(cat $$run.status 2>/dev/null)" = 0 ] || failed="$$failed $$corner:$$group"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "CAPTURE-SDF FAIL: runs failed:$$failed"; exit 1; fi; \
	echo "CAPTURE-SDF PASS: patterns $(SDF_GROUPS) at $(SDF_CORNERS)"

# Three faults in copies of the SDF files of capture-sdf. The first names a
# pin that the cell lacks, so one entry cannot be applied and the SS run must
# stop after the annotation. Then two timing faults, one a corner. At SS the
# clock-to-output delay of a walk register of slice 0 grows by 2 ns,
# past the period, so at the second pulse the next stage still takes the
# value from before the first. At FF the clock of the first flop of slice 0's
# chain 1 arrives 400 ps late, so at each pulse it takes the value that its
# walk register launches on that pulse. Its scan input comes from a lockup
# latch, which keeps the shift clear of the late clock. Both captures must
# differ from the RTL.
SDF_SLOW_FLOP = g_slice[0].u_slice/g_level[0].u_level.s1_walk[40]$$_DFF_P_
SDF_LATE_FLOP = g_slice[0].u_slice/g_level[1].u_level.s1_walk[75]$$_DFF_P_

capture-sdf-fault:
	@for corner in SS FF; do [ -f $(SIM_SDF_BUILD)/$$corner.sdf ] || \
	  { echo "$(SIM_SDF_BUILD)/$$corner.sdf is missing: run make capture-sdf first"; exit 1; }; done
	mkdir -p $(SIM_FAULTS)
	sed '0,/(IOPATH A Y /s//(IOPATH A Z /' $(SIM_SDF_BUILD)/SS.sdf > $(SIM_FAULTS)/capture_pin_SS.sdf
	set -o pipefail; ! $(SDF_CAPTURE) $(SIM_NETLISTS) --build $(SIM_FAULTS)/capture_sdf --patterns 1 \
	  --sdf-corner SS --sdf $(SIM_FAULTS)/capture_pin_SS.sdf | tee $(SIM_FAULTS)/capture_sdf_pin.log
	grep -q '^APPLY SDF ERROR .*: no path from A to Z in ' $(SIM_FAULTS)/capture_sdf/timed/capture_SS.log
	grep -q '^CAPTURE FAIL: .*SS the annotation reported 1 error or warning,' $(SIM_FAULTS)/capture_sdf_pin.log
	python3 tests/faults/sdf_slow.py arc $(SIM_SDF_BUILD)/SS.sdf '$(SDF_SLOW_FLOP)' CLK QN 2000 \
	  $(SIM_FAULTS)/capture_slow_SS.sdf
	python3 tests/faults/sdf_slow.py wire $(SIM_SDF_BUILD)/FF.sdf '$(SDF_LATE_FLOP)' CLK 400 \
	  $(SIM_FAULTS)/capture_late_FF.sdf
	set -o pipefail; ! $(SDF_CAPTURE) $(SIM_NETLISTS) --build $(SIM_FAULTS)/capture_sdf --patterns 1 \
	  --sdf-corner SS FF --sdf $(SIM_FAULTS)/capture_slow_SS.sdf $(SIM_FAULTS)/capture_late_FF.sdf \
	  | tee $(SIM_FAULTS)/capture_sdf.log
	grep -q '^\[capture\] SS pattern 1 (lookups, 2 pulses): .*captured bits differ from the RTL, first .*\.s2_walk\[40\])' \
	  $(SIM_FAULTS)/capture_sdf.log
	grep -q '^\[capture\] FF pattern 1 (lookups, 2 pulses): .*captured bits differ from the RTL, first .*\.s1_walk\[75\])' \
	  $(SIM_FAULTS)/capture_sdf.log
	grep -q '^CAPTURE FAIL' $(SIM_FAULTS)/capture_sdf.log
	@echo "capture-sdf-fault: the missing pin, the slow register at SS and the late clock at FF failed the timed" \
	  "capture as expected"

# scan_en in functional mode, at the entry to test mode and at its exit: the
# function testbench's scan_enable run on the final netlists, its five parts
# side by side
.PHONY: scan-enable-gate scan-enable-gate-fault

SCAN_ENABLE_JOBS ?= 4

scan-enable-gate:
	python3 scripts/sim/scan_enable_gate.py $(SIM_NETLISTS) --top-chains $(SIM_TOP_CHAINS) \
	  --slice-chains $(SIM_SLICE_CHAINS) --build $(SIM_BUILD)/scan_enable --jobs $(SCAN_ENABLE_JOBS)

# A pair whose SE pins follow the scan_en port outside test mode must fail,
# first with scan_en held high in functional mode, and at the exit by
# jtag_trst_n, where the exit reset clears nothing. By default the bad pair is
# the final top netlist with its scan enable gate swapped for a buffer from the
# port; SCAN_ENABLE_FAULT_* name another pair and its chain reports.
SCAN_ENABLE_RAW = $(SIM_FAULTS)/mfib_scan_en_raw.v
SCAN_ENABLE_FAULT_TOP_NETLIST ?= $(SCAN_ENABLE_RAW)
SCAN_ENABLE_FAULT_SLICE_NETLIST ?= $(SIM_SLICE_NETLIST)
SCAN_ENABLE_FAULT_TOP_CHAINS ?= $(SIM_TOP_CHAINS)
SCAN_ENABLE_FAULT_SLICE_CHAINS ?= $(SIM_SLICE_CHAINS)

scan-enable-gate-fault:
	mkdir -p $(SIM_FAULTS)
	if [ "$(SCAN_ENABLE_FAULT_TOP_NETLIST)" = "$(SCAN_ENABLE_RAW)" ]; then \
	  python3 tests/faults/scan_enable_raw.py $(SIM_TOP_NETLIST) u_scan_enable_gate $(SCAN_ENABLE_RAW); fi
	set -o pipefail; ! python3 scripts/sim/scan_enable_gate.py --top-netlist $(SCAN_ENABLE_FAULT_TOP_NETLIST) \
	  --slice-netlist $(SCAN_ENABLE_FAULT_SLICE_NETLIST) --top-chains $(SCAN_ENABLE_FAULT_TOP_CHAINS) \
	  --slice-chains $(SCAN_ENABLE_FAULT_SLICE_CHAINS) --build $(SIM_FAULTS)/scan_enable --jobs $(SCAN_ENABLE_JOBS) \
	  | tee $(SIM_FAULTS)/scan_enable.log
	grep -q '^\[scan-enable\] part functional: FAIL in "functional mode, scan_en held high for 600 cycles": BENCH FAIL .* response at edge' \
	  $(SIM_FAULTS)/scan_enable.log
	grep -Eq '^\[scan-enable\] part exit_trst: FAIL in "leaving test mode by jtag_trst_n, scan_en high": .*(macros enabled|response at edge)' \
	  $(SIM_FAULTS)/scan_enable.log
	grep -q '^SCAN-ENABLE FAIL: ' $(SIM_FAULTS)/scan_enable.log
	@echo "scan-enable-gate-fault: the pair $(SCAN_ENABLE_FAULT_TOP_NETLIST) failed as expected"
