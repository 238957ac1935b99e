# ASAP7 technology set-up, shared by every stage

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_SRC_DIR  := $(PLATFORM_DIR)/lib/NLDM
TECH_DIR     := $(BUILD_DIR)/tech

# Vt flavours, first one gives the flops, ties and clock buffers
VT_FLAVOURS := L SL
VT_NAMES    := LVT SLVT

# Standard cells
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
STDCELL_LEFS  := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_GROUPS    := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120 SEQ_%_220123
stdcell_libs   = $(foreach vt,$(VT_NAMES),$(foreach group,$(LIB_GROUPS),$(TECH_DIR)/lib/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)).lib))
SS_STDCELL_LIBS := $(call stdcell_libs,SS)
FF_STDCELL_LIBS := $(call stdcell_libs,FF)
TT_STDCELL_LIBS := $(call stdcell_libs,TT)

# Synthesis maps to the first flavour at the slow corner only. Repair may
# later swap cells to SLVT, so the SLVT share stays under its limit.
SYNTH_LIBS := $(filter %_LVT_SS_nldm_211120.lib %_LVT_SS_nldm_220122.lib,$(SS_STDCELL_LIBS))
SYNTH_DFF_LIB := $(TECH_DIR)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Macros of the memory release. The 256x256 shape is withdrawn, so it is
# dropped here and an instance of it fails to elaborate.
WITHDRAWN_MACROS := fakeram7_256x256
MACRO_LEFS := $(filter-out $(foreach m,$(WITHDRAWN_MACROS),%/$(m).lef),$(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef))
MACRO_LIBS := $(filter-out $(foreach m,$(WITHDRAWN_MACROS),%/$(m).lib),$(wildcard $(LIB_SRC_DIR)/fakeram*.lib))

# Cell choices
# DFFHQx4 has no scan twin and the *xp* and x1p cells are too weak for
# this clock. SDF and ICG cells enter only by the scan swap and the RTL's
# clock gate wrapper.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIE_HI_CELL    := TIEHIx1_ASAP7_75t_L H
TIE_LO_CELL    := TIELOx1_ASAP7_75t_L L
BUFFER_CELL    := BUFx2_ASAP7_75t_L
TAP_CELL       := TAPCELL_ASAP7_75t_L
SCAN_FLOP_CELL := SDFHx1_ASAP7_75t_L
SITE           := asap7sc7p5t

# Routing
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS  := M4-M7
POWER_LAYERS  := M8 M9

export PLATFORM_DIR TECH_LEF WITHDRAWN_MACROS DONT_USE_CELLS TIE_HI_CELL TIE_LO_CELL BUFFER_CELL TAP_CELL SCAN_FLOP_CELL SITE
export SIGNAL_LAYERS CLOCK_LAYERS POWER_LAYERS
export STDCELL_LEFS MACRO_LEFS MACRO_LIBS SS_STDCELL_LIBS FF_STDCELL_LIBS TT_STDCELL_LIBS SYNTH_LIBS SYNTH_DFF_LIB

# Uncompressed Liberty for Yosys and ABC
$(TECH_DIR)/lib/%.lib: | $(TECH_DIR)/lib
	@if [ -f $(LIB_SRC_DIR)/$*.lib.gz ]; then gzip -dc $(LIB_SRC_DIR)/$*.lib.gz > $@.tmp; else cp $(LIB_SRC_DIR)/$*.lib $@.tmp; fi
	@mv $@.tmp $@

$(TECH_DIR)/lib:
	mkdir -p $@

TECH_LIBS := $(sort $(SS_STDCELL_LIBS) $(FF_STDCELL_LIBS) $(TT_STDCELL_LIBS))
