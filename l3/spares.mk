# The derivative's spare groups and revision field are part of its first layout (l3/config.mk). The
# checks below hold its final DEF to them, each seen to fail once on a broken copy.
L3_LAYOUT = $(L3_WORK)/layout
L3_PLATFORM = $(L3_WORK)/platform/asap7
L3_LEFS = $(foreach vt,R L SL,$(L3_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(L3_PLATFORM)/lef/fakeram7_256x32.lef $(L3_PLATFORM)/lef/fakeregfile_64x64.lef
L3_FINAL_DEF = $(L3_LAYOUT)/6_final.def
L3_SPARE_USED := l3/used_spares.txt
L3_REVISION := 3
L3_TESTS = $(L3_LAYOUT)/tests

# The layout's hooks are sources of its floorplan and placement stages.
ifeq ($(TOP),$(L3_TOP))
$(eval $(call STAMP_RULE,l3-revision-keep,l3/revision_keep.tcl))
L3_SPARE_SCRIPTS := l3/spare_place.tcl flow/spare_plan.py flow/spare_list.py flow/spare_insert.tcl flow/netlist.py
$(eval $(call STAMP_RULE,l3-spare-place,$(L3_SPARE_SCRIPTS)))
$(PNR_RESULTS)/2_floorplan.odb: $(call stamp,l3-revision-keep)
$(PNR_RESULTS)/3_place.odb: $(call stamp,l3-spare-place)
endif

.PHONY: l3-check-spares l3-check-revision

# the spare list with its reach, then a copy without the group that serves the farthest cell, where
# the reach check must fail
L3_SPARE_LIST = python3 flow/spare_list.py $(foreach lef,$(L3_LEFS),--lef $(lef)) \
	--floorplan $(L3_LAYOUT)/floorplan.json --used $(L3_SPARE_USED)

$(L3_LAYOUT)/spares.txt: $(L3_FINAL_DEF) $(L3_SPARE_USED) flow/spare_list.py flow/netlist.py
	$(L3_SPARE_LIST) --def $< --out $@.tmp
	mv $@.tmp $@

l3-check-spares: $(L3_LAYOUT)/spares.txt tests/layout/drop_spare_group.py
	sed -n '/^unit /,/^total /p' $(L3_LAYOUT)/spares.txt
	python3 tests/layout/drop_spare_group.py --def $(L3_FINAL_DEF) --out $(L3_TESTS)/drop_spare_group.def \
		-- $(L3_SPARE_LIST) --out $(L3_TESTS)/drop_spare_group.txt

# the revision structure, then a copy with bit 0 folded to a tie of its own, where it must fail
L3_REVISION_CHECK = python3 flow/check_revision.py $(foreach lef,$(L3_LEFS),--lef $(lef))

l3-check-revision: $(L3_FINAL_DEF) flow/check_revision.py flow/netlist.py tests/layout/fold_revision_bit.py
	$(L3_REVISION_CHECK) --def $(L3_FINAL_DEF) --revision $(L3_REVISION)
	python3 tests/layout/fold_revision_bit.py --def $(L3_FINAL_DEF) --out $(L3_TESTS)/fold_revision_bit.def \
		--bit 0 -- $(L3_REVISION_CHECK) --revision $(L3_REVISION)
