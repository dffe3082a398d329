# ASAP7 views from the installed platform

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  = $(PLATFORM_DIR)/lef
VT_FLAVORS   = RVT LVT SLVT

# corner_libs CORNER
corner_libs = $(foreach vt,$(VT_FLAVORS), \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib))

SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)

TECH_LEF  = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Macros of each level; their views have a single corner
MACROS_ulp_port = fakeregfile_64x64
MACROS_ulp_top  = fakeram_256x128 fakeram7_128x64
macro_lefs = $(foreach m,$(MACROS_$(1)),$(KIT_LEF_DIR)/$(m).lef)
macro_libs = $(foreach m,$(MACROS_$(1)),$(KIT_LIB_DIR)/$(m).lib)

# Cells kept out of synthesis and repair. Scan flops come in by the swap, DFFHQx4 has no scan twin,
# and the smallest cells are left out because their pins are hard to reach.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC*
