export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(abspath $(FLOW_DIR)/../build)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS = $(FLOW_BUILD)/quadrant

export DESIGN_NAME = spike_router
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES ?= $(FLOW_BUILD)/spike_router/synth.v
export SDC_FILE ?= $(FLOW_BUILD)/spike_router/synth.sdc

# source and fan-out tables, and the quadrants as hardened blocks
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(VIEWS)/quadrant.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
	$(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(VIEWS)/final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(VIEWS)/quadrant_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(VIEWS)/quadrant_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(VIEWS)/quadrant_typ.lib
export CORNERS = slow fast

# standard cells from the updated copy of the kit's own Liberty (revision
# 0.1.4), which synthesis and sign-off read too
KIT_CELLS = $(FLOW_BUILD)/kit/sg13g2_stdcell
export SLOW_LIB_FILES = $(KIT_CELLS)_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELLS)_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELLS)_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# floorplan
include $(FLOW_BUILD)/spike_router/outline.mk
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/spike_router/macros.tcl
export MACRO_PLACE_HALO = $(FLOOR_MACRO_HALO) $(FLOOR_MACRO_HALO)
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/spike_router/pins.tcl
export PDN_TCL = $(FLOW_DIR)/spike_router/pdn.tcl
export FLOOR_PIN_LAYERS = Metal4
export FLOOR_CAPTURE_ROWS = 3
export FLOOR_SIDE_PIN_LAYERS = Metal3 Metal5
export FLOOR_DMA_END = 120

# scan: chains 0 to 11 on clk, 12 and 13 on dma_clk, 14 and 15 on reg_clk
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk 0 11 dma_clk 12 13 reg_clk 14 15
export SCAN_MAX_LENGTH = 256
export SCAN_ASYNC_INPUTS = rst_n dma_rst_n reg_rst_n
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/first_place.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# spares: a grid by origin, pitch and count (x, y in um)
# The grid starts at the foot of the logic band, so that two rows of squares
# cover the band exactly and two more the spine gap above it. The rows along
# the die's north and south edges hold only the buffers of the core ports and
# lie outside it. The dma end regions are as wide as a square, and the groups
# at the band's ends stand inside them.
export SPARE_GRID = 4.8 593.46 140.0085 134.19 19 4
export SPARE_REGIONS = dma_west dma_east
export SPARE_CLOCK = clk
# the port strips: the middle row of each, with a group of the simple kinds
# at the centre of every tenth of its length (266 um), so that no port buffer
# is more than about 140 um from one; the kinds are cut to what keeps the
# level's spares under 3% of its cell area
export SPARE_STRIPS = 7.56 1659.42
export SPARE_STRIP_PITCH = 270
export SPARE_STRIP_KINDS = tielo tiehi diode nand2 nor2 inv_a buf a21oi o21ai

# clock tree: Liberty allows a fanout of 8, clock nets included
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export LAYOUT_SDC := $(SDC_FILE)

# repair, with room for the extracted wires: a downlink word register drove
# 324 fF at sign-off against its 300 fF limit after a repair to the full limit
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# repair after the tree
# Hold is padded to 0.1 ns after the tree, as in the quadrant, because the
# placed estimate reads the SRAMs' input checks looser than the routed wires.
# On the extracted route, whose via resistance is the kit's as at sign-off,
# 0.05 ns is kept: the gated branches' later clocks made the full margin take
# 755 more buffers there and the hold buffers 8.08% of the cell area, over the
# 8% share. Delay cells are kept out, so hold is repaired with buffers.
export HOLD_SLACK_MARGIN = 0.1
export ROUTE_HOLD_MARGIN = 0.05
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/spike_router/global_route.tcl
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
