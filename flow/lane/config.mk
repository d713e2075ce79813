LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LANE_FLOW_DIR)/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = tlsrx_lane
export DESIGN_NICKNAME = tlsrx_lane
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tlsrx_lane/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tlsrx_lane.sdc
export DESIGN_SDC = $(SDC_FILE)

# LIBRARIES
# LVT gives the flops and clock buffers, SLVT is there for repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# RVT is read only for the clock gate that the RTL instantiates and the port driver that the
# constraints name, and is barred below.
export RVT_LIBS_SLOW = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export RVT_LIBS_FAST = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
export RVT_LIBS_TYPICAL = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
# Fill beside the RVT clock gates needs RVT fillers; the platform adds the SLVT ones.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix R,$(FILL_CELLS_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_LIBS_FAST)
# The typical corner serves only the timing view that sign-off reads at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_LIBS_TYPICAL)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# The platform's list bars every *xp* cell, the HB hold buffers among them. It is spelled out
# here without them, because hold into the SRAMs needs their delay. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# FLOORPLAN
# 266.76 x 133.38 um, 4940 sites by 494 rows, with a core one site row inside.
export DIE_AREA = 0 0 266.76 133.38
export CORE_AREA = 1.08 1.08 265.68 132.30
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_replace.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_MAX_CHAIN = 800

# SPARE CELLS
# Clusters go in after the placement's repair, within 25 um of every logic cell and SRAM
# pin, placed for 22 um, and kept 5 um off the pin edge.
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/spares.tcl
export SPARE_RADIUS = 25
export SPARE_RADIUS_MARGIN = 3
export SPARE_PIN_STRIP = 5
export SPARE_MACRO_HALO = $(word 1,$(MACRO_PLACE_HALO))

# CLOCK TREE
# The latest registers hang behind the input queue's clock gates, three levels down, where leaves
# of 20 pins took 47 ps. With the spares' flip-flops among the sinks these registers came at 289 ps
# (trial S2), over the lane's share below. BUFx16f drives the upper levels' nets of 50 to 80 um,
# and the tree aims at 35 ps of slew at the registers: 267.0 ps on trial S6, against 275.4 at the
# libraries' own aim (trial S5).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_DISTANCE = 60
export CTS_ARGS = -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -max_slew 35
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE = $(SDC_FILE)
export CLOCK_WIRE_LAYER = M5
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_LINK = 45

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/trunk_layers.tcl

# REPAIR
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# CLOCK CHECKS
# The lane's share of the insertion delay budget, and the lane's skew and slew limits, in ps. The
# share is the top's 590 ps less the trunk's latest arrival at the lane clock pins at SS with aging
# (305.8 ps on trial tA with the lane's spares, make lane-clock-arrival) and a margin of 7 ps for its
# spread between layouts (the plan, Clock tree).
export CLOCK_LATENCY_MAX = 277
export CLOCK_SKEW_MAX = 80
export CLOCK_SLEW_MAX = 50
