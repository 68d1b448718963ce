# The grade keeps release 1.4's outline and pins, so that it drops into the same place of the SoC
# floorplan: its abstract view against the four-lane block's, which keeps them too, then a copy with
# clk moved one track, which must fail.
HS_ABSTRACT := $(HS_WORK)/handoff/$(HS_TOP).lef
HS_ABSTRACT_REFERENCE ?= $(BUILD)/four/handoff/$(TOP).lef

.PHONY: hs-abstract-check
hs-abstract-check:
	python3 flow/compare_abstract.py $(HS_ABSTRACT) $(HS_ABSTRACT_REFERENCE)
	python3 tests/checks/moved_pin.py --lef $(HS_ABSTRACT) --out $(HS_WORK)/checks/moved_pin.lef \
		-- python3 flow/compare_abstract.py $(HS_ABSTRACT_REFERENCE)
