# Release 1.4 is a metal-only ECO on release 1.3's routed layout: STATUS.level_ready and revision 3,
# built from release 1.3's spare cells and revision ties. Every cell of release 1.3 keeps its place,
# type and size. The patches of releases 1.2 and 1.3 apply first, and new nets take the prefix eco3_.
ECO3_DIR := $(BUILD)/eco3
ECO3_LAYOUT := $(ECO3_DIR)/layout
ECO3_PATCHES := $(ECO2_PATCHES) eco/level/1-rtl.patch eco/level/2-model.patch eco/level/3-bench.patch
# RTL files that any of the patches adds
ECO3_ADDED_RTL := $(filter-out $(RTL_FILES),$(sort $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(ECO3_PATCHES))))
ECO3_SETTINGS = ECO_NAME=eco3 ECO_DIR=$(ECO3_DIR) ECO_PATCHES="$(ECO3_PATCHES)" ECO_ADDED_RTL="$(ECO3_ADDED_RTL)" \
	ECO_BASE_NETLIST=$(ECO2_DIR)/synth/$(TOP).v ECO_BASE=$(ECO2_LAYOUT) ECO_CHANGED=eco/level/changed_registers.txt \
	ECO_PREFIX=eco3_ ECO_VARIANT=eco3 ECO_SIGNOFF_CONFIG=signoff/$(TOP)_eco3.toml ECO_ROUTE_FROM=eco_patched \
	ECO_EXTRA_NETS= ECO_EXTRA_CELLS=
ECO3_MAKE = $(MAKE) --no-print-directory $(ECO3_SETTINGS)

.PHONY: eco3-source eco3-synth eco3-base

eco3-source:
	$(ECO3_MAKE) eco-source

eco3-synth:
	$(ECO3_MAKE) eco-synth

# Release 1.3's netlist and layout must be those of its release run before the ECO starts on them.
eco3-base: $(ECO2_LAYOUT)/6_final.gds
	md5sum -c eco/level/base.md5

# The change list on release 1.3's spare cells: the changed DEF, its nets to route, the used spares and
# the chains after the change. The used spare list that the checks read is committed, and must be the
# one that the change list gives.
ECO3_CHANGE := eco/level/change.txt
ECO3_USED := eco/level/used_spares.txt
ECO3_RESET_NET := _1640_

.PHONY: eco3-patch eco3-final

eco3-patch: $(ECO3_LAYOUT)/eco_patched.def

$(ECO3_LAYOUT)/eco_patched.def: $(ECO2_LAYOUT)/6_final.def $(ECO3_CHANGE) $(ECO3_USED) flow/spare_map.py flow/netlist.py | eco3-base
	mkdir -p $(ECO3_LAYOUT)
	python3 flow/spare_map.py --def $(ECO2_LAYOUT)/6_final.def $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
		--change $(ECO3_CHANGE) --chains $(ECO2_LAYOUT)/scan_chains_final.txt --reset $(ECO3_RESET_NET) --prefix eco3_ \
		--out $@.tmp --nets $(ECO3_LAYOUT)/eco_nets.txt --cells $(ECO3_LAYOUT)/eco_cells.txt \
		--chains-out $(ECO3_LAYOUT)/scan_chains_final.txt --used $(ECO3_LAYOUT)/used_spares.txt --report $(ECO3_LAYOUT)/change.txt
	diff $(ECO3_USED) $(ECO3_LAYOUT)/used_spares.txt || { echo "$(ECO3_USED) is not the list that $(ECO3_CHANGE) gives"; exit 1; }
	mv $@.tmp $@

# the sign-off reads the netlist of the patched RTL, which the layout itself does not need
eco3-final: eco3-base eco3-synth $(ECO3_LAYOUT)/eco_patched.def
	$(ECO3_MAKE) eco-final

# the bounds of the frozen figures, term by term, from the change and release 1.3's layout
# (signoff/mica_ssc_eco3.toml holds them)
.PHONY: eco3-bounds
eco3-bounds: $(ECO3_LAYOUT)/eco_patched.def flow/spare_bounds.py eco/level/scan_hold.txt
	python3 flow/spare_bounds.py --def $(ECO2_LAYOUT)/6_final.def --patched $< $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
		$(foreach lib,$(ECO_SLOW_LIBS),--liberty $(lib)) --nets $(ECO3_LAYOUT)/eco_nets.txt --cells $(ECO3_LAYOUT)/eco_cells.txt \
		--hold eco/level/scan_hold.txt --slew $$(($(ECO_SLEW_LIMIT) - $(ECO_SLEW_MARGIN))) | tee $(ECO3_DIR)/bounds.txt

