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
export LANE_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/pnr/lane/results/asap7/tlsrx_lane/base

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_ABSTRACT_DIR)/tlsrx_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_ABSTRACT_DIR)/tlsrx_lane_fast.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(LANE_ABSTRACT_DIR)/tlsrx_lane_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(LANE_ABSTRACT_DIR)/tlsrx_lane.lef
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# 508.14 um square: two lanes of 238.14 um, a vertical arm of 10.26 um and two edge
# channels of 10.8 um across; the horizontal arm takes what the square leaves.
export DIE_AREA = 0 0 508.14 508.14
export CORE_AREA = 1.08 1.08 507.06 507.06
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export BUMPS_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_replace.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M2

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_MAX_CHAIN = 800

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE = $(SDC_FILE)

# REPAIR
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
