.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

# The patched RTL through the release's synthesis script and settings. It runs again only when the
# patched RTL changes, not when a test patch does.
$(eval $(call STAMP_RULE,$(ECO_NAME)-rtl,$(ECO_RTL_FILES)))
$(call stamp,$(ECO_NAME)-rtl): $(ECO_DESIGN)

$(ECO_SYNTH_NETLIST): $(call stamp,$(ECO_NAME)-rtl) $(call stamp,synth) $(PLATFORM)/grade.tcl
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	env PLATFORM_DIR=$(realpath $(PLATFORM)) GRADE_TCL=$(realpath $(PLATFORM))/grade.tcl \
		SYNTH_TOP=$(TOP) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(THREADS) LANES=$(LANES) \
		SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_MACROS="$(MACROS)" \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) SYNTH_MARGIN=$(SYNTH_MARGIN) \
		$(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@if grep -E '\[SDC-[0-9]+\]' $(ECO_SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi
	python3 flow/netlist_cells.py $@ > $(ECO_SYNTH_DIR)/reports/units.txt || { cat $(ECO_SYNTH_DIR)/reports/units.txt; rm -f $@; exit 1; }

.PHONY: eco-place

eco-place: $(ECO_LAYOUT)/eco_placed.def

# the change on the final database of the release before: cones, registers, clock, reset and scan,
# placed and filled
ECO_PLACE_START ?= $(ECO_BASE)/6_final.odb

$(ECO_LAYOUT)/eco_placed.def: $(ECO_PATCH) $(ECO_BASE)/6_final.gds $(ECO_PLACE_START) flow/eco_apply.tcl eco/eco.mk
	mkdir -p $(ECO_LAYOUT)
	env ECO_START=$(ECO_PLACE_START) ECO_PATCH=$(ECO_PATCH) ECO_SCAN_TWINS=$(LAYOUT_DIR)/scan_twins.txt ECO_PREFIX=$(ECO_PREFIX) \
		ECO_CHAINS_IN=$(ECO_BASE)/scan_chains_final.txt ECO_CHAINS_OUT=$(ECO_LAYOUT)/scan_chains_final.txt \
		ECO_FILL_CELLS="$(ECO_FILL_CELLS)" FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FILL_WINDOW_UM=$(ECO_FILL_WINDOW_UM) \
		ECO_NETS=$(ECO_LAYOUT)/eco_nets.txt ECO_CELLS=$(ECO_LAYOUT)/eco_cells.txt ECO_NEW_NETS=$(ECO_LAYOUT)/eco_new_nets.txt ECO_LINKS=$(ECO_LAYOUT)/eco_links.txt ECO_LOADED_NETS=$(ECO_LAYOUT)/eco_loaded_nets.txt \
		ECO_ODB=$(abspath $(ECO_LAYOUT))/eco_placed.odb ECO_DEF=$(abspath $@).tmp \
		$(LAYPNR) -no_init -exit -threads $(PNR_THREADS) -log $(ECO_LAYOUT)/eco_place.log flow/eco_apply.tcl \
		> /dev/null 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_place.log; exit 1; }
	grep -E 'FLW-09[89]' $(ECO_LAYOUT)/eco_place.log || true
	mv $@.tmp $@

.PHONY: eco-repair

eco-repair: $(ECO_LAYOUT)/eco_repaired.def

$(ECO_LAYOUT)/eco_repaired.def: $(ECO_LAYOUT)/eco_placed.def flow/eco_repair.tcl $(SDC_FUNC) eco/eco.mk
	env ECO_PLACED=$(abspath $(ECO_LAYOUT))/eco_placed.odb ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
		ECO_SDC=$(SDC_FUNC) GRADE_TCL=$(realpath $(PLATFORM))/grade.tcl ECO_SET_RC=$(realpath $(PLATFORM))/setRC.tcl \
		ECO_NETS=$(ECO_LAYOUT)/eco_nets.txt ECO_CELLS=$(ECO_LAYOUT)/eco_cells.txt ECO_NEW_NETS=$(ECO_LAYOUT)/eco_new_nets.txt ECO_LINKS=$(ECO_LAYOUT)/eco_links.txt ECO_LOADED_NETS=$(ECO_LAYOUT)/eco_loaded_nets.txt \
		ECO_NETS_OUT=$(ECO_LAYOUT)/eco_nets_repaired.txt ECO_CELLS_OUT=$(ECO_LAYOUT)/eco_cells_repaired.txt \
		ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) DONT_USE_CELLS="$(ECO_DONT_USE)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_FILL_WINDOW_UM=$(ECO_REPAIR_FILL_WINDOW_UM) FILL_CELLS="$(ECO_FILL_CELLS)" \
		ECO_ODB=$(abspath $(ECO_LAYOUT))/eco_repaired.odb ECO_DEF=$(abspath $@).tmp \
		$(LAYPNR) -no_init -exit -threads $(PNR_THREADS) -log $(ECO_LAYOUT)/eco_repair.log flow/eco_repair.tcl \
		> /dev/null 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_repair.log; exit 1; }
	grep -E 'FLW-099|worst slack' $(ECO_LAYOUT)/eco_repair.log || true
	mv $@.tmp $@

