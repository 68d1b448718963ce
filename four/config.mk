# The four-lane block laid out from synthesis takes every setting of route-5's flow, apart from its
# netlist and its run-time platform, which stand in its own build folder beside the layout.
export SYNTH_NETLIST_FILES = $(abspath $(LAYOUT_DIR)/../synth/mica_ssc.v)

include $(dir $(DESIGN_CONFIG))../flow/config.mk

export PLATFORM_DIR = $(abspath $(LAYOUT_DIR)/../platform/asap7)

# Metal-ECO provisions from the first layout, as for the derivative and the grade: the revision field's
# cells are kept from the floorplan on, and spare groups take free sites of the legal placement ahead
# of the clock tree, with the flops only fixed in place.
export REVISION_CELLS = u_registers.u_revision.*
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/l3/revision_keep.tcl
export DETAIL_PLACE_REPAIR_TCL := $(POST_DETAIL_PLACE_TCL)
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/l3/spare_place.tcl
export SPARE_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)
export SPARE_FLOORPLAN = $(LAYOUT_DIR)/floorplan.json
export SPARE_PLACED_DEF = $(LAYOUT_DIR)/spare_placed.def
export SPARE_PLAN = $(LAYOUT_DIR)/spare_plan.tcl
export SPARE_PLAN_REPORT = $(LAYOUT_DIR)/spare_plan.txt
export SPARE_PLAN_OPTIONS =
export SPARE_CELLS = $(LAYOUT_DIR)/spare_cells.txt
export SPARE_NETS = $(LAYOUT_DIR)/spare_nets.txt
export SPARE_STATUS = FIRM
export SPARE_FREE_FLOPS = 1
export SPARE_FILL = 0
