# Catboat-RTMR build

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: help cases cases-check model-test lint bench mutants coverage latency ci clean signoff block-figures power-breakdown gate-report scan-shift reset-xcheck shift-cuts \
    port-report hold-report pin-order pin-order-check unit-cells

help:
	@echo "make model-test   reference model self-checks"
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make lint         Verilator lint of the RTL"
	@echo "make bench        sign-off checks lock, design and bench"
	@echo "make latency      worst correction latency over the full-rate run"
	@echo "make place        flow through detailed placement"
	@echo "make finish       clock trees, routing, timing ECO, fill and GDS"
	@echo "make views        hand-off views from the routed database"
	@echo "make signoff      whole sign-off and the project's own checks"
	@echo "make ci           everything that CI runs"

# Reference model
model-test:
	$(PYTHON) model/rtmr_model.py --selftest

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -x README.rst tests/cases build/cases
	@echo "cases-check: committed cases equal the generated ones"

# RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module rtmr \
	  sim/lint.vlt $(RTL) sim/fakeregfile_128x64.v $(STDCELL)

# Testbench and function checks
bench:
	signoff run signoff/rtmr.toml --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run signoff/rtmr.toml --only mutants -j $(JOBS) --out build/signoff-mutants

coverage:
	signoff run signoff/rtmr.toml --only coverage --out build/signoff-coverage

latency:
	$(PYTHON) scripts/corr_latency.py

-include flow/flow.mk
-include flow/backend.mk

# Routed block figures that the sign-off command does not measure
block-figures: $(RTMR_OUT)/final.odb
	openroad -no_init -no_splash -exit scripts/block_figures.tcl

# Workload power by category, unit and clock domain, from a sign-off run
POWER_RUN ?= build/signoff/rtmr
POWER_ODB ?= $(RTMR_OUT)/final.odb
POWER_FLAGS ?= --skip-gates
power-breakdown: $(POWER_ODB)
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --odb $(POWER_ODB) --out build/power --threads 4 $(POWER_FLAGS)

# Clock gates, the flip-flops behind them and their enable duty
GATE_NETLIST ?= $(RTMR_OUT)/final.odb
GATE_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
GATE_EXPECT ?= 183
gate-report: $(GATE_NETLIST)
	$(PYTHON) scripts/gate_report.py $(GATE_NETLIST) $(GATE_ACTIVITY) --expect-gates $(GATE_EXPECT) --out build/gate_report

# Scan shift through every chain, four-state reset, shift-mode hold cuts
scan-shift: $(RTMR_OUT)/final.odb
	$(PYTHON) scripts/scan_shift.py $(RTMR_OUT)/final.odb --jobs $(JOBS)

reset-xcheck: $(RTMR_OUT)/synth.v $(RTMR_OUT)/final.odb
	$(PYTHON) scripts/reset_xcheck.py $(RTMR_OUT)/synth.v $(RTMR_OUT)/final.odb

shift-cuts: $(RTMR_OUT)/final.odb
	SHIFT_CUTS_DB=$(RTMR_OUT)/final.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_shift_cuts.tcl

# Port paths at each corner, one session a corner
PORT_CORNERS := SS TT FF
port-report: $(addprefix port-report-,$(PORT_CORNERS))
port-report-%: $(RTMR_OUT)/final.odb
	@mkdir -p $(RTMR_OUT)/reports
	PORT_REPORT_CORNER=$* openroad -no_init -no_splash -exit -threads 2 scripts/port_report.tcl \
	  > $(RTMR_OUT)/reports/port_report_$*.txt 2>&1 || { tail -30 $(RTMR_OUT)/reports/port_report_$*.txt; exit 1; }
	@sed -n '/^group/,$$p' $(RTMR_OUT)/reports/port_report_$*.txt

# Hold buffers and hold slack by path class at FF and TT, both modes
hold-report: $(RTMR_OUT)/final.odb
	$(PYTHON) scripts/hold_report.py $(RTMR_OUT)/final.odb --out $(RTMR_OUT)/reports/hold --jobs 4 --threads 2
	$(PYTHON) scripts/hold_report.py $(RTMR_OUT)/final.odb --out $(RTMR_OUT)/reports/hold_views --views-sdc \
	  --jobs 4 --threads 2

# Cells and area per unit of the synthesized netlist
unit-cells: $(RTMR_OUT)/synth.v
	$(PYTHON) scripts/unit_cells.py $(RTMR_OUT)/synth.v --rst $(RTMR_OUT)/reports/unit_cells.rst

# PHY-side pin order, generated from the routed database
pin-order: $(RTMR_OUT)/final.odb
	PIN_ORDER_ODB=$(RTMR_OUT)/final.odb openroad -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl

# Pins and their order must stay those of doc/pin_order.rst
pin-order-check: $(RTMR_OUT)/final.odb
	@mkdir -p $(RTMR_OUT)/reports
	PIN_ORDER_ODB=$(RTMR_OUT)/final.odb PIN_ORDER_RST=$(RTMR_OUT)/reports/pin_order.rst \
	  openroad -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl
	diff doc/pin_order.rst $(RTMR_OUT)/reports/pin_order.rst
	@echo "pin-order-check: pin order equals doc/pin_order.rst"

# Whole sign-off from a clean checkout to GDS, then the project's own checks
# The sign-off command runs in the background with SIGNOFF_JOBS, while the
# scripts take the remaining cores one after another.
SIGNOFF_SCRIPTS := clock-report block-figures latency scan-shift reset-xcheck shift-cuts port-report hold-report \
    pin-order-check unit-cells
# The gate report, the power breakdown and the views comparison read the
# sign-off run's activity, power and timing, so they run once it has ended.
SIGNOFF_AFTER := gate-report power-breakdown views-timing
SIGNOFF_JOBS ?= 8
signoff:
	$(MAKE) --no-print-directory finish views
	@mkdir -p $(RTMR_OUT)/reports
	@passed=0; failed=0; failures=""; \
	echo "signoff: signoff run signoff/rtmr.toml, log in $(RTMR_OUT)/reports/signoff_run.log"; \
	signoff run signoff/rtmr.toml -j $(SIGNOFF_JOBS) --record > $(RTMR_OUT)/reports/signoff_run.log 2>&1 & run=$$!; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); failures="$$failures $$step"; fi; \
	done; \
	echo "signoff: waiting for the sign-off run"; \
	if wait $$run; then passed=$$((passed+1)); else failed=$$((failed+1)); failures="$$failures signoff"; fi; \
	for step in $(SIGNOFF_AFTER); do \
	  echo "signoff: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); failures="$$failures $$step"; fi; \
	done; \
	tail -25 $(RTMR_OUT)/reports/signoff_run.log; \
	[ -z "$$failures" ] || echo "signoff: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Everything that CI runs, in two lanes side by side
# The flow lane places with NUM_CORES threads, so the function lane takes
# the other cores for the mutants.
CI_FUNCTION := model-test cases-check lint bench mutants coverage latency
CI_FLOW := place early floorplan-check
ci:
	$(PYTHON) scripts/ci_lanes.py --lane "$(CI_FUNCTION)" --make-args "JOBS=8" --lane "$(CI_FLOW)"

clean:
	rm -rf build/*
