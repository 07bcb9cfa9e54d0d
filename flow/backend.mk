# Catboat-RTMR back end

BACKEND_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export BACKEND_SCRATCH := build/backend
VIEWS := $(RTMR_OUT)/views

# Threads, pinned so that runs repeat exactly
export BACKEND_THREADS := 8
# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen
BACKEND_RUN := openroad -no_init -no_splash -exit -threads $(BACKEND_THREADS)

# Clock trees
export CTS_MIN_LAYER := M5
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_L
export CTS_SRAM_BUFFER := BUFx8_ASAP7_75t_L
export CTS_BALANCE_PS := 15
export CTS_ROUTED_OFFSET_PS := 28
export CTS_GATE_DISTANCE_UM := 5
export CTS_GATE_BALANCE_PS := 10
# With 1, the builder delays the ungated registers to the deepest gated branch.
# With 0, it leaves that to the gate balancing of cts.tcl.
export CTS_INSERTION_DELAY ?= 1
# Clocks whose builder delay buffers are removed, with the register tree
# delayed to the median gated branch instead of the slowest. Empty keeps the
# builder's padding.
export CTS_GATE_TRUNK ?= core_clk
# Shift-mode timing in the flow, with scan_en held at the flip-flops only
export FLOW_SHIFT_SDC_FILE := $(RTMR_ROOT)/constraints/shift_flow.sdc
export HOLD_MARGIN_PS := 12
# The ECO raises hold slack under this floor, in ps, to the floor
export ECO_HOLD_FLOOR_PS ?= 6
export ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
export SETUP_PASSES := 10

# Global and detailed routing
export GRT_ADJUSTMENT := 0.25
export GRT_CONGESTION_ITERATIONS := 50
export DRT_END_ITERATION := 64

# Finishing
export GDS_ALLOW_EMPTY := fakeregfile.*
KLAYOUT_TECH := $(BACKEND_SCRATCH)/klayout.lyt

.PHONY: cts grt route eco finish views views-timing clock-report

cts: $(RTMR_OUT)/6_cts.odb
grt: $(RTMR_OUT)/7_grt.odb
route: $(RTMR_OUT)/8_route.odb
eco: $(RTMR_OUT)/8_1_eco_shift.odb
finish: $(RTMR_OUT)/final.gds
views: $(VIEWS)/rtmr.v

# Stage inputs and settings, compared by content
BACKEND_STAMPS := $(STAMPS)/cts.sum $(STAMPS)/grt.sum $(STAMPS)/route.sum $(STAMPS)/eco.sum $(STAMPS)/finish.sum \
    $(STAMPS)/views.sum
$(STAMPS)/cts.sum: STAGE_INPUTS = $(RTMR_OUT)/5_place.odb $(BACKEND_DIR)/cts.tcl $(BACKEND_DIR)/clock_gates.tcl \
    $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/config.mk $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_SHIFT_SDC_FILE)
$(STAMPS)/cts.sum: STAGE_SETTINGS = $(CTS_MIN_LAYER) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_DELAY_BUFFER) $(CTS_SRAM_BUFFER) \
    $(CTS_BALANCE_PS) $(CTS_ROUTED_OFFSET_PS) $(CTS_GATE_DISTANCE_UM) $(CTS_GATE_BALANCE_PS) $(CTS_INSERTION_DELAY) $(CTS_GATE_TRUNK) \
    $(HOLD_MARGIN_PS) $(SETUP_PASSES) $(BACKEND_THREADS)
$(STAMPS)/grt.sum: STAGE_INPUTS = $(RTMR_OUT)/6_cts.odb $(BACKEND_DIR)/route.tcl $(FLOW_DIR)/libraries.tcl $(SDC_FILE)
$(STAMPS)/grt.sum: STAGE_SETTINGS = $(GRT_ADJUSTMENT) $(GRT_CONGESTION_ITERATIONS) $(HOLD_MARGIN_PS) $(BACKEND_THREADS)
$(STAMPS)/route.sum: STAGE_INPUTS = $(RTMR_OUT)/7_grt.odb $(BACKEND_DIR)/route.tcl
$(STAMPS)/route.sum: STAGE_SETTINGS = $(DRT_END_ITERATION) $(BACKEND_THREADS)
$(STAMPS)/eco.sum: STAGE_INPUTS = $(RTMR_OUT)/8_route.odb $(BACKEND_DIR)/eco.tcl $(FLOW_DIR)/libraries.tcl \
    $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_SHIFT_SDC_FILE)
