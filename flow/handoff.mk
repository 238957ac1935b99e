# Hand-off views of the final layout, in one folder

HANDOFF_DIR  := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_BUDGETS := func_ss func_ff shift_ss shift_ff
# Inputs that the functional SDC bounds by set_max_delay alone, with no
# clock, so the models' arcs on them are not compared
HANDOFF_BOUNDED := rst_n apb_presetn scan_en
export HANDOFF_DIR HANDOFF_WORK

handoff_session = HANDOFF_PART=$(1) $(OPENROAD) -log $(BUILD_DIR)/logs/7_handoff_$(1).log flow/scripts/handoff.tcl
PORT_REPORT := $(PYTHON_EXE) flow/scripts/port_report.py
NODE_MAP    := $(PYTHON_EXE) flow/scripts/node_map.py --rtl-dir rtl --withdrawn $(WITHDRAWN_MACROS)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef .v _pin_order.txt _pins.tcl _macros.txt)
HANDOFF_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_PORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports_$(corner).tsv)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_LIBS) \
  $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .odb .def _scan_chains.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
  $(addprefix $(HANDOFF_DIR)/$(DESIGN)_,node_map.txt liberty_compare.rpt port_budgets.rpt readback.rpt)

.PHONY: handoff handoff-negative node-map-negative readback-negative liberty-compare-negative

handoff: $(HANDOFF_DIR)/$(DESIGN)_manifest.txt

$(BUILD_DIR)/7_handoff.stamp: $(BUILD_DIR)/6_final.odb FORCE
	$(call stamp,$< $(BACKEND_TCL) $(BACKEND_SDC) flow/scripts/handoff.tcl flow/handoff.mk,$(HANDOFF_CORNERS) $(HANDOFF_BUDGETS))

# ---------------------------------------------------------------------------
# Layout, routed database and parasitics of the final stage
# ASAP7 has one set of extraction rules, so the SPEF of each corner is the
# same extraction of the final layout, as sign-off reads it at each corner.

$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF_DIR)/$(DESIGN).odb $(HANDOFF_DIR)/$(DESIGN).def: $(HANDOFF_DIR)/$(DESIGN).%: $(BUILD_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.$* $@.tmp
	mv $@.tmp $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef): $(BUILD_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.spef $@.tmp
	mv $@.tmp $@

# The chains are stitched at global placement, and no later stage changes them
$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt: $(BUILD_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(BUILD_DIR)/scan_chains.txt $@

# ---------------------------------------------------------------------------
# Abstract, netlist, pin order, macros and constraints

$(HANDOFF_VIEWS) &: $(BUILD_DIR)/7_handoff.stamp
	$(call handoff_session,views)

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(BUILD_DIR)/7_handoff.stamp $(TECH_LIBS)
	$(call handoff_session,mode_$*)

# ---------------------------------------------------------------------------
# Timing models, one session a corner, from an SDC without driving cells,
# and the block's own timing of its ports in the same session

$(HANDOFF_WORK)/$(DESIGN)_func_model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_WORK)/ports_%.tsv: $(BUILD_DIR)/7_handoff.stamp \
    $(HANDOFF_WORK)/$(DESIGN)_func_model.sdc $(TECH_LIBS)
	$(call handoff_session,$*)

$(HANDOFF_WORK)/budget_%.tsv: $(BUILD_DIR)/7_handoff.stamp $(TECH_LIBS)
	$(call handoff_session,budget_$*)

$(HANDOFF_DIR)/$(DESIGN)_liberty_compare.rpt: $(HANDOFF_LIBS) $(HANDOFF_PORTS) flow/scripts/port_report.py
	$(PORT_REPORT) compare --design $(DESIGN) --bounded $(HANDOFF_BOUNDED) --out $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_WORK)/ports_$(corner).tsv)

$(HANDOFF_DIR)/$(DESIGN)_port_budgets.rpt: $(foreach budget,$(HANDOFF_BUDGETS),$(HANDOFF_WORK)/budget_$(budget).tsv) \
    flow/scripts/port_report.py
	$(PORT_REPORT) budgets --out $@ $(filter %.tsv,$^)

# ---------------------------------------------------------------------------
# Read-back, node address map and manifest

$(HANDOFF_DIR)/$(DESIGN)_readback.rpt: $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN).def $(TECH_LIBS)
	$(call handoff_session,readback)

