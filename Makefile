# Lacerta-MCR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

DESIGN      := mcr
BUILD_DIR   ?= build/$(DESIGN)
NUM_THREADS ?= 4
CLOCK_PERIOD_PS := 893

# A stage that runs past its limit is stopped rather than waited for.
# Routing took 77 minutes at 12 threads in the first full pass.
STAGE_TIMEOUT ?= 180m

# Timing-driven global placement (1 or 0). The CI checks on the global
# placement (constraints, macros, legality, supplies, floorplan and scan)
# don't depend on net weights, so ci-flow places without them, which
# saves about eight minutes. The stamp holds the value, so a later
# 'make place' places again with weights.
GPL_TIMING_DRIVEN ?= 1
ci-flow: GPL_TIMING_DRIVEN = 0

# RTL file list, from design.json when the project has one
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
RTL_FILES ?=

PYTHON_EXE ?= python3
export DESIGN BUILD_DIR NUM_THREADS CLOCK_PERIOD_PS RTL_FILES FLOW_HOME PYTHON_EXE GPL_TIMING_DRIVEN
export TMPDIR := /tmp

include flow/tech.mk

FUNC_SDC  := flow/sdc/mcr_func.sdc
SHIFT_SDC := flow/sdc/mcr_shift.sdc
export FUNC_SDC SHIFT_SDC

OPENROAD := timeout $(STAGE_TIMEOUT) openroad -exit -no_init -threads $(NUM_THREADS)
YOSYS    := timeout $(STAGE_TIMEOUT) yosys -q

.PHONY: all synth floorplan pdn global-place place check-floorplan ci-checks check-floorplan-ci \
  check-floorplan-negative ci-flow four-state ci clean-flow FORCE

all: place

# ---------------------------------------------------------------------------
# Stage input stamps
# A stage reruns when the content of one of its inputs changes. Each stamp
# holds the inputs' hashes and is rewritten only when they differ.

define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_TCL := flow/settings.tcl flow/scripts/load.tcl flow/tech.mk

$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/scripts/synth.tcl flow/scripts/cell_count.tcl flow/tech.mk,$(RTL_FILES) $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS))

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< $(COMMON_TCL) $(FUNC_SDC) flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl,)

$(BUILD_DIR)/2_pdn.stamp: $(BUILD_DIR)/2_2_scan.odb FORCE
	$(call stamp,$< $(COMMON_TCL) flow/scripts/pdn.tcl,)

$(BUILD_DIR)/3_global_place.stamp: $(BUILD_DIR)/2_3_pdn.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(FUNC_SDC) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl,timing_driven=$(GPL_TIMING_DRIVEN))

$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/3_1_global_place.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(FUNC_SDC) $(SHIFT_SDC) flow/scripts/place.tcl flow/scripts/spare_cells.tcl flow/scripts/report.tcl flow/scripts/layout_image.py,)

# ---------------------------------------------------------------------------
# Synthesis

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp $(TECH_LIBS)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: write design.json or set RTL_FILES"; exit 1; }
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	$(YOSYS) -l $(BUILD_DIR)/logs/1_synth.log -c flow/scripts/synth.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/1_synth_count.log flow/scripts/cell_count.tcl

# ---------------------------------------------------------------------------
# Floorplan, scan swap and power grid

floorplan: $(BUILD_DIR)/2_2_scan.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_1_floorplan.log flow/scripts/floorplan.tcl

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_1_floorplan.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_2_scan.log flow/scripts/scan_swap.tcl

pdn: $(BUILD_DIR)/2_3_pdn.odb

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_pdn.stamp
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_3_pdn.log flow/scripts/pdn.tcl

# ---------------------------------------------------------------------------
# Placement

global-place: $(BUILD_DIR)/3_1_global_place.odb

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/3_global_place.stamp
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_1_global_place.log flow/scripts/global_place.tcl

place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_2_place.log flow/scripts/place.tcl

# ---------------------------------------------------------------------------
# Checks

CHECK_FLOORPLAN := START_ODB=$(BUILD_DIR)/2_1_floorplan.odb $(OPENROAD)

