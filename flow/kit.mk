# ASAP7 files of the flow, referenced in the kit's own folders

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# standard cells: slow corner (SS, 0.63 V, 100 C) and the other two, all three thresholds
VT_TAGS := L R SL
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAMs: LEF and their only (typical) view
SRAM_MACROS := fakeregfile_64x64 fakeram_256x64 fakeram7_256x32
SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(LEF_DIR)/$(m).lef)
SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(LIB_DIR)/$(m).lib)

# cells that neither synthesis nor repair may use
# Every flop must be a DFFHQN, whose scan twin is an SDFH of the same size, so the flops with Q, a falling edge, set
# and reset or scan are barred, with the latches and the platform's fractional and hold-buffer cells.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*

