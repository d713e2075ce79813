TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = tlsrx
export DESIGN_NICKNAME = tlsrx
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tlsrx/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tlsrx.sdc
export DESIGN_SDC = $(SDC_FILE)

# LANE VIEWS
export LANE_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/pnr/lane/results/asap7/tlsrx_lane/eco
# The lane's exported stream, whose pins lie on metal as well, is the one that sign-off reads.
export LANE_GDS ?= $(PROJECT_DIR)/build/tlsrx_lane/final.gds

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# Both context memories are fakeram_256x128: the record number memory's high half holds the
# number of a record whose abandon waits for the flow's next segment.
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# RVT is read only for clock gates that the RTL instantiates and the port driver that the
# constraints name, and is barred below.
export RVT_LIBS_SLOW = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export RVT_LIBS_FAST = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
# Fill beside the RVT clock gates needs RVT fillers; the platform adds the SLVT ones.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix R,$(FILL_CELLS_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_ABSTRACT_DIR)/tlsrx_lane_slow.lib $(RVT_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_ABSTRACT_DIR)/tlsrx_lane_fast.lib $(RVT_LIBS_FAST)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(LANE_ABSTRACT_DIR)/tlsrx_lane_slow.lib
export ADDITIONAL_GDS = $(LANE_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(LANE_ABSTRACT_DIR)/tlsrx_lane.lef
# The platform's list without the HB hold buffers, as in the lane.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# FLOORPLAN
# 565.38 um square: two lanes of 266.76 um, a vertical arm of 10.15 um and edge channels
# of 10.8 and 10.91 um across; the horizontal arm takes what the square leaves (277.02 um).
export DIE_AREA = 0 0 565.38 565.38
export CORE_AREA = 1.08 1.08 564.30 564.30
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export BUMPS_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl

# WIRE ESTIMATES
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# PLACEMENT
# The units pack at 70% where they stand, which shortens their own nets (trial G12: 13,819 against
# 13,879 um2 of cells and 19.6 against 19.8 mW estimated at global route, skew 56 against 80 ps).
export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/steiner.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/steiner.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export SCAN_MAX_CHAIN = 800

# SPARE CELLS
# Clusters go in after the placement's repair, within 35 um of every logic cell and SRAM
# pin, placed for 33 um, and kept 5 um off the die's and the lanes' pin edges.
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/post_resize.tcl
export SPARE_RADIUS = 35
export SPARE_RADIUS_MARGIN = 2
export SPARE_PIN_STRIP = 5
export SPARE_MACRO_HALO = $(word 1,$(MACRO_PLACE_HALO))

# SHARED LANE INPUTS
export LANE_INPUT_BUFFER = BUFx4_ASAP7_75t_L

# CLOCK TREE
# The trunk and the H-tree to the lanes are built by hand before the tree; the tree builder
# then takes only the top's register groups of each clock. BUFx16f is in its list because a
# BUFx12f left one routed net at 51 ps of slew (top-6).
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# Links of 120 um left 53 ps of slew at the foot of the vertical trunk (top-7 trial), and links of
# 92 um 52.8 ps (top-8 trial); the run of 277 um down the vertical arm takes four links at 90.
export CLOCK_TRUNK_LINK = 90
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export LANE_CLOCK_REPORT ?= $(PROJECT_DIR)/build/pnr/lane/clock_slow.log
# Reach of one clock gate's copy, in um, over which it drives its registers directly, and the
# fewest registers that get a copy of their own. At 15 um, the registers of one gate beside a
# lane's input window spread over 40 um, and their clock slew reached 54.6 ps (trial T8).
export CLOCK_GATE_REACH = 10
export CLOCK_GATE_LEAST = 4
# The tree is built on the register taps, the fabric clock and, added before the tree, the
# outputs of the clock gates.
export CTS_CLOCK_NETS = clock_registers_west clock_registers clock_registers_east clk_fabric
export CTS_ARGS = -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 -distance_between_buffers 60 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE = $(SDC_FILE)
export CLOCK_WIRE_LAYER = M6
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_LINK = 45

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl

# REPAIR
# The estimates price signal wire as M5, which routed nets on lower layers exceed; repair keeps a
# tenth of the slew limit in hand for them, and the ECO stage repairs slew on the extracted wires.
# With a fifth, and 20 ps of setup margin below, the top with its spares took 12,559.7 um2 of
# cells against the goal of 12,500 um2 (trial S10), and 12,412.9 um2 with both halved (trial S13).
export SLEW_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
# Routing moved the slack of single paths by up to 70 ps between layouts of one placement (top-8
# trials). Repair before routing keeps 10 ps in hand, since the cells of that margin count against
# the area goal, and the ECO stage repairs what routing then misses.
export SETUP_SLACK_MARGIN = 10

# CLOCK CHECKS
# Insertion delay from clk_core to the top's registers, which are balanced to the lanes'
# flops; skew and slew limits, in ps.
export CLOCK_LATENCY_MAX = 590
export CLOCK_SKEW_MAX = 100
export CLOCK_SLEW_MAX = 50
