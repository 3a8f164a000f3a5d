export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(abspath $(FLOW_DIR)/../build)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = quadrant
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES ?= $(FLOW_BUILD)/quadrant/synth.v
export SDC_FILE ?= $(FLOW_BUILD)/quadrant/synth.sdc

# pool banks
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast

# standard cells from the updated copy of the kit's own Liberty (revision
# 0.1.4), which synthesis and sign-off read too
KIT_CELLS = $(FLOW_BUILD)/kit/sg13g2_stdcell
export SLOW_LIB_FILES = $(KIT_CELLS)_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELLS)_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELLS)_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# floorplan
include $(FLOW_BUILD)/quadrant/outline.mk
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/quadrant/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/quadrant/pins.tcl
export PDN_TCL = $(FLOW_DIR)/quadrant/pdn.tcl
export MACRO_PLACE_HALO = $(FLOOR_MACRO_HALO) $(FLOOR_MACRO_HALO)
export FLOOR_PIN_LAYERS = Metal4
export FLOOR_CAPTURE_ROWS = 3
export FLOOR_CORE_PIN_PITCH = 4.8
export FLOOR_LINK_PIN_PITCH = 2.4

# scan: twelve chains on clk, stitched after the first placement
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk 0 11
export SCAN_MAX_LENGTH = 256
export SCAN_ASYNC_INPUTS =
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/first_place.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# spares: a grid by origin, pitch and count (x, y in um), here ten by four
# squares over the core
export SPARE_GRID = 4.8 3.78 131.04 140.805 10 4
export SPARE_CLOCK = clk

# clock tree: Liberty allows a fanout of 8, clock nets included
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export LAYOUT_SDC := $(SDC_FILE)

# repair after the tree
# Hold is padded to 0.1 ns because the pool banks' input checks read tighter
# at sign-off than in the flow. Delay cells are kept out, so hold is repaired
# with buffers.
export HOLD_SLACK_MARGIN = 0.1
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/quadrant/global_route.tcl
# hold is repaired on the extracted route rather than on the global routes
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/grt_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/decap.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/route_repair.tcl
# another round of repair on a fresh extraction while hold is under half the
# margin
export ROUTE_HOLD_FLOOR = 0.05
export ROUTE_HOLD_ROUNDS = 3

# finishing: the final extraction takes the kit's cut resistance, and the rows
# left after decap take plain fill cells
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/cut_resistance.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
