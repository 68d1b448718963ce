export PLATFORM = asap7
export DESIGN_NAME = mica_ssc
export DESIGN_NICKNAME = mica_ssc

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
LAYOUT_DIR ?= $(PROJECT_DIR)/build/layout
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/mica_ssc.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/mica_ssc.func.sdc
export ASAP7_USE_VT = RVT LVT SLVT

# corners: the slow one for single-corner steps, both where the flow repairs
export CORNER = WC
export CORNERS = slow fast
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan: outline, memories, halos, fences and pins come from the floorplan generator
include $(LAYOUT_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(LAYOUT_DIR)/floorplan.tcl
export PRE_TAPCELL_TCL = $(PROJECT_DIR)/flow/cut_rows.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_check.tcl

# scan: flops become scan twins after the floorplan, chains are stitched after global placement
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_TWINS = $(LAYOUT_DIR)/scan_twins.txt
export SCAN_CHAINS = 16
export SCAN_CHAIN_FILE = $(LAYOUT_DIR)/scan_chains.txt
export SCAN_CHAIN_FINAL_FILE = $(LAYOUT_DIR)/scan_chains_final.txt
export SCAN_KEEP = $(LAYOUT_DIR)/synchronizers.txt

# placement
# The placer's own buffers would join no fence and be pushed out of it, so it only weights nets by
# timing here, and repairs wait for the resize step, whose buffers stand by their pins.
export PLACE_DENSITY = 0.65
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/port_fences.tcl
export GPL_KEEP_OVERFLOW = 0
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/fence_join.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# Before slew repair: registers sized for their loads, planned trees for scan_en and the APB
# broadcast, and layers for long nets (runs/ gives the figures behind these values).
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/place_resize.tcl
export REGISTER_SLEW_LIMIT = 60
export REGISTER_SLEW_MARGIN = 10
export REGISTER_SIZES = 3 4
export SCAN_ENABLE_LEAF_PINS = 24
export SCAN_ENABLE_MIDDLE_FANOUT = 8
export SCAN_ENABLE_LEAF_CELL = BUFx12f_ASAP7_75t_R
export SCAN_ENABLE_MIDDLE_CELL = BUFx12f_ASAP7_75t_R
export SCAN_ENABLE_BRANCH_CELL = BUFx16f_ASAP7_75t_R
export BROADCAST_TAP_CELL = BUFx6f_ASAP7_75t_R
export BROADCAST_LAYERS = M4-M7
export LONG_NET_SPAN = 100
export LONG_NET_LAYERS = M4-M7
export RESIDUAL_LAYERS = M6-M7
export STAGE_TIMING_REPORT = $(LAYOUT_DIR)/reports/stage_timing.txt

# clock tree: a trunk of its own down to one branch a lane column, the tree builder below it
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_MEMORY_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_LEAD_CELL = BUFx24_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R
export CLOCK_MEMORY_LEAD_STAGES = 1
export CTS_TREE_ARGS = -sink_clustering_enable -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-root_buf BUFx12f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 30 -apply_ndr none

# Timing is repaired once the port budgets can follow the tree, so the constraints are read again
# after it, from their own file: the flow no longer passes SDC_FILE at this stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_repair.tcl
export TIMING_SDC = $(SDC_FILE)
export CLOCK_REPORT = $(LAYOUT_DIR)/reports/clock_tree.txt

# hold margin over the memories' own 50 ps input hold and the constraints' uncertainty
export HOLD_SLACK_MARGIN = 10

# routing layers: signals on M2 to M7, clock trunks on M6 and M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export MAX_CLK_ROUTING_LAYER = M7
export CLOCK_LEAF_LAYERS = M2-M5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export ROUTING_LAYER_SHARES = M2 0.5 M3 0.3 M4 0.2 M5 0.25 M6 0.2 M7 0.25
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_power.tcl

# Registers are taken back to smaller twins where their paths keep the setup goal of +28.5 ps with
# about 10 ps for the estimate of the global routes (runs/ gives the figures).
export REGISTER_SLACK_FLOOR = 40

# A detailed route that has not converged by then stops, and the stage fails on what it left.
export DETAILED_ROUTE_END_ITERATION = 40
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_check.tcl

# slew and load repaired again on the extracted wires, before the fill cells
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/route_repair.tcl
export ROUTE_REPAIR_SLEW_MARGIN = 10
export ROUTE_REPAIR_CAP_MARGIN = 10

# drop analysis needs resistance on the top straps
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/report_final.tcl
