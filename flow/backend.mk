# Back end: clock tree, routing, ECO and final layout

HOLD_MARGIN_PS ?= 10
# Layer adjustments from the congestion maps of route 9 and placement 10
# (runs, Placement 9 and route 9; Route 10): the overflow that was left sat on M5 and M7 over
# the macros, where the macro straps already take tracks, so M5 and M7 give
# up 0.15 instead of 0.25. Route 9 went from 824 to 42 of overflow in 10
# iterations, route 10 (placement 10) to 0 in 3 minutes.
GRT_ADJUSTMENTS ?= M2=0.25 M3=0.25 M4=0.10 M5=0.15 M6=0.05 M7=0.15
# Each extra iteration against overflow took 2 to 5 minutes on placement 4;
# route 9 needed 10 to reach 42 of overflow.
GRT_CONGESTION_ITERATIONS ?= 10
# Setup repair stops after this many path iterations. After the tree an
# iteration took 4 to 6 s on this design (two corners, 60,000 cells), and
# 4,000 had not passed the first report line in 23 minutes.
SETUP_REPAIR_ITERATIONS ?= 150
FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export HOLD_MARGIN_PS GRT_ADJUSTMENTS GRT_CONGESTION_ITERATIONS FILL_CELLS SETUP_REPAIR_ITERATIONS

BACKEND_TCL := $(COMMON_TCL) flow/scripts/backend.tcl
BACKEND_SDC := $(FUNC_SDC) $(SHIFT_SDC)

# GDS streaming with the platform's layer map, cells kept as instances.
# The fakeram macros ship no layout, so their cells stay empty, as the
# platform allows.
KLAYOUT_TECH_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*
export GDS_ALLOW_EMPTY

.PHONY: cts route eco final

# ---------------------------------------------------------------------------
# Stage input stamps

$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$< $(BACKEND_TCL) $(BACKEND_SDC) flow/scripts/cts.tcl flow/scripts/clock_gates.tcl flow/scripts/clock_balance.tcl flow/scripts/useful_skew.tcl flow/scripts/mode_repair.tcl flow/backend.mk,$(HOLD_MARGIN_PS) $(SETUP_REPAIR_ITERATIONS) $(DONT_USE_CELLS))

$(BUILD_DIR)/5_route.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(BACKEND_TCL) $(BACKEND_SDC) flow/scripts/route.tcl flow/scripts/detail_route.tcl flow/backend.mk,$(HOLD_MARGIN_PS) $(SETUP_REPAIR_ITERATIONS) $(GRT_ADJUSTMENTS) $(GRT_CONGESTION_ITERATIONS) $(DONT_USE_CELLS))

$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/5_eco.odb FORCE
	$(call stamp,$< $(BACKEND_TCL) $(BACKEND_SDC) flow/scripts/final.tcl flow/backend.mk,$(FILL_CELLS))

$(BUILD_DIR)/6_gds.stamp: $(BUILD_DIR)/6_final.odb FORCE
	$(call stamp,$< $(GDS_FILES) $(KLAYOUT_TECH_FILE) $(FLOW_HOME)/util/def2stream.py flow/backend.mk,$(GDS_ALLOW_EMPTY))

# ---------------------------------------------------------------------------
# Clock tree and repair, functional mode then shift

cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp $(TECH_LIBS)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_cts.log flow/scripts/cts.tcl
	REPAIR_MODE=shift REPAIR_STAGE=4_cts REPAIR_IN=$(BUILD_DIR)/4_2_cts_func.odb REPAIR_OUT=$@ \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/4_cts_shift.log flow/scripts/mode_repair.tcl

# ---------------------------------------------------------------------------
# Global routing and repair, then detailed routing in a session of its own

route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.stamp $(TECH_LIBS)
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_route.log flow/scripts/route.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_route_detail.log flow/scripts/detail_route.tcl
	grep -E 'Start (detail routing|[0-9]+(st|nd|rd|th) optimization)|Number of violations' $(BUILD_DIR)/logs/5_route_detail.log \
	  > $(BUILD_DIR)/reports/5_route_passes.txt

# ---------------------------------------------------------------------------
# Fill, final database, DEF, netlist, reports and GDS

final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp $(TECH_LIBS)
	FINAL_MODE=func $(OPENROAD) -log $(BUILD_DIR)/logs/6_final.log flow/scripts/final.tcl
	FINAL_MODE=shift $(OPENROAD) -log $(BUILD_DIR)/logs/6_final_shift.log flow/scripts/final.tcl

# The technology file's LEF paths count from the DEF's folder, or the GDS
# loses its vias with a warning only.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_gds.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KLAYOUT_TECH_FILE) --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(STDCELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(BUILD_DIR)
	klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" \
	  -rd out_file=$@.tmp.gds \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/6_gds.log
	mv $@.tmp.gds $@

include flow/handoff.mk
