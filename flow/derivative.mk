# A block that is laid out from synthesis in a build folder of its own (the three-lane derivative, the
# speed grade) makes its sources as below, from $(2)_SOURCE_MAKE, which makes the patched copy of release
# 1.4 in $(2)_DIR, and $(2)_DERIVE, which turns it into the block's sources; $(2)_DERIVE_SOURCES are the
# files whose change starts the copy again.
define DERIVATIVE_SOURCE

.PHONY: $(1)-source

$$(eval $$(call STAMP_RULE,$(1)-derive,$$($(2)_DERIVE_SOURCES)))

$(1)-source: $$(call stamp,$(1)-derive)
	@# a changed derivative step starts again from a fresh patched copy
	@if [ -f $$($(2)_DIR)/derived ] && [ $$(call stamp,$(1)-derive) -nt $$($(2)_DIR)/derived ]; then \
		rm -f $$($(2)_DESIGN) $$($(2)_DIR)/derived; fi
	@$$($(2)_SOURCE_MAKE) eco-source
	@if [ ! -f $$($(2)_DIR)/derived ] || [ $$($(2)_DESIGN) -nt $$($(2)_DIR)/derived ] || \
			[ $$(call stamp,$(1)-derive) -nt $$($(2)_DIR)/derived ]; then \
		echo "$$($(2)_DERIVE)"; \
		$$($(2)_DERIVE) || { rm -f $$($(2)_DESIGN); exit 1; }; \
		touch $$($(2)_DIR)/derived; \
	fi
endef

# Such a block then takes the rules below, with $(1) the prefix of its targets and $(2) that of its
# variables. Its own fragment sets $(2)_TOP, $(2)_WORK, $(2)_MAKE, $(2)_SPARE_USED and $(2)_REVISION, and
# $(2)_KEPT_PINS where its floorplan takes another layout's pins; $(3) is the step of make signoff after
# which its layout counts as built.
define DERIVATIVE_RULES