$(STAMPS)/eco.sum: STAGE_SETTINGS = $(GRT_ADJUSTMENT) $(HOLD_MARGIN_PS) $(ECO_HOLD_FLOOR_PS) $(ECO_HOLD_BUFFER) $(SETUP_PASSES) $(DRT_END_ITERATION) $(BACKEND_THREADS)
$(STAMPS)/finish.sum: STAGE_INPUTS = $(RTMR_OUT)/8_1_eco_shift.odb $(BACKEND_DIR)/finish.tcl
$(STAMPS)/finish.sum: STAGE_SETTINGS = $(GDS_ALLOW_EMPTY)
$(STAMPS)/views.sum: STAGE_INPUTS = $(RTMR_OUT)/final.odb $(BACKEND_DIR)/views.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)

$(STAMPS)/cts.sum: $(RTMR_OUT)/5_place.odb
$(STAMPS)/grt.sum: $(RTMR_OUT)/6_cts.odb
$(STAMPS)/route.sum: $(RTMR_OUT)/7_grt.odb
$(STAMPS)/eco.sum: $(RTMR_OUT)/8_route.odb
$(STAMPS)/finish.sum: $(RTMR_OUT)/8_1_eco_shift.odb
$(STAMPS)/views.sum: $(RTMR_OUT)/final.odb $(RTMR_OUT)/final.gds

# Rewrite a stamp only when the files or the settings change
$(BACKEND_STAMPS): $(STAMPS)/%.sum: rtmr-flow-force
	@mkdir -p $(@D)
	@{ $(stage_sums); echo "settings: $(STAGE_SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "backend: $* inputs changed"; fi

# Clock trees, shift-mode hold and timing repair
$(RTMR_OUT)/6_cts.odb: $(STAMPS)/cts.sum
	@mkdir -p $(LOGS)
	CTS_STEP=tree $(BACKEND_RUN) $(BACKEND_DIR)/cts.tcl > $(LOGS)/cts_tree.log 2>&1 || (tail -30 $(LOGS)/cts_tree.log; exit 1)
	CTS_STEP=shift $(BACKEND_RUN) $(BACKEND_DIR)/cts.tcl > $(LOGS)/cts_shift.log 2>&1 || (tail -30 $(LOGS)/cts_shift.log; exit 1)
	CTS_STEP=repair $(BACKEND_RUN) $(BACKEND_DIR)/cts.tcl > $(LOGS)/cts_repair.log 2>&1 || (tail -30 $(LOGS)/cts_repair.log; exit 1)
	@grep -h "^cts:" $(LOGS)/cts_tree.log $(LOGS)/cts_shift.log $(LOGS)/cts_repair.log

# Global route with repair
$(RTMR_OUT)/7_grt.odb: $(STAMPS)/grt.sum
	ROUTE_STEP=global $(BACKEND_RUN) $(BACKEND_DIR)/route.tcl > $(LOGS)/grt.log 2>&1 || (tail -30 $(LOGS)/grt.log; exit 1)
	@grep "^route:" $(LOGS)/grt.log

# Detailed route
$(RTMR_OUT)/8_route.odb: $(STAMPS)/route.sum
	ROUTE_STEP=detailed $(BACKEND_RUN) $(BACKEND_DIR)/route.tcl > $(LOGS)/route.log 2>&1 || (tail -30 $(LOGS)/route.log; exit 1)
	@grep "^route:" $(LOGS)/route.log

# Timing ECO on the extracted wires, functional mode first
$(RTMR_OUT)/8_1_eco_shift.odb: $(STAMPS)/eco.sum
	@mkdir -p $(BACKEND_SCRATCH)
	for mode in func shift; do \
	  ECO_MODE=$$mode ECO_STEP=extract $(BACKEND_RUN) $(BACKEND_DIR)/eco.tcl > $(LOGS)/eco_$${mode}_extract.log 2>&1 \
	    || { tail -30 $(LOGS)/eco_$${mode}_extract.log; exit 1; }; \
	  rm -f $(BACKEND_SCRATCH)/eco_$${mode}_repaired.odb $(BACKEND_SCRATCH)/eco_$${mode}_reroute.txt $(LOGS)/eco_$${mode}_route*.log; \
	  ECO_MODE=$$mode ECO_STEP=repair $(BACKEND_RUN) $(BACKEND_DIR)/eco.tcl > $(LOGS)/eco_$$mode.log 2>&1 \
	    || { tail -30 $(LOGS)/eco_$$mode.log; exit 1; }; \
	  [ -f $(BACKEND_SCRATCH)/eco_$${mode}_repaired.odb ] || continue; \
	  routed=0; \
	  for attempt in 1 2 3 4; do \
	    if ECO_MODE=$$mode ECO_STEP=route $(BACKEND_RUN) $(BACKEND_DIR)/eco.tcl > $(LOGS)/eco_$${mode}_route.log 2>&1; then \
	      routed=1; break; \
	    fi; \
	    cp $(LOGS)/eco_$${mode}_route.log $(LOGS)/eco_$${mode}_route_$$attempt.log; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/eco_$${mode}_route.log); \
	    [ -n "$$pin" ] || { tail -30 $(LOGS)/eco_$${mode}_route.log; exit 1; }; \
	    echo "eco: $$mode attempt $$attempt stopped, no access point on $$pin, its cell is rerouted"; \
	    echo "$${pin%/*}" >> $(BACKEND_SCRATCH)/eco_$${mode}_reroute.txt; \
	  done; \
	  [ $$routed -eq 1 ] || { echo "eco: $$mode detailed route stopped on four pins"; exit 1; }; \
	done
	@grep -h "^eco:" $(LOGS)/eco_func.log $(LOGS)/eco_shift.log $$(ls $(LOGS)/eco_*_route.log 2>/dev/null)
	@# A database copied unchanged keeps the date of the routed one, which would rerun this stage
	@touch $(RTMR_OUT)/8_1_eco_func.odb $@

