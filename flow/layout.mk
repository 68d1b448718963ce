LAYOUT_DIR := $(BUILD)/layout
LAYOUT_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
SEQUENTIAL_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: layout-inputs check-floorplan check-floorplan-final check-clock-layers picture placed-picture

layout-inputs: $(LAYOUT_DIR)/floorplan.tcl

$(eval $(call STAMP_RULE,scan-twins,flow/scan_twins.py))
$(eval $(call STAMP_RULE,synchronizers,flow/synchronizers.py $(RTL_FILES)))
$(eval $(call STAMP_RULE,floorplan-script,flow/floorplan.py flow/netlist.py flow/layout.mk))
$(eval $(call STAMP_RULE,picture,flow/picture.tcl))

$(LAYOUT_DIR)/scan_twins.txt: $(call stamp,scan-twins) $(PLATFORM)/grade.tcl
	mkdir -p $(LAYOUT_DIR)
	python3 flow/scan_twins.py $(foreach lib,$(SEQUENTIAL_LIBS),--liberty $(lib)) --output $@

# rewritten only when the list changes, so that an RTL edit elsewhere leaves the layout in place
$(LAYOUT_DIR)/synchronizers.txt: $(call stamp,synchronizers)
	mkdir -p $(LAYOUT_DIR)
	python3 flow/synchronizers.py --top $(TOP) --output $@.new $(RTL_FILES)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Outline, memories, halos, fences and pins from the synthesized netlist. Placement repair, taps and
# the scan cells grow the cell area by this factor, measured on the last placement (runs/).
FLOORPLAN_GROWTH ?= 1.28
FLOORPLAN_OPTIONS ?=

$(LAYOUT_DIR)/floorplan.mk: $(LAYOUT_DIR)/floorplan.tcl
$(LAYOUT_DIR)/floorplan.tcl: $(SYNTH_NETLIST) $(call stamp,floorplan-script) $(LAYOUT_DIR)/scan_twins.txt
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --top $(TOP) $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
		--scan-twins $(LAYOUT_DIR)/scan_twins.txt --growth $(FLOORPLAN_GROWTH) $(FLOORPLAN_OPTIONS) --tcl $@ --make $(LAYOUT_DIR)/floorplan.mk \
		--pins $(LAYOUT_DIR)/pin_order.csv --json $(LAYOUT_DIR)/floorplan.json \
		--members $(LAYOUT_DIR)/fence_members.txt | tee $(LAYOUT_DIR)/floorplan.txt

# The chains are stitched again after the tree, so the routed design has a chain list of its own.
CHECK_FLOORPLAN = python3 flow/check_floorplan.py $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --config flow/config.mk \
	--synchronizers $(LAYOUT_DIR)/synchronizers.txt
CHECK_PLACED = $(CHECK_FLOORPLAN) --chains $(LAYOUT_DIR)/scan_chains.txt
CHECK_FINAL = $(CHECK_FLOORPLAN) --chains $(LAYOUT_DIR)/scan_chains_final.txt --stage final

# The placed design against the floorplan's targets, and once with a residual pin moved to the north
# edge, where it must fail. A routed design of the same placement is then held to what still applies.
check-floorplan: $(LAYOUT_DIR)/3_place.def
	$(CHECK_PLACED) --def $(LAYOUT_DIR)/3_place.def
	python3 tests/layout/wrong_pin_edge.py --def $(LAYOUT_DIR)/3_place.def --out $(LAYOUT_DIR)/tests/wrong_pin_edge.def \
		-- $(CHECK_PLACED)
	@if [ $(LAYOUT_DIR)/6_final.def -nt $(LAYOUT_DIR)/scan_chains.txt ] && [ -f $(LAYOUT_DIR)/scan_chains_final.txt ]; then \
		echo "$(CHECK_FINAL) --def $(LAYOUT_DIR)/6_final.def"; \
		$(CHECK_FINAL) --def $(LAYOUT_DIR)/6_final.def; \
	else echo "final design: not checked, no routed layout of this placement"; fi

check-floorplan-final: $(LAYOUT_DIR)/6_final.def
	$(CHECK_FINAL) --def $(LAYOUT_DIR)/6_final.def

CHECK_CLOCK_LAYERS = python3 flow/check_clock_layers.py $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --sdc $(SDC_FUNC)

# the check on the routed block, and once on a copy with its longest trunk segment moved to M4
check-clock-layers: $(LAYOUT_DIR)/6_final.def
	$(CHECK_CLOCK_LAYERS) --def $(LAYOUT_DIR)/6_final.def --report $(LAYOUT_DIR)/reports/clock_layers.txt
	python3 tests/layout/clock_trunk_on_m4.py --def $(LAYOUT_DIR)/6_final.def --out $(LAYOUT_DIR)/tests/clock_trunk_on_m4.def \
		-- $(CHECK_CLOCK_LAYERS)

picture: $(LAYOUT_DIR)/routed.png
placed-picture: $(LAYOUT_DIR)/placed.png

LAYOUT_PICTURE = env QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(abspath $(LAYOUT_LEFS))" LAYOUT_DEF=$(abspath $(1)) \
	PICTURE=$(abspath $(2)) PICTURE_HIDDEN="$(3)" openroad -no_init -exit -threads $(PNR_THREADS) flow/picture.tcl \
	> $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# placed cells and fences under the grid, and the routed block with its signal wires and clock trunks
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/3_place.def $(call stamp,picture)
	$(call LAYOUT_PICTURE,$<,$@,Nets/Power Nets/Ground Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/Pad)

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/6_final.def $(call stamp,picture)
	$(call LAYOUT_PICTURE,$<,$@,Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/Pad Misc/Regions)