# Floorplan and scan targets, on the placed database
check-floorplan: $(BUILD_DIR)/3_place.odb
	PLACED_ODB=$< $(CHECK_FLOORPLAN) -log $(BUILD_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Landing checks on the global placement. The functional mode also
# legalizes a copy, which the floorplan checks below then read.
CI_DIR    := $(BUILD_DIR)/ci
LEGAL_ODB := $(CI_DIR)/3_1_legalized.odb
CI_CHECK  := CHECK_ODB=$(BUILD_DIR)/3_1_global_place.odb $(OPENROAD)

$(LEGAL_ODB): $(BUILD_DIR)/3_1_global_place.odb $(COMMON_TCL) $(FUNC_SDC) flow/scripts/backend.tcl flow/scripts/ci_checks.tcl
	mkdir -p $(@D)
	CHECK_SDC=$(FUNC_SDC) CHECK_LAYOUT=1 LEGAL_ODB=$@ \
	  $(CI_CHECK) -log $(BUILD_DIR)/logs/ci_checks_func.log flow/scripts/ci_checks.tcl

ci-checks: $(LEGAL_ODB)
	CHECK_SDC=$(SHIFT_SDC) CHECK_LAYOUT=0 \
	  $(CI_CHECK) -log $(BUILD_DIR)/logs/ci_checks_shift.log flow/scripts/ci_checks.tcl

check-floorplan-ci: $(LEGAL_ODB)
	PLACED_ODB=$< $(CHECK_FLOORPLAN) -log $(BUILD_DIR)/logs/check_floorplan_ci.log scripts/check_floorplan.tcl

# The same check on a copy with one macro turned to R180 must fail, and
# on that macro's orientation
check-floorplan-negative: $(LEGAL_ODB)
	PLACED_ODB=$< ROTATED_ODB=$(CI_DIR)/rotated_macro.odb \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/rotate_macro.log flow/scripts/rotate_macro.tcl
	if PLACED_ODB=$(CI_DIR)/rotated_macro.odb \
	  $(CHECK_FLOORPLAN) -log $(BUILD_DIR)/logs/check_floorplan_negative.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; fi
	grep -q '^FAIL orientation .*R180' $(BUILD_DIR)/logs/check_floorplan_negative.log || \
	  { echo "check_floorplan failed, but not on the rotated macro"; exit 1; }
	echo "check_floorplan failed on the rotated macro, as it must"

# CI: the flow through global placement and the checks on it
ci-flow: ci-checks check-floorplan-ci check-floorplan-negative

# Four-state simulation, which must also see the X when reset is withheld
# (the script expects the failure with --no-reset and exits 0 on it)
four-state:
	bash scripts/four_state.sh
	bash scripts/four_state.sh --no-reset

ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------------------
# Own checks: scan shift, Vt share, floorplan figures
# They read CHECK_ODB (placed or final) as it stands and rebuild nothing.
# Each negative target runs its check on a bad input and fails if the
# check passes or stops for another reason.

CHECK_ODB    ?= $(BUILD_DIR)/3_place.odb
OWNCHECK_DIR ?= build/owncheck
SCAN_SHIFT   := python3 scripts/scan_shift.py --odb $(CHECK_ODB) --chains $(BUILD_DIR)/scan_chains.txt \
                  --lib-dir $(TECH_DIR)/lib --threads $(NUM_THREADS)

.PHONY: own-checks own-checks-negative scan-shift scan-shift-negative vt-share vt-share-negative \
        floorplan-figures floorplan-figures-negative

own-checks: scan-shift vt-share floorplan-figures

own-checks-negative: scan-shift-negative vt-share-negative floorplan-figures-negative

scan-shift: $(SS_STDCELL_LIBS)
	$(SCAN_SHIFT) --out $(OWNCHECK_DIR)/scan_shift

# Two neighbouring flops of chain 7 exchange their SI nets in a copy of the netlist
scan-shift-negative: $(SS_STDCELL_LIBS)
	mkdir -p $(OWNCHECK_DIR)
	if $(SCAN_SHIFT) --out $(OWNCHECK_DIR)/scan_shift_swapped --swap-chain 7 > $(OWNCHECK_DIR)/scan_shift_negative.log; then \
	  cat $(OWNCHECK_DIR)/scan_shift_negative.log; echo "FAIL scan-shift-negative: a swapped chain passed"; exit 1; fi
	cat $(OWNCHECK_DIR)/scan_shift_negative.log
	grep -q '^FAIL scan_shift: [0-9]* of [0-9]* chains' $(OWNCHECK_DIR)/scan_shift_negative.log || \
	  { echo "FAIL scan-shift-negative: the check stopped before judging the chains"; exit 1; }
	@echo "PASS scan-shift-negative: the swapped chain fails the shift simulation"

vt-share:
	mkdir -p $(OWNCHECK_DIR)
	VT_ODB=$(CHECK_ODB) $(OPENROAD) -log $(OWNCHECK_DIR)/vt_share.log scripts/vt_share.tcl

# A limit of 0% must fail on any design with an SLVT cell
vt-share-negative:
	mkdir -p $(OWNCHECK_DIR)
	if VT_ODB=$(CHECK_ODB) VT_SLVT_LIMIT=0 $(OPENROAD) -log $(OWNCHECK_DIR)/vt_share_negative.log scripts/vt_share.tcl; then \
	  echo "FAIL vt-share-negative: a limit of 0% passed"; exit 1; fi
	grep -q '^FAIL vt_share: SLVT' $(OWNCHECK_DIR)/vt_share_negative.log || \
	  { echo "FAIL vt-share-negative: the check stopped before counting"; exit 1; }
	@echo "PASS vt-share-negative: a limit of 0% fails"

floorplan-figures:
	mkdir -p $(OWNCHECK_DIR)
	FIGURES_START_ODB=$(BUILD_DIR)/2_1_floorplan.odb FIGURES_END_ODB=$(CHECK_ODB) \
	  $(OPENROAD) -log $(OWNCHECK_DIR)/floorplan_figures.log scripts/floorplan_figures.tcl

# A start target of 56%, a macro range of 16 to 23 and a withdrawn
# fakeram_256x128 must each fail on the current design
floorplan-figures-negative:
	mkdir -p $(OWNCHECK_DIR)
	for bad in FIGURES_START_UTILIZATION=0.56:start_utilization FIGURES_MACRO_MIN=16:macro_count \
	           FIGURES_WITHDRAWN_MACROS=fakeram_256x128:withdrawn_macros; do \
	  log=$(OWNCHECK_DIR)/floorplan_figures_negative_$${bad##*:}.log; \
	  if env $${bad%%:*} FIGURES_START_ODB=$(BUILD_DIR)/2_1_floorplan.odb FIGURES_END_ODB=$(CHECK_ODB) \
	    $(OPENROAD) -log $$log scripts/floorplan_figures.tcl > /dev/null; then \
	    echo "FAIL floorplan-figures-negative: $${bad%%:*} passed"; exit 1; fi; \
	  grep "^FAIL $${bad##*:}" $$log || { echo "FAIL floorplan-figures-negative: $${bad%%:*} stopped the check"; exit 1; }; \
	done
	@echo "PASS floorplan-figures-negative: each bad value fails its item"

# Clock skew and insertion delay on the final database, against the plan
clock-tree-check:
	mkdir -p $(OWNCHECK_DIR)
	$(OPENROAD) -log $(OWNCHECK_DIR)/clock_tree.log scripts/clock_tree_check.tcl

# A skew limit of 1 ps must fail on any real tree, and a useful-skew limit
# of -50 ps on any tree
clock-tree-check-negative:
	mkdir -p $(OWNCHECK_DIR)
	if CLOCK_LIMITS="{core_clk ss skew 1} {core_clk ss useful_skew -50}" $(OPENROAD) -log $(OWNCHECK_DIR)/clock_tree_negative.log \
	    scripts/clock_tree_check.tcl > /dev/null; then \
	  echo "FAIL clock-tree-check-negative: a skew limit of 1 ps and a useful-skew limit of -50 ps passed"; exit 1; fi
	for figure in skew useful_skew; do \
	  grep -q "^FAIL clock_tree core_clk ss $$figure" $(OWNCHECK_DIR)/clock_tree_negative.log || \
	    { echo "FAIL clock-tree-check-negative: the check stopped before judging the $$figure"; exit 1; }; \
	done
	@echo "PASS clock-tree-check-negative: a skew limit of 1 ps and a useful-skew limit of -50 ps fail"

# Spare cell groups of the final database, for the integration notes
SPARE_ODB   ?= $(BUILD_DIR)/6_final.odb
SPARE_TABLE ?= $(BUILD_DIR)/reports/spare_cells.rst
spare-table:
	mkdir -p $(dir $(SPARE_TABLE))
	SPARE_ODB=$(SPARE_ODB) SPARE_TABLE=$(SPARE_TABLE) $(OPENROAD) -log $(BUILD_DIR)/logs/spare_table.log scripts/spare_table.tcl

# The global placement holds no spare cells, so the table must fail there
spare-table-negative:
	mkdir -p $(OWNCHECK_DIR)
	if SPARE_ODB=$(BUILD_DIR)/3_1_global_place.odb SPARE_TABLE=$(OWNCHECK_DIR)/spare_cells_negative.rst \
	    $(OPENROAD) -log $(OWNCHECK_DIR)/spare_table_negative.log scripts/spare_table.tcl > /dev/null; then \
	  echo "FAIL spare-table-negative: a database without spare cells passed"; exit 1; fi
	grep -q '^FAIL spare_table: no spare cells' $(OWNCHECK_DIR)/spare_table_negative.log || \
	  { echo "FAIL spare-table-negative: the script stopped for another reason"; exit 1; }
	@echo "PASS spare-table-negative: a database without spare cells fails"

# Congestion probe on the placed database: global routing with the route
# stage's capacity, overflow by region, and timing on its parasitics
PROBE_ODB ?= $(BUILD_DIR)/3_place.odb
congestion-probe: $(PROBE_ODB)
	PROBE_ODB=$(PROBE_ODB) $(OPENROAD) -log $(BUILD_DIR)/logs/3_probe.log flow/scripts/congestion_probe.tcl
	@# The router writes no congestion report when it leaves no overflow.
	@if [ -f $(BUILD_DIR)/reports/3_probe_congestion.rpt ]; then \
	  $(PYTHON_EXE) flow/scripts/congestion_map.py $(BUILD_DIR)/reports/3_probe_congestion.rpt \
	    | tee $(BUILD_DIR)/reports/3_probe_congestion_map.txt; \
	elif grep -Eq '^Total +[0-9]+ +[0-9]+ +[0-9.]+% +0 / +0 / +0 *$$' $(BUILD_DIR)/logs/3_probe.log; then \
	  echo "congestion-probe: global routing left no overflow, so there is no map"; \
	else \
	  echo "FAIL congestion-probe: no congestion report, and no zero-overflow total in the log"; exit 1; \
	fi

# ECO reroute probe on a routed database: a trial edit in the south band,
# its nets global-routed as the ECO routes them, with the other routed wires
# kept on their nets (PROBE_WIRES=keep) or detached (PROBE_WIRES=detach)
PROBE_WIRES ?= detach
PROBE_OUT ?= $(BUILD_DIR)/reports/eco_reroute_probe_$(PROBE_WIRES).txt
eco-reroute-probe: $(BUILD_DIR)/5_route.odb
	PROBE_ODB=$(BUILD_DIR)/5_route.odb PROBE_WIRES=$(PROBE_WIRES) PROBE_OUT=$(PROBE_OUT) \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/eco_reroute_probe_$(PROBE_WIRES).log flow/scripts/eco_reroute_probe.tcl

# Clock non-default rule probe on the tree database: global routing with the
# builder's rule kept on the trunk (NDR_MODE=trunk) or taken off every
# clock net as the route stage does (NDR_MODE=none)
NDR_MODE ?= trunk
ndr-probe: $(BUILD_DIR)/4_cts.odb
	PROBE_ODB=$(BUILD_DIR)/4_cts.odb NDR_MODE=$(NDR_MODE) $(OPENROAD) \
	  -log $(BUILD_DIR)/logs/5_ndr_probe_$(NDR_MODE).log flow/scripts/ndr_probe.tcl

# Clock latency probe: every core_clk register's clock arrival at SS and
# FF, on the tree stage's estimates (LATENCY_SPEF empty), on an
# extraction, or on a global route as the route stage's (LATENCY_GLOBAL_ROUTE=1),
# and its comparison between two dumps
LATENCY_ODB ?= $(BUILD_DIR)/4_cts.odb
LATENCY_SPEF ?=
LATENCY_GLOBAL_ROUTE ?= 0
LATENCY_OUT ?= $(BUILD_DIR)/reports/clock_latency.txt
clock-latency-probe: $(LATENCY_ODB)
	mkdir -p $(dir $(LATENCY_OUT))
	LATENCY_ODB=$(LATENCY_ODB) LATENCY_SPEF=$(LATENCY_SPEF) LATENCY_GLOBAL_ROUTE=$(LATENCY_GLOBAL_ROUTE) LATENCY_OUT=$(LATENCY_OUT) \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/clock_latency_probe.log flow/scripts/clock_latency_probe.tcl

clock-latency-compare:
	$(PYTHON_EXE) flow/scripts/clock_latency_compare.py $(LATENCY_BEFORE) $(LATENCY_AFTER)

# Layout pictures, by KLayout: standard cells coloured by unit, macros named
place-picture:
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD_DIR)/3_place.def $(BUILD_DIR)/reports/3_place.png \
	  $(TECH_LEF) $(STDCELL_LEFS) $(MACRO_LEFS)

# Routed layout before the ECO and fill
route-picture:
	DEF_ODB=$(BUILD_DIR)/5_route.odb DEF_OUT=$(BUILD_DIR)/5_route.def \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_route_def.log flow/scripts/write_def.tcl
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD_DIR)/5_route.def $(BUILD_DIR)/reports/5_route.png \
	  $(TECH_LEF) $(STDCELL_LEFS) $(MACRO_LEFS)

