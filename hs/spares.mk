# The grade's spare groups and revision field are part of its first layout (hs/config.mk). The
# checks below hold its final DEF to them, each seen to fail once on a broken copy.
HS_LAYOUT = $(HS_WORK)/layout
HS_PLATFORM = $(HS_WORK)/platform/asap7
HS_LEFS = $(foreach vt,R L SL,$(HS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(HS_PLATFORM)/lef/fakeram7_256x32.lef $(HS_PLATFORM)/lef/fakeregfile_64x64.lef
HS_FINAL_DEF = $(HS_LAYOUT)/6_final.def
HS_SPARE_USED := hs/used_spares.txt
HS_REVISION := 3
HS_TESTS = $(HS_LAYOUT)/tests

# The layout's hooks are sources of its floorplan and placement stages.
ifeq ($(TOP),$(HS_TOP))
$(eval $(call STAMP_RULE,hs-revision-keep,l3/revision_keep.tcl))
HS_SPARE_SCRIPTS := l3/spare_place.tcl flow/spare_plan.py flow/spare_list.py flow/spare_insert.tcl flow/netlist.py
$(eval $(call STAMP_RULE,hs-spare-place,$(HS_SPARE_SCRIPTS)))
$(PNR_RESULTS)/2_floorplan.odb: $(call stamp,hs-revision-keep)
$(PNR_RESULTS)/3_place.odb: $(call stamp,hs-spare-place)
endif

.PHONY: hs-check-spares hs-check-revision

# the spare list with its reach, then a copy without the group that serves the farthest cell, where
# the reach check must fail
HS_SPARE_LIST = python3 flow/spare_list.py $(foreach lef,$(HS_LEFS),--lef $(lef)) \
	--floorplan $(HS_LAYOUT)/floorplan.json --used $(HS_SPARE_USED)

$(HS_LAYOUT)/spares.txt: $(HS_FINAL_DEF) $(HS_SPARE_USED) flow/spare_list.py flow/netlist.py
	$(HS_SPARE_LIST) --def $< --out $@.tmp
	mv $@.tmp $@

hs-check-spares: $(HS_LAYOUT)/spares.txt tests/layout/drop_spare_group.py
	sed -n '/^unit /,/^total /p' $(HS_LAYOUT)/spares.txt
	python3 tests/layout/drop_spare_group.py --def $(HS_FINAL_DEF) --out $(HS_TESTS)/drop_spare_group.def \
		-- $(HS_SPARE_LIST) --out $(HS_TESTS)/drop_spare_group.txt

# the revision structure, then a copy with bit 0 folded to a tie of its own, where it must fail
HS_REVISION_CHECK = python3 flow/check_revision.py $(foreach lef,$(HS_LEFS),--lef $(lef))

hs-check-revision: $(HS_FINAL_DEF) flow/check_revision.py flow/netlist.py tests/layout/fold_revision_bit.py
	$(HS_REVISION_CHECK) --def $(HS_FINAL_DEF) --revision $(HS_REVISION)
	python3 tests/layout/fold_revision_bit.py --def $(HS_FINAL_DEF) --out $(HS_TESTS)/fold_revision_bit.def \
		--bit 0 -- $(HS_REVISION_CHECK) --revision $(HS_REVISION)
