# Flow settings for shiprock_are, by stage

export DESIGN_TOP      = shiprock_are
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
export THREADS         = 12

# Libraries
export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export VT_LIST         = LVT RVT SLVT
export VT_TAGS         = L R SL
export SC_LEFS         = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_MASTERS   = fakeram7_256x256 fakeram_256x128
export MACRO_LEFS      = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS      = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
lib_set = $(foreach vt,$(VT_LIST),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS       = $(call lib_set,SS)
export FAST_LIBS       = $(call lib_set,FF)

# Synthesis
export CLOCK_PERIOD_PS = 943
export DFF_LIB         = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
export TIE_HIGH        = TIEHIx1_ASAP7_75t_L H
export TIE_LOW         = TIELOx1_ASAP7_75t_L L
export ABC_DRIVER      = BUFx2_ASAP7_75t_L
export ABC_LOAD_FF     = 3.898
export SLVT_MAX_SHARE  = 0.35

# Floorplan
export UTILIZATION     = 0.54
export ASPECT_RATIO    = 2.0
export CORE_MARGIN     = 2.16
export ROW_SITE        = asap7sc7p5t
export TAP_CELL        = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE    = 25

# Macros
export MACRO_HALO      = 2.0
export FRAME_CHANNEL   = 12.0
export OTHER_CHANNEL   = 10.0

# Pins
export SOUTH_PIN_LAYER = M5
export WEST_PIN_LAYER  = M4

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export TOP_SUPPLY_LAYER      = M9

# Repair
export MAX_FANOUT      = 32

# Placement
export PLACE_DENSITY   = 0.62