$(HANDOFF_DIR)/$(DESIGN)_node_map.txt: $(RTL_FILES) doc/plan.rst flow/scripts/node_map.py $(HANDOFF_DIR)/$(DESIGN)_macros.txt
	$(NODE_MAP) --plan doc/plan.rst --macros $(HANDOFF_DIR)/$(DESIGN)_macros.txt --out $@

# Files that no rule writes, such as views of an older flow, leave the folder
$(HANDOFF_DIR)/$(DESIGN)_manifest.txt: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && for file in *; do \
	  case " $(notdir $(HANDOFF_FILES) $@) " in *" $$file "*) ;; *) echo "removing $$file"; rm -f -- "$$file" ;; esac; \
	done
	HANDOFF_FILES="$(HANDOFF_FILES)" $(call handoff_session,manifest)

# ---------------------------------------------------------------------------
# Each hand-off check on a bad input, which it must fail

# The plan's table with banks 2 and 3 exchanged
node-map-negative: $(HANDOFF_DIR)/$(DESIGN)_macros.txt
	mkdir -p $(HANDOFF_WORK)
	sed -e '/g_bank\[2\]/s//g_bank[9]/' -e '/g_bank\[3\]/s//g_bank[2]/' -e '/g_bank\[9\]/s//g_bank[3]/' \
	  doc/plan.rst > $(HANDOFF_WORK)/plan_swapped.rst
	if $(NODE_MAP) --plan $(HANDOFF_WORK)/plan_swapped.rst --macros $< \
	    --out $(HANDOFF_WORK)/node_map_swapped.txt > $(HANDOFF_WORK)/node_map_negative.log 2>&1; then \
	  cat $(HANDOFF_WORK)/node_map_negative.log; echo "FAIL node-map-negative: a swapped table passed"; exit 1; fi
	cat $(HANDOFF_WORK)/node_map_negative.log
	grep -q '^FAIL node_map: nodes 512-767' $(HANDOFF_WORK)/node_map_negative.log || \
	  { echo "FAIL node-map-negative: the script stopped before comparing the table"; exit 1; }
	@echo "PASS node-map-negative: the swapped table fails"

# The abstract with one ingress pin moved from M5 to M4
readback-negative: $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN).def
	awk '/^  PIN in_tvalid$$/ {pin = 1} pin && /LAYER M5/ {sub(/M5/, "M4"); pin = 0} {print}' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_WORK)/$(DESIGN)_moved_pin.lef
	if READBACK_LEF=$(HANDOFF_WORK)/$(DESIGN)_moved_pin.lef READBACK_REPORT=$(HANDOFF_WORK)/readback_negative.rpt \
	    HANDOFF_PART=readback $(OPENROAD) -log $(BUILD_DIR)/logs/7_handoff_readback_negative.log flow/scripts/handoff.tcl \
	    > /dev/null 2>&1; then \
	  echo "FAIL readback-negative: a pin on the wrong layer passed"; exit 1; fi
	grep '^FAIL lef_pin_edges .*in_tvalid' $(HANDOFF_WORK)/readback_negative.rpt || \
	  { echo "FAIL readback-negative: the read-back stopped before judging the pins"; exit 1; }
	@echo "PASS readback-negative: the moved pin fails"

# The slow model with the setup of in_tdata[0] made 50 ps easier
liberty-compare-negative: $(HANDOFF_LIBS) $(HANDOFF_PORTS)
	awk '/pin\("in_tdata\[0\]"\)/ {pin = 1} pin && /setup_rising/ {setup = 1} \
	  setup && /values/ {match($$0, /"[-0-9.]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	    sub(/"[-0-9.]+"/, "\"" value - 50 "\""); pin = 0; setup = 0} {print}' \
	  $(HANDOFF_DIR)/$(DESIGN)_ss.lib > $(HANDOFF_WORK)/$(DESIGN)_ss_easy.lib
	if $(PORT_REPORT) compare --design $(DESIGN) --bounded $(HANDOFF_BOUNDED) --out $(HANDOFF_WORK)/liberty_compare_negative.rpt \
	    --corner ss $(HANDOFF_WORK)/$(DESIGN)_ss_easy.lib $(HANDOFF_WORK)/ports_ss.tsv > /dev/null; then \
	  echo "FAIL liberty-compare-negative: an easier setup passed"; exit 1; fi
	grep '^FAIL .*in_tdata\[0\]' $(HANDOFF_WORK)/liberty_compare_negative.rpt || \
	  { echo "FAIL liberty-compare-negative: the comparison stopped before judging the port"; exit 1; }
	@echo "PASS liberty-compare-negative: the easier setup fails"

handoff-negative: node-map-negative readback-negative liberty-compare-negative
