# Release 1.3 is an ECO on release 1.2's routed layout: spare cell groups in the base layers, and the
# revision field of ID made metal-programmable. Release 1.2's rules run again with these settings,
# on a copy and build folder of their own, and new cells and nets take the prefix eco2_.
ECO2_DIR := $(BUILD)/eco2
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_PATCHES := eco/1-rtl.patch eco/2-model.patch eco/3-bench.patch eco/revision/1-rtl.patch
# RTL files that the revision patch adds
ECO2_ADDED_RTL := $(filter-out $(RTL_FILES),$(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' eco/revision/1-rtl.patch))
ECO2_SETTINGS = ECO_NAME=eco2 ECO_DIR=$(ECO2_DIR) ECO_PATCHES="$(ECO2_PATCHES)" ECO_ADDED_RTL="$(ECO2_ADDED_RTL)" \
	ECO_BASE_NETLIST=$(BUILD)/eco/synth/$(TOP).v ECO_BASE=$(BUILD)/eco/layout ECO_CHANGED=eco/revision/changed_registers.txt \
	ECO_PREFIX=eco2_ ECO_CARRY='u_registers.u_revision.*' ECO_FENCES=$(ECO2_FENCE) ECO_VARIANT=eco2 ECO_SIGNOFF_CONFIG=signoff/$(TOP)_eco2.toml \
	ECO_PLACE_START=$(abspath $(ECO2_LAYOUT))/spared.odb \
	ECO_EXTRA_NETS=$(ECO2_LAYOUT)/spare_nets.txt ECO_EXTRA_CELLS=$(ECO2_LAYOUT)/spare_cells.txt
# The register block's cells of the patch stay in the part of its fence around the read data
# registers, so that the held wires that they can cross are known before placement.
ECO2_FENCE := control=176.0,106.65,200.0,113.4
ECO2_MAKE = $(MAKE) --no-print-directory $(ECO2_SETTINGS)

.PHONY: eco2-source eco2-base eco2-patch eco2-plan eco2-final

eco2-source:
	$(ECO2_MAKE) eco-source

# Release 1.2's netlist and layout must be those of its release run before the ECO starts on them.
eco2-base: $(BUILD)/eco/layout/6_final.gds
	md5sum -c eco/revision/base.md5

eco2-patch: eco2-base
	$(ECO2_MAKE) $(ECO2_DIR)/patch.tcl

# spare groups on a grid over release 1.2's layout, in free sites away from its signal wires
ECO2_SPARE_PLAN := $(ECO2_LAYOUT)/spare_plan.tcl

eco2-plan: $(ECO2_SPARE_PLAN)

$(ECO2_SPARE_PLAN): $(BUILD)/eco/layout/6_final.def flow/spare_plan.py flow/netlist.py
	mkdir -p $(ECO2_LAYOUT)
	python3 flow/spare_plan.py --def $(BUILD)/eco/layout/6_final.def $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
		--floorplan $(LAYOUT_DIR)/floorplan.json --tcl $@.tmp --report $(ECO2_LAYOUT)/spare_plan.txt
	mv $@.tmp $@

# the bounds of the frozen figures, term by term, from the patch, the spare plan and release 1.2's
# layout (signoff/mica_ssc_eco2.toml holds them)
.PHONY: eco2-bounds
eco2-bounds: eco2-patch $(ECO2_SPARE_PLAN)
	python3 flow/eco_bounds.py --def $(BUILD)/eco/layout/6_final.def $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
		--patch $(ECO2_DIR)/patch.tcl --changed eco/revision/changed_registers.txt --spares $(ECO2_SPARE_PLAN) \
		--prefix eco2_ --fence control | tee $(ECO2_DIR)/bounds.txt

eco2-final: eco2-base $(ECO2_LAYOUT)/spared.odb
	$(ECO2_MAKE) eco-final

# The sign-off steps of release 1.3 take its layout as built.
ECO2_SIGNOFF_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_AS_BUILT = $(foreach file,$(ECO2_DIR)/synth/$(TOP).v $(ECO2_DIR)/src/design.json $(ECO2_LAYOUT)/6_final.def \
	$(ECO2_LAYOUT)/6_final.v $(ECO2_LAYOUT)/6_final.gds $(ECO2_LAYOUT)/scan_chains_final.txt,-o $(file))
ECO2_CHECKS ?= eco2-check-spares eco2-check-revision eco2-trial eco2-mutants

# the spare list of release 1.3's layout, then a copy without the group that serves the farthest
# cell, where the reach check must fail
ECO2_SPARE_LIST = python3 flow/spare_list.py $(foreach lef,$(ECO_LEFS),--lef $(lef)) --floorplan $(LAYOUT_DIR)/floorplan.json \
	$(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: eco2-check-spares eco2-mutants eco2-handoff

$(ECO2_LAYOUT)/spares.txt: $(ECO2_LAYOUT)/6_final.def flow/spare_list.py flow/netlist.py $(SPARE_USED)
	$(ECO2_SPARE_LIST) --def $< --out $@.tmp
	mv $@.tmp $@

eco2-check-spares: $(ECO2_LAYOUT)/spares.txt
	python3 tests/layout/drop_spare_group.py --def $(ECO2_LAYOUT)/6_final.def --out $(ECO2_LAYOUT)/tests/drop_spare_group.def \
		-- $(ECO2_SPARE_LIST) --out $(ECO2_LAYOUT)/tests/drop_spare_group.txt

# The revision patch's own mutant draw, and its mutants on the lines that the patch changes. A copy
# of the draw's table with one of those mutants marked as a survivor must fail.
ECO2_MUTANTS_DIR := $(BUILD)/signoff/eco2-revision-mutants

eco2-mutants: eco2-source
	signoff run signoff/$(TOP)_eco2_revision.toml --only design,bench,mutants -j 4 --out $(ECO2_MUTANTS_DIR) \
		> $(ECO2_DIR)/revision_mutants.log 2>&1 || { tail -30 $(ECO2_DIR)/revision_mutants.log; exit 1; }
	grep -E '^(PASS|FAIL) +mutants|survivor|^SIGNOFF' $(ECO2_DIR)/revision_mutants.log
	python3 tests/checks/patch_mutants.py --mutants $(ECO2_MUTANTS_DIR)/mutants/mutants.csv --patch eco/revision/1-rtl.patch
	python3 tests/checks/survivor_on_patch.py --mutants $(ECO2_MUTANTS_DIR)/mutants/mutants.csv --patch eco/revision/1-rtl.patch \
		--out $(ECO2_DIR)/tests/mutants_survivor.csv -- python3 tests/checks/patch_mutants.py --patch eco/revision/1-rtl.patch

# the hand-off of release 1.3's layout, with its spare list
eco2-handoff: $(ECO2_LAYOUT)/spares.txt
	$(ECO2_MAKE) eco-handoff-step HANDOFF_SPARES=$(abspath $(ECO2_LAYOUT))/spares.txt

# one of release 1.2's ECO checks (CHECK=name) on release 1.3's layout
.PHONY: eco2-step
eco2-step:
	$(ECO2_MAKE) eco-check-step CHECK=$(CHECK)

# The revision structure and the metal-only trial. The trial is recorded and not released.

ECO2_TRIAL_DIR := $(ECO2_DIR)/trial
REVISION_CHECK = python3 flow/check_revision.py $(foreach lef,$(ECO_LEFS),--lef $(lef))

.PHONY: eco2-check-revision eco2-trial eco2-trial-check eco2-trial-frozen

# the revision structure of release 1.3's layout, then a copy with bit 0 folded to a tie of its
# own, where it must fail
eco2-check-revision: $(ECO2_LAYOUT)/6_final.def flow/check_revision.py flow/netlist.py tests/layout/fold_revision_bit.py
	$(REVISION_CHECK) --def $(ECO2_LAYOUT)/6_final.def --revision 2
	python3 tests/layout/fold_revision_bit.py --def $(ECO2_LAYOUT)/6_final.def \
		--out $(ECO2_LAYOUT)/tests/fold_revision_bit.def --bit 0 -- $(REVISION_CHECK) --revision 2

# bit 0 moved to its twin on a copy of release 1.3's layout (routed in part B)
eco2-trial-check: $(ECO2_TRIAL_DIR)/trial.def flow/check_revision.py
	$(REVISION_CHECK) --def $(ECO2_TRIAL_DIR)/trial.def --revision 3

# no cell added, moved or removed against release 1.3's layout
eco2-trial-frozen: $(ECO2_TRIAL_DIR)/trial.def $(ECO2_LAYOUT)/6_final.def signoff/$(TOP)_eco2_trial.toml
	signoff run signoff/$(TOP)_eco2_trial.toml --only frozen --out $(ECO2_TRIAL_DIR)/signoff -v \
		> $(ECO2_TRIAL_DIR)/signoff.log 2>&1 || { tail -20 $(ECO2_TRIAL_DIR)/signoff.log; exit 1; }
	grep -E '^(PASS|FAIL|ERROR) +frozen|base_layers|^figures' $(ECO2_TRIAL_DIR)/signoff.log

eco2-trial: eco2-trial-check eco2-trial-sim eco2-trial-frozen


# release 1.3's placement with the spare groups (blue), the revision module's cells (green) and the
# patch's other cells (red) marked (runs/eco-2.png)
.PHONY: eco2-picture
eco2-picture: $(ECO2_LAYOUT)/eco2.png

$(ECO2_LAYOUT)/eco2.png: $(ECO2_LAYOUT)/6_final.def flow/eco_picture.py
	$${PYTHON_EXE:-python3} flow/eco_picture.py --def $(ECO2_LAYOUT)/6_final.def --cells $(ECO2_LAYOUT)/eco_cells_repaired.txt \
		--spares $(ECO2_LAYOUT)/spare_cells.txt --highlight 'u_registers.u_revision.*' \
		$(foreach lef,$(ECO_LEFS),--lef $(lef)) --out $@
