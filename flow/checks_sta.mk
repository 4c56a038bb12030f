# static checks across the hierarchy

SLICE_BUILD ?= build/mfib_slice
TOP_BUILD ?= build/mfib
STA_BUILD ?= build/checks/sta
STA_JOBS ?= 2
STA_FAULTS = $(STA_BUILD)/faults
STA_OPENROAD_PY = openroad -python -exit -no_splash
STA_HOLD_PATTERNS ?= hold*

STA_VIEWS = $(SLICE_BUILD)/views.tcl
STA_SLICE_NETLIST = $(SLICE_BUILD)/6_final.v
STA_SLICE_CHAINS = $(SLICE_BUILD)/reports/8_chains.txt
STA_TOP_NETLIST = $(TOP_BUILD)/6_final.v
STA_TOP_CHAINS = $(TOP_BUILD)/reports/4_chains.txt

.PHONY: sta-checks sta-faults flat-sessions flat-timing skew hold-area slvt chain-balance clock-rule \
  flat-timing-fault skew-fault hold-area-fault slvt-fault chain-balance-fault clock-rule-fault

sta-checks:
	status=0; for check in flat-timing skew hold-area slvt chain-balance clock-rule; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

sta-faults:
	status=0; for check in flat-timing skew hold-area slvt chain-balance clock-rule; do \
	  $(MAKE) --no-print-directory $$check-fault || status=1; done; exit $$status

# Flat sessions, one for each mode and corner, two at a time. A session is
# run again only when its netlists, parasitics or constraints change.
flat-sessions:
	python3 scripts/sta/flat_run.py --slice-build $(SLICE_BUILD) --top-build $(TOP_BUILD) \
	  --out $(STA_BUILD)/flat --jobs $(STA_JOBS)

flat-timing: flat-sessions
	python3 scripts/sta/flat_timing.py --out $(STA_BUILD)/flat --summary $(STA_BUILD)/flat_timing.txt

skew: flat-sessions
	python3 scripts/sta/skew.py --out $(STA_BUILD)/flat --summary $(STA_BUILD)/skew.txt

# The area is measured even when a session fails, and the missing hold
# result then fails the check.
hold-area:
	python3 scripts/sta/flat_run.py --slice-build $(SLICE_BUILD) --top-build $(TOP_BUILD) \
	  --out $(STA_BUILD)/flat --jobs $(STA_JOBS) || true
	$(STA_OPENROAD_PY) scripts/sta/hold_area.py -- --slice-odb $(SLICE_BUILD)/6_final.odb \
	  --top-odb $(TOP_BUILD)/6_final.odb --flat-out $(STA_BUILD)/flat --out $(STA_BUILD)/hold_area.txt \
	  --patterns $(foreach pattern,$(STA_HOLD_PATTERNS),'$(pattern)')

slvt:
	$(STA_OPENROAD_PY) scripts/sta/slvt.py -- --slice-odb $(SLICE_BUILD)/6_final.odb \
	  --top-odb $(TOP_BUILD)/6_final.odb --out $(STA_BUILD)/slvt.txt

chain-balance:
	python3 scripts/sta/chains.py --views $(STA_VIEWS) --slice-netlist $(STA_SLICE_NETLIST) \
	  --slice-report $(STA_SLICE_CHAINS) --top-netlist $(STA_TOP_NETLIST) --top-report $(STA_TOP_CHAINS) \
	  --out $(STA_BUILD)/chain_balance.txt

clock-rule:
	python3 scripts/sta/clock_rule.py --views $(STA_VIEWS) --slice-netlist $(STA_SLICE_NETLIST) \
	  --top-netlist $(STA_TOP_NETLIST) --out $(STA_BUILD)/clock_rule.txt

# Each fault target runs a check on a bad input from tests/faults and passes
# only when the check fails for the expected reason, which it prints.
flat-timing-fault:
	python3 scripts/sta/flat_run.py --slice-build $(SLICE_BUILD) --top-build $(TOP_BUILD) \
	  --out $(STA_FAULTS)/flat_tight --modes func --corners ss --sdc tests/faults/sta_func_tight_period.sdc
	! python3 scripts/sta/flat_timing.py --out $(STA_FAULTS)/flat_tight --modes func --corners ss \
	  --summary $(STA_FAULTS)/flat_tight.txt > $(STA_FAULTS)/flat_tight.log
	grep -E '^func +ss +-[0-9.]+ .*FAIL \(.*setup' $(STA_FAULTS)/flat_tight.log

