# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# The first threshold voltage gives the flops, ties and clock buffers.
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT

TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Liberty by corner
kit_libs = $(foreach vt,$(VT_NAMES), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call kit_libs,SS)
FF_LIBS := $(call kit_libs,FF)
TT_LIBS := $(call kit_libs,TT)
SS_SEQ_LIB := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SRAM views are typical only, so every corner reads the same file.
MACRO_NAMES := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(KIT_LEF)/$(name).lef)
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(KIT_LIB)/$(name).lib)

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