# spare groups and revision field of the first layout; the checks below hold the final DEF to them,
# each seen to fail once on a broken copy
$(2)_LAYOUT = $$($(2)_WORK)/layout
$(2)_PLATFORM = $$($(2)_WORK)/platform/asap7
$(2)_LEFS = $$(foreach vt,R L SL,$$($(2)_PLATFORM)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
	$$($(2)_PLATFORM)/lef/fakeram7_256x32.lef $$($(2)_PLATFORM)/lef/fakeregfile_64x64.lef
$(2)_FINAL_DEF = $$($(2)_LAYOUT)/6_final.def
$(2)_TESTS = $$($(2)_LAYOUT)/tests

# the layout's hooks are sources of its floorplan and placement stages
ifeq ($$(TOP),$$($(2)_TOP))
$$(eval $$(call STAMP_RULE,$(1)-revision-keep,l3/revision_keep.tcl))
$(2)_SPARE_SCRIPTS := l3/spare_place.tcl flow/spare_plan.py flow/spare_list.py flow/spare_insert.tcl flow/netlist.py
$$(eval $$(call STAMP_RULE,$(1)-spare-place,$$($(2)_SPARE_SCRIPTS)))
$$(PNR_RESULTS)/2_floorplan.odb: $$(call stamp,$(1)-revision-keep)
$$(PNR_RESULTS)/3_place.odb: $$(call stamp,$(1)-spare-place)
# a kept pin table, where the block takes another layout's outline and pins
ifneq ($$($(2)_KEPT_PINS),)
$$(eval $$(call STAMP_RULE,$(1)-kept-pins,$$($(2)_KEPT_PINS)))
$$(LAYOUT_DIR)/floorplan.tcl: $$(call stamp,$(1)-kept-pins)
endif
endif

.PHONY: $(1)-check-spares $(1)-check-revision $(1)-handoff $(1)-check-step

# the spare list with its reach, then a copy without the group that serves the farthest cell, where
# the reach check must fail
$(2)_SPARE_LIST = python3 flow/spare_list.py $$(foreach lef,$$($(2)_LEFS),--lef $$(lef)) \
	--floorplan $$($(2)_LAYOUT)/floorplan.json --used $$($(2)_SPARE_USED)

$$($(2)_LAYOUT)/spares.txt: $$($(2)_FINAL_DEF) $$($(2)_SPARE_USED) flow/spare_list.py flow/netlist.py
	$$($(2)_SPARE_LIST) --def $$< --out $$@.tmp
	mv $$@.tmp $$@

$(1)-check-spares: $$($(2)_LAYOUT)/spares.txt tests/layout/drop_spare_group.py
	sed -n '/^unit /,/^total /p' $$($(2)_LAYOUT)/spares.txt
	python3 tests/layout/drop_spare_group.py --def $$($(2)_FINAL_DEF) --out $$($(2)_TESTS)/drop_spare_group.def \
		-- $$($(2)_SPARE_LIST) --out $$($(2)_TESTS)/drop_spare_group.txt

# the revision structure, then a copy with bit 0 folded to a tie of its own, where it must fail
$(2)_REVISION_CHECK = python3 flow/check_revision.py $$(foreach lef,$$($(2)_LEFS),--lef $$(lef))

$(1)-check-revision: $$($(2)_FINAL_DEF) flow/check_revision.py flow/netlist.py tests/layout/fold_revision_bit.py
	$$($(2)_REVISION_CHECK) --def $$($(2)_FINAL_DEF) --revision $$($(2)_REVISION)
	python3 tests/layout/fold_revision_bit.py --def $$($(2)_FINAL_DEF) --out $$($(2)_TESTS)/fold_revision_bit.def \
		--bit 0 -- $$($(2)_REVISION_CHECK) --revision $$($(2)_REVISION)

# The views are made by the block's hand-off rules in the build folder, from the routed layout as it
# stands. The spare list goes with them, and where $(2)_PIN_SEQUENCE names the four-lane block's pin
# order, the hand-off's pin check holds the block's sequence to it on every edge.
$(2)_AS_BUILT = $$(foreach file,$$($(2)_WORK)/synth/$$($(2)_TOP).v $$($(2)_WORK)/platform/asap7/grade.tcl \
	$$(addprefix $$($(2)_WORK)/layout/,floorplan.tcl 3_place.def 3_place.v scan_chains.txt scan_chains_final.txt \
	pin_order.csv 6_final.def 6_final.v 6_final.gds),-o $$(file))
$(2)_HANDOFF_SPARES := $$($(2)_WORK)/layout/spares.txt

$(1)-handoff: $$($(2)_HANDOFF_SPARES)
	$$($(2)_MAKE) $$($(2)_AS_BUILT) HANDOFF_SPARES=$$(abspath $$($(2)_HANDOFF_SPARES)) \
		$$(if $$($(2)_PIN_SEQUENCE),HANDOFF_PIN_SEQUENCE=$$(abspath $$($(2)_PIN_SEQUENCE))) handoff

# With an item of this block pending, --release fails its run. The release run is then make signoff
# SIGNOFF_FLAGS=--release $(2)_SIGNOFF_FLAGS=, and the step keeps its SIGNOFF OPEN as not signed off
# while the other runs keep --release.
$(2)_SIGNOFF_FLAGS ?= $$(SIGNOFF_FLAGS)
$(2)_SIGNOFF_CONFIG ?= signoff/$$($(2)_TOP).toml
$(2)_SIGNOFF_RUN ?= signoff run $$($(2)_SIGNOFF_CONFIG) -j $$(SIGNOFF_JOBS) $$($(2)_SIGNOFF_FLAGS)

# the checks read the netlist that is handed over, with the chains as stitched again after the tree
$(2)_CHECK_SETTINGS = NETLIST=$$($(2)_WORK)/layout/6_final.v DERATE_NETLIST=$$($(2)_WORK)/layout/6_final.v \
	SCAN_NETLIST=$$($(2)_WORK)/layout/6_final.v SCAN_CHAIN_LIST=$$($(2)_WORK)/layout/scan_chains_final.txt

# one of the block's checks (CHECK=name) on the final layout, taken as built
$(1)-check-step:
	$$($(2)_MAKE) $$($(2)_AS_BUILT) $$($(2)_CHECK_SETTINGS) $$(CHECK)

# steps of make signoff once the layout is built: the sign-off run, the checks and the hand-off
$(2)_BUILT_STEPS := $(1)-signoff-run $$(addprefix $(1)-,$$(SIGNOFF_CHECKS)) $(1)-check-spares $(1)-check-revision $(1)-handoff

.PHONY: $$(addprefix step-,$$($(2)_BUILT_STEPS))

step-$(1)-signoff-run: step-$(3)
	@$$(call SIGNOFF_STEP,$(1)-signoff-run,$$($(2)_SIGNOFF_RUN),verdict)

$$(addprefix step-$(1)-,$$(SIGNOFF_CHECKS)): step-$(1)-%: step-$(3)
	@$$(call SIGNOFF_STEP,$(1)-$$*,$$(SIGNOFF_MAKE) $(1)-check-step CHECK=$$*)

$$(addprefix step-,$(1)-check-spares $(1)-check-revision): step-%: step-$(3)
	@$$(call SIGNOFF_STEP,$$*,$$(SIGNOFF_MAKE) $$*)

step-$(1)-handoff: step-$(3) step-$(1)-check-spares
	@$$(call SIGNOFF_STEP,$(1)-handoff,$$(SIGNOFF_MAKE) $(1)-handoff)
endef
