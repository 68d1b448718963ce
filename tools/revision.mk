# The spare groups of release 1.3 on release 1.2's final database. The revision patch then starts
# from this database (ECO_PLACE_START).
$(ECO2_LAYOUT)/spared.odb: $(ECO2_SPARE_PLAN) $(BUILD)/eco/layout/6_final.gds flow/spare_insert.tcl
	env SPARE_START=$(abspath $(BUILD)/eco/layout/6_final.odb) SPARE_PLAN=$(abspath $(ECO2_SPARE_PLAN)) \
		SPARE_CELLS=$(ECO2_LAYOUT)/spare_cells.txt SPARE_NETS=$(ECO2_LAYOUT)/spare_nets.txt FILL_CELLS="$(ECO_FILL_CELLS)" \
		SPARE_ODB=$(abspath $@).tmp SPARE_DEF=$(abspath $(ECO2_LAYOUT))/spared.def \
		$(LAYPNR) -no_init -exit -threads $(PNR_THREADS) -log $(ECO2_LAYOUT)/spare_insert.log flow/spare_insert.tcl \
		> /dev/null 2>&1 || { tail -20 $(ECO2_LAYOUT)/spare_insert.log; exit 1; }
	mv $@.tmp $@


# The trial's one changed net is routed as the ECO route does, with every other net held in its
# wiring, and spliced into the changed copy. One round only: a release of held nets would reroute
# nets of the base layout and spoil the trial's figures, so a route that needs one fails here.
$(ECO2_TRIAL_DIR)/trial.def: $(ECO2_LAYOUT)/6_final.def flow/revision_trial.py flow/netlist.py flow/eco_route.tcl \
		flow/eco_splice.py flow/route_layers.tcl tools/trunk_routing.tcl
	mkdir -p $(ECO2_TRIAL_DIR)
	python3 flow/revision_trial.py --def $(ECO2_LAYOUT)/6_final.def --bit 0 \
		--out $(ECO2_TRIAL_DIR)/trial_changed.def --nets $(ECO2_TRIAL_DIR)/trial_nets.txt
	env LAYOUT_LEFS="$(abspath $(ECO_ROUTE_LEFS))" ECO_SLOW_LIBS="$(abspath $(ECO_SLOW_LIBS))" \
		ECO_SDC=$(SDC_FUNC) GRADE_TCL=$(realpath $(PLATFORM))/grade.tcl \
		ECO_DEF=$(ECO2_TRIAL_DIR)/trial_changed.def ECO_NETS=$(ECO2_TRIAL_DIR)/trial_nets.txt \
		ECO_ROUTED_DEF=$(ECO2_TRIAL_DIR)/trial_scratch.def \
		ECO_DRC_REPORT=$(ECO2_TRIAL_DIR)/trial_route_drc.rpt ECO_ANTENNA_REPORT=$(ECO2_TRIAL_DIR)/trial_route_antennas.rpt \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 MAX_CLK_ROUTING_LAYER=M7 CLOCK_LEAF_LAYERS=M2-M5 \
		ROUTING_LAYER_SHARES="M2 0.5 M3 0.3 M4 0.2 M5 0.25 M6 0.2 M7 0.25" DETAILED_ROUTE_END_ITERATION=40 \
		ROUTER_LAYER_TCL=$(abspath tools/trunk_routing.tcl) \
		$(LAYPNR) -no_init -exit -threads $(PNR_THREADS) -log $(ECO2_TRIAL_DIR)/trial_route.log flow/eco_route.tcl \
		> /dev/null 2>&1 || { tail -20 $(ECO2_TRIAL_DIR)/trial_route.log; exit 1; }
	grep -h 'FLW-09[57][0-9]' $(ECO2_TRIAL_DIR)/trial_route.log
	python3 flow/eco_splice.py --patched $(ECO2_TRIAL_DIR)/trial_changed.def --routed $(ECO2_TRIAL_DIR)/trial_scratch.def \
		--nets $(ECO2_TRIAL_DIR)/trial_nets.txt --output $@.tmp
	mv $@.tmp $@

# the trial's netlist, written from its DEF as the flow writes its final netlist
$(ECO2_TRIAL_DIR)/trial.v: $(ECO2_TRIAL_DIR)/trial.def
	{ for lef in $(abspath $(ECO_ROUTE_LEFS)); do echo "read_lef $$lef"; done; \
	  echo "read_def $(abspath $<)"; \
	  echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(abspath $@).tmp"; } > $(ECO2_TRIAL_DIR)/trial_netlist.tcl
	$(LAYPNR) -no_init -exit -log $(ECO2_TRIAL_DIR)/trial_netlist.log $(ECO2_TRIAL_DIR)/trial_netlist.tcl \
		> /dev/null 2>&1 || { tail $(ECO2_TRIAL_DIR)/trial_netlist.log; exit 1; }
	mv $@.tmp $@

REVISION_BENCH := tests/revision/id_read_tb.sv
REVISION_SOURCES := tests/revision/id_bench.py tests/scan/scan_bench.py $(REVISION_BENCH) $(wildcard rtl/macros/*.sv)

# ID read over APB on netlist $(1) in folder $(2); the log is $(2)/run.log
REVISION_SIM = python3 tests/revision/id_bench.py --netlist $(1) --models $(SCAN_MODELS) \
	$(foreach model,$(wildcard rtl/macros/*.sv),--macro $(model)) --bench $(REVISION_BENCH) --out $(2) \
	&& $(POPPY) sim -f $(2)/files.f --top id_read_tb --seed 1 -nospecify \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > $(2)/run.log 2>&1

.PHONY: eco2-trial-sim

# ID reads 0x55C0_0403 on the trial's netlist, and the same bench fails on release 1.3's netlist,
# which reads 0x55C0_0402
eco2-trial-sim: $(ECO2_TRIAL_DIR)/trial.v $(ECO2_LAYOUT)/6_final.v $(REVISION_SOURCES)
	$(call REVISION_SIM,$(ECO2_TRIAL_DIR)/trial.v,$(ECO2_TRIAL_DIR)/sim/trial) \
		|| { tail -8 $(ECO2_TRIAL_DIR)/sim/trial/run.log; exit 1; }
	grep -q '^TRIAL PASS' $(ECO2_TRIAL_DIR)/sim/trial/run.log || { tail -8 $(ECO2_TRIAL_DIR)/sim/trial/run.log; exit 1; }
	grep -E '^(CONTROL|ID|TRIAL)' $(ECO2_TRIAL_DIR)/sim/trial/run.log
	@if $(call REVISION_SIM,$(ECO2_LAYOUT)/6_final.v,$(ECO2_TRIAL_DIR)/sim/untouched); then \
		tail -8 $(ECO2_TRIAL_DIR)/sim/untouched/run.log; echo "eco2-trial-sim: the untouched layout passed"; exit 1; fi
	@grep -q 'TRIAL FAIL' $(ECO2_TRIAL_DIR)/sim/untouched/run.log \
		|| { tail -8 $(ECO2_TRIAL_DIR)/sim/untouched/run.log; echo "eco2-trial-sim: no verdict on the untouched layout"; exit 1; }
	@grep -E '^(CONTROL|ID)' $(ECO2_TRIAL_DIR)/sim/untouched/run.log
	@echo "eco2-trial-sim: the untouched layout fails the bench, as it should"
