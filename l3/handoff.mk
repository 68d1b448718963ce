# The derivative's views are made by the block's hand-off rules in its build folder, from its routed
# layout as it stands.
L3_AS_BUILT = $(foreach file,$(L3_WORK)/synth/$(L3_TOP).v $(L3_WORK)/platform/asap7/grade.tcl \
	$(addprefix $(L3_WORK)/layout/,floorplan.tcl 3_place.def 3_place.v scan_chains.txt scan_chains_final.txt \
	pin_order.csv 6_final.def 6_final.v 6_final.gds),-o $(file))

# the spare list, with its groups and reach, goes with the views
L3_HANDOFF_SPARES := $(L3_WORK)/layout/spares.txt

.PHONY: l3-handoff

# The pin order keeps the four-lane block's sequence on every edge, which the hand-off's pin check holds.
l3-handoff: $(L3_HANDOFF_SPARES) $(LAYOUT_DIR)/floorplan.tcl
	$(L3_MAKE) $(L3_AS_BUILT) HANDOFF_SPARES=$(abspath $(L3_HANDOFF_SPARES)) \
		HANDOFF_PIN_SEQUENCE=$(abspath $(LAYOUT_DIR)/pin_order.csv) handoff