final-picture:
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/reports/6_final.png \
	  $(TECH_LEF) $(STDCELL_LEFS) $(MACRO_LEFS)

# Global-routing overflow over the macros, from the route stage's report by
# default. The probe's report goes with the placed database:
# make congestion-picture CONGESTION_REPORT=$(BUILD_DIR)/reports/3_probe_congestion.rpt CONGESTION_ODB=$(BUILD_DIR)/3_place.odb
CONGESTION_REPORT ?= $(BUILD_DIR)/reports/5_congestion.rpt
CONGESTION_ODB ?= $(BUILD_DIR)/5_1_global_route.odb
congestion-picture:
	DEF_ODB=$(CONGESTION_ODB) DEF_OUT=$(BUILD_DIR)/congestion_outline.def \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/congestion_outline.log flow/scripts/write_def.tcl
	$(PYTHON_EXE) flow/scripts/congestion_picture.py $(CONGESTION_REPORT) $(BUILD_DIR)/congestion_outline.def \
	  $(basename $(CONGESTION_REPORT)).png $(TECH_LEF) $(STDCELL_LEFS) $(MACRO_LEFS)

# ---------------------------------------------------------------------------
# Whole sign-off: the flow to GDS and hand-off views, the project's own
# checks on the final database with their failing inputs, and the whole
# signoff run in every mode

.PHONY: signoff eco-reroute-probe clock-tree-check clock-tree-check-negative spare-table spare-table-negative place-picture route-picture final-picture \
  congestion-picture congestion-probe ndr-probe clock-latency-probe clock-latency-compare

signoff:
	NUM_THREADS=$(NUM_THREADS) bash scripts/signoff.sh

clean-flow:
	rm -rf $(BUILD_DIR)

# Back end: clock tree, routing, ECO, final database and hand-off views
include flow/backend.mk
include flow/eco.mk
