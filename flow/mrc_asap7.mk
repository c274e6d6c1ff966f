# PLATFORM
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIBERTY_SUPPRESSIONS = $(PLATFORM_DIR)/liberty_suppressions.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

asap7_libs = $(foreach vt,$(2),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Every stage loads all three Vt so that later repair can swap; RVT comes first.
export SLOW_LIBS = $(call asap7_libs,SS,RVT LVT SLVT)
export FAST_LIBS = $(call asap7_libs,FF,RVT LVT SLVT)
export VT_SUFFIXES = RVT:_ASAP7_75t_R LVT:_ASAP7_75t_L SLVT:_ASAP7_75t_SL

# SYNTHESIS
export SYNTH_LIBS = $(call asap7_libs,SS,RVT)
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
export SYNTH_DRIVER_CELL = BUFx2_ASAP7_75t_R
export ABC_SCRIPT ?=
export SYNTH_LOAD = 3.898
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export BUFFER_CELLS = BUF* HB*
export TIE_CELLS = TIEHI* TIELO*
export MIN_BUFFER_CELL_AND_PORTS = BUFx2_ASAP7_75t_R A Y

export SETUP_UNCERTAINTY_NS = 0.033

# FLOORPLAN
export PLACE_SITE = asap7sc7p5t
export CORE_UTILIZATION = 62
export DIE_ASPECT_RATIO = 1.2
# The outline frozen at 62% of the final standard cells (specification, Floorplan).
export DIE_SIZE = 116.04 97.06
# Scan is added exactly; this covers the clock tree, repair and taps on top of it.
export AREA_GROWTH = 1.15
export CORE_MARGIN = 1.08
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PDN_TCL = flow/pdn_asap7.tcl
export PDN_STRAP_LAYERS = M8 M9
export PDN_PIN_LAYER = M9

# SCAN
export SCAN_PAIRS = DFFHQNx1_ASAP7_75t_R:SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R:SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R:SDFHx3_ASAP7_75t_R
export SCAN_ENABLE_PIN = SE
export SCAN_DATA_PIN = SI

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.64
# Placement and its repair stay on RVT. LVT and SLVT are freed for timing repair after the tree.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_L *_ASAP7_75t_SL
# Placement window from the measured growth to the final cells (specification, Floorplan).
export CHECK_UTILIZATION = 58.5 60.5
export FINAL_UTILIZATION = 61 63

# CLOCK TREE AND HOLD
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_R
export CTS_CLUSTER_SIZE =
export CTS_BUF_DISTANCE =
export CTS_SINK_BUFFER =
export CTS_DUMMY_LOADS = 1
export CLOCK_GATE_ENABLE = ENA
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
# Margins are in the SDC's unit (ps). The first routed layout lost 42 ps of setup from the tree to
# global route and ended 6 ps clear at sign-off, so the tree stage keeps 15 ps in hand.
export SETUP_MARGIN = 15
export HOLD_MARGIN = 5
# Released for setup repair after the tree only if RVT leaves setup short.
export CTS_VT_RELEASE = *_ASAP7_75t_L *_ASAP7_75t_SL
export CTS_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# GLOBAL ROUTE
export GRT_SETUP_MARGIN = 10
export GRT_SKIP_BUFFERING = 0
export GRT_CAP_MARGIN =
export FASTROUTE_TCL =
export GRT_LAYER_ADJUSTMENTS =
export ANTENNA_DIODE =

# DETAILED ROUTE AND FINISH
export DROUTE_END_ITER = 64
# Every Vt has its own fillers, since a row's implant must match its neighbours after a Vt swap.
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export PHYSICAL_CELLS = TAPCELL_* FILLER* DECAP*
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export KLAYOUT_MAP =
export KLAYOUT_DRC = $(PLATFORM_DIR)/drc/asap7.lydrc
export CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ECO
# One set of extraction rules serves both flow and sign-off, so a small setup margin is enough.
export ECO_SETUP_MARGIN = 5
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN =
export ECO_SLOW_CAP_SCALE =
export CLOCK_FANOUT =

# LEAKAGE RECOVERY
# Margins in ps below which no endpoint may lose slack (specification, Leakage recovery).
export LEAKAGE_SETUP_MARGIN = 20
export LEAKAGE_HOLD_MARGIN = 10
export LEAKAGE_BATCH = 200
export LEAKAGE_ROUNDS = 4
export LEAKAGE_HOLD_BUFFERS = hold*
# The layer of the cells' pins, where the leakage ECO checks that each wire still lands.
export LEAKAGE_PIN_LAYER = M1
LEAKAGE_DONT_USE = $(CTS_DONT_USE_CELLS)
LEAKAGE_PREDICT_SETUP = 40
LEAKAGE_PREDICT_HOLD = 10