# The sign-off steps of release 1.4 take its layout as built.
ECO3_SIGNOFF_CONFIG := signoff/$(TOP)_eco3.toml
ECO3_AS_BUILT = $(foreach file,$(ECO3_DIR)/synth/$(TOP).v $(ECO3_DIR)/src/design.json $(ECO3_LAYOUT)/6_final.def \
	$(ECO3_LAYOUT)/6_final.v $(ECO3_LAYOUT)/6_final.gds $(ECO3_LAYOUT)/scan_chains_final.txt,-o $(file))
ECO3_CHECKS ?= eco3-check-spares eco3-check-revision eco3-masks eco3-lengths eco3-leaf eco3-paths eco3-mutants

.PHONY: eco3-step eco3-check-spares eco3-check-revision eco3-masks eco3-mutants eco3-handoff eco3-picture

# one of release 1.2's ECO checks (CHECK=name) on release 1.4's layout, with the used spares accepted
eco3-step:
	$(ECO3_MAKE) eco-check-step CHECK=$(CHECK) SPARE_USED=$(ECO3_USED)

# the spare list of release 1.4's layout with the used spares marked, then a copy with one more spare
# connected, where it must fail
ECO3_SPARE_LIST = python3 flow/spare_list.py $(foreach lef,$(ECO_LEFS),--lef $(lef)) --floorplan $(LAYOUT_DIR)/floorplan.json \
	--used $(ECO3_USED)

$(ECO3_LAYOUT)/spares.txt: $(ECO3_LAYOUT)/6_final.def $(ECO3_USED) flow/spare_list.py flow/netlist.py
	$(ECO3_SPARE_LIST) --def $< --out $@.tmp
	mv $@.tmp $@

# the revision structure of release 1.4's layout (bit 0 on its tie-high cell, its tie-low twin open),
# then a copy with bit 0 folded to a tie of its own, where it must fail
eco3-check-revision: $(ECO3_LAYOUT)/6_final.def flow/check_revision.py flow/netlist.py tests/layout/fold_revision_bit.py
	$(REVISION_CHECK) --def $(ECO3_LAYOUT)/6_final.def --revision 3
	python3 tests/layout/fold_revision_bit.py --def $(ECO3_LAYOUT)/6_final.def \
		--out $(ECO3_LAYOUT)/tests/fold_revision_bit.def --bit 0 -- $(REVISION_CHECK) --revision 3

# The GDS layers whose shapes differ from release 1.3's, where no base layer may differ; then a copy of
# release 1.3's GDS with one cell moved, where the list must name a base layer. The merge writes the
# placement blockages and regions on layers that the kit's map leaves unnumbered.
ECO3_MASK_LIST = $${PYTHON_EXE:-python3} flow/mask_list.py --kit $(FLOW_HOME)/platforms/asap7 \
	--name 31/0=PLACEMENT_BLK --name 32/0=REGIONS --metal-only --threads $(THREADS)

$(ECO3_LAYOUT)/masks.txt: $(ECO2_LAYOUT)/6_final.gds $(ECO3_LAYOUT)/6_final.gds flow/mask_list.py
	$(ECO3_MASK_LIST) --old $(ECO2_LAYOUT)/6_final.gds --new $(ECO3_LAYOUT)/6_final.gds --out $@.tmp
	mv $@.tmp $@

eco3-masks: $(ECO3_LAYOUT)/masks.txt tests/layout/move_cell.py
	grep -E '^(base|metal|marker) layers changed|^(PASS|FAIL)' $<
	$${PYTHON_EXE:-python3} tests/layout/move_cell.py --gds $(ECO2_LAYOUT)/6_final.gds --out $(ECO3_LAYOUT)/tests/move_cell.gds \
		-- $(ECO3_MASK_LIST) --out $(ECO3_LAYOUT)/tests/move_cell_masks.txt