# Fill, final database and GDS
$(RTMR_OUT)/final.odb: $(STAMPS)/finish.sum
	$(BACKEND_RUN) $(BACKEND_DIR)/finish.tcl > $(LOGS)/finish.log 2>&1 || (tail -30 $(LOGS)/finish.log; exit 1)
	@grep "^finish:" $(LOGS)/finish.log

# KLayout's DEF reader joins wire segments with short edges and drops parts
# of their ends (a few M2 jogs per run), so every wire rectangle of the
# database is added to the streamed layout where it is not already drawn.
$(RTMR_OUT)/final.gds: $(RTMR_OUT)/final.odb
	@mkdir -p $(BACKEND_SCRATCH)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(KLAYOUT_TECH) --reference-dir $(abspath $(RTMR_OUT)) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(ADDITIONAL_LEFS) \
	    > $(LOGS)/gds.log 2>&1
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RTMR_OUT)/final.def \
	    -rd in_files="$(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	    -rd seal_file="" -rd out_file=$(RTMR_OUT)/final_new.gds -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	$(BACKEND_RUN) $(BACKEND_DIR)/wires.tcl >> $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	klayout -zz -rd gds_path=$(RTMR_OUT)/final_new.gds -rd wires_path=$(BACKEND_SCRATCH)/final_wires.txt \
	    -r $(BACKEND_DIR)/add_wires.py >> $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@grep -h "^wires:\|^add_wires:" $(LOGS)/gds.log
	mv $(RTMR_OUT)/final_new.gds $@
	@echo "finish: wrote $@"

# Hand-off views, each corner in its own session
$(VIEWS)/rtmr.v: $(STAMPS)/views.sum
	@mkdir -p $(VIEWS)
	for step in SS TT FF shift abstract; do \
	  VIEW_STEP=$$step $(BACKEND_RUN) $(BACKEND_DIR)/views.tcl > $(LOGS)/views_$$step.log 2>&1 \
	    || { tail -30 $(LOGS)/views_$$step.log; exit 1; }; \
	done
	@grep -h "^views:" $(LOGS)/views_*.log

# Views' worst setup and hold beside sign-off's, each corner in its own session
# It reads the views, their logs and a finished sign-off run, and builds none of them.
VIEWS_TIMING_SIGNOFF ?= build/signoff/rtmr
views-timing:
	python3 scripts/views_timing.py $(RTMR_OUT) --signoff $(VIEWS_TIMING_SIGNOFF) --out build/views-timing

# Insertion delay and skew on the routed database
clock-report: $(RTMR_OUT)/final.odb
	$(BACKEND_RUN) scripts/clock_report.tcl
