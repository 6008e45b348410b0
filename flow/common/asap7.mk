# ASAP7 kit settings

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF := $(PLATFORM_DIR)/lef

# Logic libraries by flavour and corner
asap7_logic = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
asap7_seq = $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Macros in the window and program memories
MACROS := fakeram_256x64 fakeram7_64x256
MACRO_LIBS := $(foreach m,$(MACROS),$(ASAP7_LIB)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(ASAP7_LEF)/$(m).lef)

# LVT is the main flavour and holds every register, SLVT speeds up logic
LIBS_SS := $(call asap7_logic,LVT,SS) $(call asap7_seq,LVT,SS) $(call asap7_logic,SLVT,SS) $(MACRO_LIBS)
LIBS_FF := $(call asap7_logic,LVT,FF) $(call asap7_seq,LVT,FF) $(call asap7_logic,SLVT,FF) $(MACRO_LIBS)
TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Cells kept out of synthesis
# Flops without a scan twin (Q outputs, falling edges) are barred
# so that every register can be swapped for an SDFH cell after the floorplan.
# The smallest drives are barred as the platform does, to ease routing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*
# Layout keeps the congestion bar, and may resize scan flops and latches.
# Buffers and inverters that layout adds are LVT, so that the SLVT share
# stays what synthesis chose for the logic.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFHQN* BUF*_SL INV*_SL

TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L

export PLATFORM_DIR
