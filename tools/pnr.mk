LAYPNR ?= laypnr
PNR_THREADS ?= 8
PNR_WORK = $(abspath $(LAYOUT_DIR))
PNR_RESULTS = $(PNR_WORK)/results/asap7/$(TOP)/base
PNR_LOGS = $(PNR_WORK)/logs/asap7/$(TOP)/base

# The stock flow runs its stages with the router in place of openroad. Each stage is started by its
# do- target, so that make here, not the flow, decides what is out of date.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PNR_WORK) LAYOUT_DIR=$(PNR_WORK) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys) \
	NUM_CORES=$(PNR_THREADS) ROUTER_LAYER_TCL=$(abspath tools/trunk_routing.tcl) PRE_DETAIL_ROUTE_TCL=$(abspath tools/trunk_routing.tcl)
PNR_VIEWS = env ODB_FILE=$(1) DEF_FILE=$(2) VERILOG_FILE=$(3) $(LAYPNR) -no_init -exit -threads $(PNR_THREADS) flow/write_views.tcl

.PHONY: floorplan place cts global-route route final

floorplan: $(LAYOUT_DIR)/2_floorplan.def
place: $(LAYOUT_DIR)/3_place.def
cts: $(PNR_RESULTS)/4_cts.odb
global-route: $(PNR_RESULTS)/5_1_grt.odb
route: $(PNR_RESULTS)/5_route.odb
final: $(LAYOUT_DIR)/6_final.gds

$(eval $(call STAMP_RULE,layout-synth,$(SDC_FUNC)))
$(eval $(call STAMP_RULE,layout-floorplan,flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) flow/scan_swap.tcl flow/cut_rows.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl))
$(eval $(call STAMP_RULE,layout-place,flow/scan_stitch.tcl flow/fence_join.tcl flow/report_stage.tcl flow/place_repair.tcl flow/port_buffers.tcl flow/port_fences.tcl flow/place_resize.tcl flow/size_registers.tcl flow/broadcast_trees.tcl flow/long_nets.tcl))
$(eval $(call STAMP_RULE,layout-views,flow/write_views.tcl))
$(eval $(call STAMP_RULE,layout-cts,$(SDC_FUNC) flow/clock_trunk.tcl flow/clock_repair.tcl flow/scan_reorder.tcl flow/clock_nets.tcl flow/clock_rules.tcl flow/report_clock.tcl flow/report_stage.tcl))
$(eval $(call STAMP_RULE,layout-global-route,flow/route_layers.tcl flow/report_global_route.tcl flow/global_route_power.tcl flow/register_recovery.tcl flow/hold_recovery.tcl tools/trunk_routing.tcl))
$(eval $(call STAMP_RULE,layout-detail-route,tools/trunk_routing.tcl flow/route_check.tcl))
$(eval $(call STAMP_RULE,layout-route,flow/route_repair.tcl flow/route_layers.tcl flow/route_check.tcl flow/port_buffers.tcl))
$(eval $(call STAMP_RULE,layout-final,flow/layer_rc.tcl flow/report_final.tcl))

$(PNR_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(call stamp,layout-synth) $(PLATFORM)/grade.tcl $(LAYOUT_DIR)/floorplan.tcl
	rm -rf $(PNR_RESULTS) $(PNR_LOGS)
	mkdir -p $(PNR_RESULTS) $(LAYOUT_DIR)/reports
	cp $(SYNTH_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(LAYOUT_DIR)/synchronizers.txt $(call stamp,layout-floorplan)
	$(PNR_FLOW) do-floorplan

$(LAYOUT_DIR)/2_floorplan.def: $(PNR_RESULTS)/2_floorplan.odb $(call stamp,layout-views)
	$(call PNR_VIEWS,$<,$(abspath $@),$(abspath $(LAYOUT_DIR)/2_floorplan.v))

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/2_floorplan.odb $(call stamp,layout-place)
	rm -f $(LAYOUT_DIR)/reports/stage_timing.txt
	$(PNR_FLOW) do-place

$(LAYOUT_DIR)/3_place.def: $(PNR_RESULTS)/3_place.odb $(call stamp,layout-views)
	$(call PNR_VIEWS,$<,$(abspath $@),$(abspath $(LAYOUT_DIR)/3_place.v))
	@for log in $(PNR_LOGS)/[123]_*.log; do \
		printf '  %-28s %s\n' $$(basename $$log .log) "$$(grep -h -o 'Elapsed time: [0-9:.]*' $$log)"; done

# Each stage keeps its database in the results folder, so that make restarts at the first one out of date.
# A stage that runs again first drops its own sections, and those after it, from the stage reports.
PNR_ELAPSED = @for log in $(1); do printf '  %-28s %s\n' $$(basename $$log .log) "$$(grep -h -o 'Elapsed time: [0-9:.]*' $$log)"; done
PNR_TRIM = for report in $(LAYOUT_DIR)/reports/stage_timing.txt $(LAYOUT_DIR)/reports/clock_tree.txt; do \
	if [ -f $$report ]; then sed -i '/^== $(1)/,$$d' $$report; fi; done

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(call stamp,layout-cts)
	rm -f $(LAYOUT_DIR)/reports/clock_tree.txt
	$(call PNR_TRIM,clock tree)
	$(PNR_FLOW) do-cts
	$(call PNR_ELAPSED,$(PNR_LOGS)/4_*.log)

$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(call stamp,layout-global-route)
	$(call PNR_TRIM,global route)
	$(PNR_FLOW) do-5_1_grt
	$(call PNR_ELAPSED,$(PNR_LOGS)/5_1_*.log)

$(PNR_RESULTS)/5_2_route.odb: $(PNR_RESULTS)/5_1_grt.odb $(call stamp,layout-detail-route)
	$(PNR_FLOW) do-5_2_route
	$(call PNR_ELAPSED,$(PNR_LOGS)/5_2_*.log)

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_2_route.odb $(call stamp,layout-route)
	$(call PNR_TRIM,detailed route)
	$(PNR_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call PNR_ELAPSED,$(PNR_LOGS)/5_3_*.log)

# fill, the final report with extraction and drop analysis, then the GDS merge with the open tools
$(PNR_RESULTS)/6_final.odb: $(PNR_RESULTS)/5_route.odb $(call stamp,layout-final)
	$(call PNR_TRIM,final)
	$(PNR_FLOW) do-finish
	$(call PNR_ELAPSED,$(PNR_LOGS)/6_*.log)

$(LAYOUT_DIR)/6_final.gds: $(PNR_RESULTS)/6_final.odb
	$(PNR_FLOW) do-gds
	cp $(PNR_RESULTS)/6_final.gds $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.def $(PNR_RESULTS)/6_final.v $(LAYOUT_DIR)/

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.gds

