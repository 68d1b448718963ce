# The grade's views are made by the block's hand-off rules in its build folder, from its routed
# layout as it stands.
HS_AS_BUILT = $(foreach file,$(HS_WORK)/synth/$(HS_TOP).v $(HS_WORK)/platform/asap7/grade.tcl \
	$(addprefix $(HS_WORK)/layout/,floorplan.tcl 3_place.def 3_place.v scan_chains.txt scan_chains_final.txt \
	pin_order.csv 6_final.def 6_final.v 6_final.gds),-o $(file))

# the spare list, with its groups and reach, goes with the views
HS_HANDOFF_SPARES := $(HS_WORK)/layout/spares.txt

.PHONY: hs-handoff

# The pin order keeps the four-lane block's sequence on every edge, which the hand-off's pin check holds.
hs-handoff: $(HS_HANDOFF_SPARES) $(LAYOUT_DIR)/floorplan.tcl
	$(HS_MAKE) $(HS_AS_BUILT) HANDOFF_SPARES=$(abspath $(HS_HANDOFF_SPARES)) \
		HANDOFF_PIN_SEQUENCE=$(abspath $(LAYOUT_DIR)/pin_order.csv) handoff

# The grade keeps release 1.4's outline and pins, so that it drops into the same place of the SoC
# floorplan: its abstract view against release 1.4's, then a copy with clk moved one track, which
# must fail.
HS_ABSTRACT := $(HS_WORK)/handoff/$(HS_TOP).lef
HS_ABSTRACT_REFERENCE ?= $(BUILD)/eco3/handoff/$(TOP).lef

.PHONY: hs-abstract-check
hs-abstract-check:
	python3 flow/compare_abstract.py $(HS_ABSTRACT) $(HS_ABSTRACT_REFERENCE)
	python3 tests/checks/moved_pin.py --lef $(HS_ABSTRACT) --out $(HS_WORK)/checks/moved_pin.lef \
		-- python3 flow/compare_abstract.py $(HS_ABSTRACT_REFERENCE)