# Routing with every untouched net held as special wiring, then the routed nets spliced into the
# patched DEF, which keeps every other net as it was
.PHONY: eco-route eco-final

eco-route: $(ECO_LAYOUT)/eco_routed.def

# A new cell whose pins the held wires above it shut in stops the router (DRT-0073). The held nets
# over that cell are then released and routed too, up to six rounds.
ECO_ROUTE_ROUNDS ?= 6
# nets and cells that an earlier step of the ECO added, routed with the rest
ECO_EXTRA_NETS ?=
ECO_EXTRA_CELLS ?=

$(ECO_LAYOUT)/eco_routed.def: $(ECO_LAYOUT)/$(ECO_ROUTE_FROM).def flow/eco_route.tcl flow/eco_splice.py flow/eco_release.py tools/trunk_routing.tcl
	cat $(ECO_LAYOUT)/$(if $(filter eco_repaired,$(ECO_ROUTE_FROM)),eco_nets_repaired,eco_nets).txt $(ECO_EXTRA_NETS) > $(ECO_LAYOUT)/eco_route_nets.txt
	cat $(ECO_LAYOUT)/$(if $(filter eco_repaired,$(ECO_ROUTE_FROM)),eco_cells_repaired,eco_cells).txt $(ECO_EXTRA_CELLS) > $(ECO_LAYOUT)/eco_route_cells.txt
	: > $(ECO_LAYOUT)/eco_released_nets.txt
	python3 flow/eco_release.py --def $(ECO_LAYOUT)/$(ECO_ROUTE_FROM).def --log /dev/null \
		--cells $(ECO_LAYOUT)/eco_route_cells.txt \
		--nets $(ECO_LAYOUT)/eco_route_nets.txt --released $(ECO_LAYOUT)/eco_released_nets.txt \
		$(foreach lef,$(ECO_LEFS),--lef $(lef))
	for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
		env LAYOUT_LEFS="$(abspath $(ECO_ROUTE_LEFS))" ECO_SLOW_LIBS="$(abspath $(ECO_SLOW_LIBS))" \
			ECO_SDC=$(SDC_FUNC) GRADE_TCL=$(realpath $(PLATFORM))/grade.tcl \
			ECO_DEF=$(ECO_LAYOUT)/$(ECO_ROUTE_FROM).def ECO_NETS=$(ECO_LAYOUT)/eco_route_nets.txt \
			ECO_ROUTED_DEF=$(ECO_LAYOUT)/eco_scratch.def \
			ECO_DRC_REPORT=$(ECO_LAYOUT)/eco_route_drc.rpt ECO_ANTENNA_REPORT=$(ECO_LAYOUT)/eco_route_antennas.rpt \
			MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 MAX_CLK_ROUTING_LAYER=M7 CLOCK_LEAF_LAYERS=M2-M5 \
			ROUTING_LAYER_SHARES="M2 0.5 M3 0.3 M4 0.2 M5 0.25 M6 0.2 M7 0.25" DETAILED_ROUTE_END_ITERATION=40 \
			ROUTER_LAYER_TCL=$(abspath tools/trunk_routing.tcl) \
			$(LAYPNR) -no_init -exit -threads $(PNR_THREADS) -log $(ECO_LAYOUT)/eco_route_$$round.log flow/eco_route.tcl \
			> /dev/null 2>&1 && break; \
		[ $$round -lt $(ECO_ROUTE_ROUNDS) ] || { tail -5 $(ECO_LAYOUT)/eco_route_$$round.log; echo "not routed after $$round rounds"; exit 1; }; \
		if grep -q 'FLW-0977' $(ECO_LAYOUT)/eco_route_$$round.log; then drc="--drc $(ECO_LAYOUT)/eco_route_drc.rpt"; \
		elif grep -q 'DRT-0073' $(ECO_LAYOUT)/eco_route_$$round.log; then drc=""; \
		else tail -20 $(ECO_LAYOUT)/eco_route_$$round.log; exit 1; fi; \
		python3 flow/eco_release.py --def $(ECO_LAYOUT)/$(ECO_ROUTE_FROM).def --log $(ECO_LAYOUT)/eco_route_$$round.log \
			--nets $(ECO_LAYOUT)/eco_route_nets.txt --released $(ECO_LAYOUT)/eco_released_nets.txt $$drc \
			$(foreach lef,$(ECO_LEFS),--lef $(lef)) || exit 1; \
	done
	grep -h 'FLW-09[57][0-9]' $(ECO_LAYOUT)/eco_route_*.log | tail -3
	python3 flow/eco_splice.py --patched $(ECO_LAYOUT)/$(ECO_ROUTE_FROM).def --routed $(ECO_LAYOUT)/eco_scratch.def \
		--nets $(ECO_LAYOUT)/eco_route_nets.txt --output $@.tmp
	mv $@.tmp $@