skew-fault:
	python3 scripts/sta/flat_run.py --slice-build $(SLICE_BUILD) --top-build $(TOP_BUILD) \
	  --out $(STA_FAULTS)/flat_skew --modes func --corners ss --sdc tests/faults/sta_skew_late_slice.sdc
	! python3 scripts/sta/skew.py --out $(STA_FAULTS)/flat_skew --modes func --corners ss \
	  --summary $(STA_FAULTS)/skew.txt > $(STA_FAULTS)/skew.log
	grep -E '^  g_slice\[3\]\.u_slice ' $(STA_FAULTS)/skew.log
	grep -E '^func +ss +clk .* FAIL$$' $(STA_FAULTS)/skew.log

hold-area-fault:
	mkdir -p $(STA_FAULTS)
	$(STA_OPENROAD_PY) tests/faults/sta_hold_extra_buffers.py -- $(SLICE_BUILD)/6_final.odb $(STA_FAULTS)/hold_extra.odb
	! $(STA_OPENROAD_PY) scripts/sta/hold_area.py -- --slice-odb $(STA_FAULTS)/hold_extra.odb \
	  --top-odb $(TOP_BUILD)/6_final.odb --flat-out $(STA_BUILD)/flat --out $(STA_FAULTS)/hold_area.txt \
	  --patterns $(foreach pattern,$(STA_HOLD_PATTERNS),'$(pattern)') > $(STA_FAULTS)/hold_area.log 2>&1
	grep -E '^FAIL  mfib_slice: hold cells' $(STA_FAULTS)/hold_area.log

slvt-fault:
	mkdir -p $(STA_FAULTS)
	$(STA_OPENROAD_PY) tests/faults/sta_slvt_swap.py -- $(SLICE_BUILD)/6_final.odb $(STA_FAULTS)/slvt_swap.odb
	! $(STA_OPENROAD_PY) scripts/sta/slvt.py -- --slice-odb $(STA_FAULTS)/slvt_swap.odb \
	  --top-odb $(TOP_BUILD)/6_final.odb --out $(STA_FAULTS)/slvt.txt > $(STA_FAULTS)/slvt.log 2>&1
	grep -E '^FAIL  mfib_slice: [0-9]+ SLVT' $(STA_FAULTS)/slvt.log

chain-balance-fault:
	mkdir -p $(STA_FAULTS)
	python3 tests/faults/sta_chain_extra_flops.py $(STA_SLICE_NETLIST) $(STA_SLICE_CHAINS) $(STA_FAULTS)/chain_extra.v
	! python3 scripts/sta/chains.py --views $(STA_VIEWS) --slice-netlist $(STA_FAULTS)/chain_extra.v \
	  --slice-report $(STA_SLICE_CHAINS) --out $(STA_FAULTS)/chain_extra.txt > $(STA_FAULTS)/chain_extra.log
	grep -E '^FAIL  mfib_slice: 16 chains of [0-9]+ to [0-9]+ flops' $(STA_FAULTS)/chain_extra.log
	python3 tests/faults/sta_chain_swap.py $(STA_SLICE_NETLIST) $(STA_SLICE_CHAINS) $(STA_FAULTS)/chain_swap.v
	! python3 scripts/sta/chains.py --views $(STA_VIEWS) --slice-netlist $(STA_FAULTS)/chain_swap.v \
	  --slice-report $(STA_SLICE_CHAINS) --out $(STA_FAULTS)/chain_swap.txt > $(STA_FAULTS)/chain_swap.log
	grep -E '^FAIL  mfib_slice: chain 0: starts at port scan_in\[1\]' $(STA_FAULTS)/chain_swap.log

clock-rule-fault:
	mkdir -p $(STA_FAULTS)
	python3 tests/faults/sta_clock_on_tck.py $(STA_TOP_NETLIST) $(STA_FAULTS)/clock_on_tck.v
	! python3 scripts/sta/clock_rule.py --views $(STA_VIEWS) --slice-netlist $(STA_SLICE_NETLIST) \
	  --top-netlist $(STA_FAULTS)/clock_on_tck.v --out $(STA_FAULTS)/clock_on_tck.txt > $(STA_FAULTS)/clock_on_tck.log
	grep -E '^FAIL  u_mbist_sequencer\.\S+/CLK \(scan flop\) clocked from port jtag_tck' $(STA_FAULTS)/clock_on_tck.log
