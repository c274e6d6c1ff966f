# PLATFORM
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export LIBERTY_SUPPRESSIONS = 
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export VT_SUFFIXES =

# SYNTHESIS
export SYNTH_LIBS = $(SLOW_LIBS)
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
export SYNTH_DRIVER_CELL = sg13g2_buf_4
export ABC_SCRIPT ?=
export SYNTH_LOAD = 0.006
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
export BUFFER_CELLS = sg13g2_buf_*
export TIE_CELLS = sg13g2_tiehi sg13g2_tielo
export MIN_BUFFER_CELL_AND_PORTS = sg13g2_buf_1 A X

export SETUP_UNCERTAINTY_NS = 0.165

# FLOORPLAN
export PLACE_SITE = CoreSite
export CORE_UTILIZATION = 62
export DIE_ASPECT_RATIO = 1.2
# The outline frozen at 62% of the final standard cells (specification, Floorplan).
export DIE_SIZE = 1298.20 1081.10
# Scan is added exactly; this covers the clock tree and repair on top of it.
export AREA_GROWTH = 1.18
export CORE_MARGIN = 7.56
# The platform's tracks miss the cells' grid, so ours follow the technology pitches.
export MAKE_TRACKS = flow/tracks_ihp.tcl
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export TAP_CELL =
export PDN_TCL = flow/pdn_ihp.tcl
export PDN_STRAP_LAYERS = Metal5 TopMetal1
export PDN_PIN_LAYER = TopMetal1

# SCAN
export SCAN_PAIRS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_ENABLE_PIN = SCE
export SCAN_DATA_PIN = SCD

# PLACEMENT
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.64
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
# Placement window from the measured growth to the final cells (specification, Floorplan).
export CHECK_UTILIZATION = 57.4 59.4
export FINAL_UTILIZATION = 61 63

# CLOCK TREE AND HOLD
# The Liberty fanout limit of 8 holds on the clock nets too, so leaves take at most 8 sinks.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
# Buffers every 300 um rather than 100 um halve the levels across the die, buf_8 drives a leaf of 8
# flops where characterization picked buf_16, and no dummy loads are added; on one placement the tree
# lost 0.43 ns of insertion, 27,000 um2 of cells and 0.06 ns of skew (runs/outline_closure.rst).
export CTS_BUF_DISTANCE = 300
export CTS_SINK_BUFFER = sg13g2_buf_8
export CTS_DUMMY_LOADS = 0
# The Liberty fanout limit of 8 binds the tree too: a tree buffer above it gets a twin before the tree
# stage repairs timing (flow/clock_fanout.tcl).
export CLOCK_FANOUT = 8
export CLOCK_GATE_ENABLE = GATE
export CLOCK_GATE_CELL = sg13g2_slgcp_1
# Setup is repaired with margin after the tree: sign-off's slow corner takes the nominal rules'
# capacitance times 1.12, which cost 0.17 ns between the tree and sign-off on the first routed layout,
# On the first layout's placement a margin of 0.25 ns left the tree stage at +0.20 ns and global route at
# -0.39 ns (TNS -22 ns); 0.35 ns gave +0.20 ns and -0.21 ns (TNS -9.9 ns) for 0.2% more cell area.
export SETUP_MARGIN = 0.35
export HOLD_MARGIN = 0.03
export CTS_VT_RELEASE =
export CTS_DONT_USE_CELLS = $(DONT_USE_CELLS)

# GLOBAL ROUTE
export GRT_SETUP_MARGIN = 0.2
# Buffering at global route strung 30 rebuffer cells within 20 um on one path (3.3 ns, -0.522 ns at
# global route), and removing the chains inside the incremental route took 38 GB. Sizing and cloning
# alone gave -0.205 ns there.
export GRT_SKIP_BUFFERING = 1
# Design rules are repaired again with a margin of 25% on capacitance and slew: sign-off's slow corner
# takes the nominal capacitance times 1.12, and routing added 8% to the estimate of global route. With
# 10%, the layout of commit d0239df read 328 fF against 300 fF on u_axis_out.out_beat[9]/Q, whose net
# runs 1.2 mm to the scan input of the next flop of its chain.
export GRT_CAP_MARGIN = 25
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE = sg13g2_antennanp

# DETAILED ROUTE AND FINISH
# No decap cells, because they break M1.b next to routed Metal1.
export DROUTE_END_ITER = 64
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PHYSICAL_CELLS = sg13g2_fill_* sg13g2_decap_*
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_MAP = $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

# ECO
# Sizing alone repairs setup, on the slow scene extracted with the capacitance times 1.12 as sign-off's
# slow corner takes it, with a margin for the rest of the gap. The rerouted layout of commit e4038eb
# read worse after a repair on the nominal extraction with 0.35 ns of margin, which resized far more
# cells (runs/closure.rst). Design rules are not repaired here, because rebuffering from the routed
# guides stops with RSZ-0074, but a clock buffer above the Liberty fanout limit of 8 gets a twin
# (in the tree stage), and a driver loaded above 85% of its capacitance limit at the slow scene takes
# the next larger drive: the release run of commit fe1279a read three output registers' Q at 304 to
# 320 fF against 300 at sign-off, after the global-route repair with 25% margin.
# The first release run's ECO met +0.058 ns on its scaled extraction where sign-off read -0.041 ns
# (from u_lms.u_h_copy into the combiner's tree cut), so the ECO repairs to 0.15 ns.
export ECO_SETUP_MARGIN = 0.15
export ECO_SLEW_MARGIN =
export ECO_CAP_MARGIN = 15
export ECO_SLOW_CAP_SCALE = 1.12