# The routed DEF becomes the fill stage's database of a flow variant of its own, and the flow's final
# report (extraction, timing, drop) and GDS merge run on it.
ECO_FLOW_WORK = $(abspath $(ECO_LAYOUT))/flow
ECO_RESULTS = $(ECO_FLOW_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO_FLOW_WORK) LAYOUT_DIR=$(PNR_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) STAGE_TIMING_REPORT=$(abspath $(ECO_LAYOUT))/reports/stage_timing.txt \
	CLOCK_REPORT=$(abspath $(ECO_LAYOUT))/reports/clock_tree.txt \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys) \
	NUM_CORES=$(PNR_THREADS)

eco-final: $(ECO_LAYOUT)/6_final.gds

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/eco_routed.def
	rm -rf $(ECO_FLOW_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT)/reports
	rm -f $(ECO_LAYOUT)/reports/stage_timing.txt $(ECO_LAYOUT)/reports/clock_tree.txt
	{ for lef in $(abspath $(ECO_ROUTE_LEFS)); do echo "read_lef $$lef"; done; \
	  echo "read_def $(abspath $<)"; echo "write_db $(ECO_RESULTS)/6_1_fill.odb"; } > $(ECO_LAYOUT)/eco_db.tcl
	$(LAYPNR) -no_init -exit -log $(ECO_LAYOUT)/eco_db.log $(ECO_LAYOUT)/eco_db.tcl > /dev/null 2>&1 || { tail $(ECO_LAYOUT)/eco_db.log; exit 1; }
	cp $(PNR_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(PNR_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT)/

$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v: $(ECO_LAYOUT)/6_final.gds