# Release 1.4's own mutant draw, and its mutants on the lines that its RTL patch changes. A copy of the
# draw's table with one of those mutants marked as a survivor must fail.
ECO3_MUTANTS_DIR := $(BUILD)/signoff/eco3-level-mutants

eco3-mutants: eco3-source
	signoff run signoff/$(TOP)_eco3_level.toml --only design,bench,mutants -j 4 --out $(ECO3_MUTANTS_DIR) \
		> $(ECO3_DIR)/level_mutants.log 2>&1 || { tail -30 $(ECO3_DIR)/level_mutants.log; exit 1; }
	grep -E '^(PASS|FAIL) +mutants|survivor|^SIGNOFF' $(ECO3_DIR)/level_mutants.log
	python3 tests/checks/patch_mutants.py --mutants $(ECO3_MUTANTS_DIR)/mutants/mutants.csv --patch eco/level/1-rtl.patch
	python3 tests/checks/survivor_on_patch.py --mutants $(ECO3_MUTANTS_DIR)/mutants/mutants.csv --patch eco/level/1-rtl.patch \
		--out $(ECO3_DIR)/tests/mutants_survivor.csv -- python3 tests/checks/patch_mutants.py --patch eco/level/1-rtl.patch

# the hand-off of release 1.4's layout, with its spare list, chain list and mask list
eco3-handoff: $(ECO3_LAYOUT)/spares.txt $(ECO3_LAYOUT)/masks.txt
	$(ECO3_MAKE) eco-handoff-step HANDOFF_SPARES=$(abspath $(ECO3_LAYOUT))/spares.txt \
		HANDOFF_CHAINS=$(abspath $(ECO3_LAYOUT))/scan_chains_final.txt HANDOFF_MASKS=$(abspath $(ECO3_LAYOUT))/masks.txt

# The three checks that read the used spare list, on a copy of release 1.4's layout with one more spare
# flop put into a chain, where each must fail
eco3-check-spares: $(ECO3_LAYOUT)/spares.txt $(ECO3_LAYOUT)/6_final.v tests/layout/connect_spare.py
	grep -E '^spare list|^used spares|reach' $(ECO3_LAYOUT)/spares.txt
	python3 tests/layout/connect_spare.py --def $(ECO3_LAYOUT)/6_final.def --netlist $(ECO3_LAYOUT)/6_final.v \
		--chains $(ECO3_LAYOUT)/scan_chains_final.txt --used $(ECO3_USED) --out $(ECO3_LAYOUT)/tests/connect_spare \
		--floorplan-check "$(CHECK_FLOORPLAN) --stage final --change-from $(LAYOUT_DIR)/6_final.def --placed $(LAYOUT_DIR)/3_place.def --used $(ECO3_USED)" \
		--scan-check "python3 tests/scan/scan_bench.py --models $(SCAN_MODELS) $(foreach model,$(wildcard rtl/macros/*.sv),--macro $(model)) --bench $(SCAN_BENCH) --used $(ECO3_USED)" \
		--spare-check "$(ECO3_SPARE_LIST)"

# release 1.4's placement with the used spares (red), the other spares (blue), revision bit 0's cells
# (green) and the changed nets' wires (orange) marked (runs/eco-3.png), and the register block's corner
ECO3_PICTURE = $${PYTHON_EXE:-python3} flow/spare_picture.py --def $(ECO3_LAYOUT)/6_final.def --used $(ECO3_USED) \
	--nets $(ECO3_LAYOUT)/eco_route_nets.txt --highlight 'u_registers.u_revision.g_bit[0].*' $(foreach lef,$(ECO_LEFS),--lef $(lef))

eco3-picture: $(ECO3_LAYOUT)/6_final.def flow/spare_picture.py
	$(ECO3_PICTURE) --out $(ECO3_LAYOUT)/eco3.png
	$(ECO3_PICTURE) --window 180,50,230,114.48 --out $(ECO3_LAYOUT)/eco3-registers.png

# the routed length of each changed net of release 1.4, by layer
.PHONY: eco3-lengths
eco3-lengths: $(ECO3_LAYOUT)/6_final.def flow/net_lengths.py
	python3 flow/net_lengths.py --def $< --nets $(ECO3_LAYOUT)/eco_route_nets.txt | tee $(ECO3_LAYOUT)/net_lengths.txt
