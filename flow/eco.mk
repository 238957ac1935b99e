# ECO stage: rounds of repair on the routed database
# Its recipe has a file of its own, so that a change to it restarts the
# flow at the ECO stage: the stamps of the tree and route stages name
# flow/backend.mk, and this file is named only by the ECO stage's stamp.

$(BUILD_DIR)/5_eco.stamp: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$< $(BACKEND_TCL) $(BACKEND_SDC) flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl flow/eco.mk $(ECO_SPEF_SS) $(ECO_SPEF_FF),$(HOLD_MARGIN_PS) $(SETUP_REPAIR_ITERATIONS) $(FILL_CELLS) $(DONT_USE_CELLS))

# ---------------------------------------------------------------------------
# ECO on the routed database
# Parasitics come from a session of their own, because extraction drops
# the router's patches from the database that it runs on.

eco: $(BUILD_DIR)/5_eco.odb

# Three rounds, each after the first on the extraction of the previous
# one's routed result, each routed in a session of its own; the last one's setup repair only resizes
# (flow/scripts/eco.tcl). ECO_SPEF_SS and ECO_SPEF_FF, where set, replace
# the first round's parasitics.
ECO_ROUNDS := 3
export ECO_ROUNDS
ECO_SPEF := $(BUILD_DIR)/eco/5_route.spef
ECO_SPEF_1 := $(BUILD_DIR)/eco/5_eco_1.spef
ECO_SPEF_2 := $(BUILD_DIR)/eco/5_eco_2.spef

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_eco.stamp $(TECH_LIBS)
	EXTRACT_DB=$(BUILD_DIR)/5_route.odb EXTRACT_SPEF=$(ECO_SPEF) \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco_extract.log flow/scripts/extract.tcl
	ECO_ROUND=1 ECO_IN=$(BUILD_DIR)/5_route.odb ECO_EDIT=$(BUILD_DIR)/5_eco_1_edit.odb \
	  EXTRACT_SPEF=$(ECO_SPEF) ECO_SPEF_SS=$(ECO_SPEF_SS) ECO_SPEF_FF=$(ECO_SPEF_FF) \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco.log flow/scripts/eco.tcl
	ECO_ROUND=1 ECO_EDIT=$(BUILD_DIR)/5_eco_1_edit.odb ECO_OUT=$(BUILD_DIR)/5_eco_1.odb \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco_route.log flow/scripts/eco_route.tcl
	EXTRACT_DB=$(BUILD_DIR)/5_eco_1.odb EXTRACT_SPEF=$(ECO_SPEF_1) \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco2_extract.log flow/scripts/extract.tcl
	ECO_ROUND=2 ECO_IN=$(BUILD_DIR)/5_eco_1.odb ECO_EDIT=$(BUILD_DIR)/5_eco_2_edit.odb EXTRACT_SPEF=$(ECO_SPEF_1) ECO_SPEF_SS= ECO_SPEF_FF= \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco2.log flow/scripts/eco.tcl
	ECO_ROUND=2 ECO_EDIT=$(BUILD_DIR)/5_eco_2_edit.odb ECO_OUT=$(BUILD_DIR)/5_eco_2.odb \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco2_route.log flow/scripts/eco_route.tcl
	EXTRACT_DB=$(BUILD_DIR)/5_eco_2.odb EXTRACT_SPEF=$(ECO_SPEF_2) \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco3_extract.log flow/scripts/extract.tcl
	ECO_ROUND=3 ECO_IN=$(BUILD_DIR)/5_eco_2.odb ECO_EDIT=$(BUILD_DIR)/5_eco_3_edit.odb EXTRACT_SPEF=$(ECO_SPEF_2) ECO_SPEF_SS= ECO_SPEF_FF= \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco3.log flow/scripts/eco.tcl
	ECO_ROUND=3 ECO_EDIT=$(BUILD_DIR)/5_eco_3_edit.odb ECO_OUT=$@ \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco3_route.log flow/scripts/eco_route.tcl
