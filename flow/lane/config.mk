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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# The platform list bars DFFHQx4, which has no scan twin, only through this override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# 238.14 x 119.07 um, 4410 sites by 441 rows, with a core one site row inside.
export DIE_AREA = 0 0 238.14 119.07
export CORE_AREA = 1.08 1.08 237.06 117.99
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

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE = $(SDC_FILE)
export CLOCK_WIRE_LAYER = M5

# REPAIR
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
