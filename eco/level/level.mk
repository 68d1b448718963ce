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

eco3-final: eco3-base $(ECO3_LAYOUT)/eco_patched.def
	$(ECO3_MAKE) eco-final

# the bounds of the frozen figures, term by term, from the change and release 1.3's layout
# (signoff/mica_ssc_eco3.toml holds them)
.PHONY: eco3-bounds
eco3-bounds: $(ECO3_LAYOUT)/eco_patched.def flow/spare_bounds.py eco/level/scan_hold.txt
	python3 flow/spare_bounds.py --def $(ECO2_LAYOUT)/6_final.def --patched $< $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
		$(foreach lib,$(ECO_SLOW_LIBS),--liberty $(lib)) --nets $(ECO3_LAYOUT)/eco_nets.txt --cells $(ECO3_LAYOUT)/eco_cells.txt \
		--hold eco/level/scan_hold.txt --slew $$(($(ECO_SLEW_LIMIT) - $(ECO_SLEW_MARGIN))) | tee $(ECO3_DIR)/bounds.txt
