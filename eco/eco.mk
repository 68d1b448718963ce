# Release 1.2 is an ECO on the routed database of release 1.1. The RTL, model and test changes are
# patches, applied here to a copy, so that the sources of release 1.1 still build its layout. Every
# ECO_ setting may be given on the command line, and release 1.3 (eco/revision) runs these rules
# again so, on release 1.2's layout.
ECO_NAME ?= eco
ECO_DIR ?= $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES ?= eco/1-rtl.patch eco/2-model.patch eco/3-bench.patch
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard rtl/macros/* tb/*.sv tb/cells/* model/*.py)) \
	$(sort $(shell find tests/cases -type f)) $(DESIGN)
ECO_DESIGN = $(ECO_SRC)/design.json
# RTL files that the patches add, read after the release's
ECO_ADDED_RTL ?=
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES) $(ECO_ADDED_RTL))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-source

eco-source: $(ECO_DESIGN)

$(eval $(call STAMP_RULE,$(ECO_NAME)-source,$(ECO_PATCHES) $(ECO_SOURCES) eco/eco_design.py eco/eco.mk))

# a patch that does not apply in full fails the build
$(ECO_DESIGN): $(call stamp,$(ECO_NAME)-source)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
			|| { echo "$$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	python3 eco/eco_design.py $(DESIGN) --copy $(ECO_SRC) $(foreach file,$(ECO_ADDED_RTL),--add $(file)) --out $@

# The patch: registers that the change adds or alters, and the cones that drive them, from the
# netlist of the patched RTL
ECO_PATCH = $(ECO_DIR)/patch.tcl
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
# the netlist and layout that the ECO starts from, the registers whose function it changes, the prefix
# of its new names, and cells that it copies with their own names
ECO_BASE_NETLIST ?= $(SYNTH_NETLIST)
ECO_BASE ?= $(LAYOUT_DIR)
ECO_CHANGED ?= eco/changed_registers.txt
ECO_PREFIX ?= eco1_
ECO_CARRY ?=
# parts of fences that take the new cells, NAME=X0,Y0,X1,Y1 in um
ECO_FENCES ?=

$(ECO_PATCH): $(ECO_SYNTH_NETLIST) $(ECO_BASE_NETLIST) $(ECO_CHANGED) flow/eco_patch.py flow/netlist.py
	python3 flow/eco_patch.py --old $(ECO_BASE_NETLIST) --new $(ECO_SYNTH_NETLIST) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
		--floorplan $(LAYOUT_DIR)/floorplan.json --prefix $(ECO_PREFIX) $(foreach pattern,$(ECO_CARRY),--carry '$(pattern)') $(foreach fence,$(ECO_FENCES),--fence $(fence)) \
		--changed $(ECO_CHANGED) --out $@ | tee $(ECO_DIR)/patch.txt

ECO_LAYOUT = $(ECO_DIR)/layout
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_FILL_WINDOW_UM ?= 5
ECO_REPAIR_FILL_WINDOW_UM ?= 2
ECO_LIB_DIR = $(PLATFORM)/lib/NLDM
ECO_MEMORY_LIBS = $(ECO_LIB_DIR)/fakeram7_256x32.lib $(ECO_LIB_DIR)/fakeregfile_64x64.lib
ECO_SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(ECO_MEMORY_LIBS)
ECO_FAST_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)) $(ECO_MEMORY_LIBS)
ECO_SLEW_LIMIT ?= 60
ECO_SLEW_MARGIN ?= 10
# the platform's bars on cells, as in the layout of the release
ECO_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
ECO_SETUP_MARGIN ?= 40
ECO_HOLD_MARGIN ?= 10
ECO_ROUTE_FROM ?= eco_repaired
ECO_VARIANT ?= eco1
ECO_ROUTE_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS)

# The project's own checks of the ECO layout: its DEF, netlist and chain list, and the patched RTL
ECO_FINAL_DEF = $(ECO_LAYOUT)/6_final.def
ECO_FINAL_NETLIST = $(ECO_LAYOUT)/6_final.v
ECO_CHAINS = $(ECO_LAYOUT)/scan_chains_final.txt

.PHONY: eco-check-floorplan eco-check-clock-layers eco-checks

# The utilization targets hold for the placed design, so the ECO layout is held to them as route-5's
# placed design with the cell area that the ECO added and removed.
ECO_CHECK_FLOORPLAN = $(CHECK_FLOORPLAN) --chains $(ECO_CHAINS) --stage final \
	--change-from $(LAYOUT_DIR)/6_final.def --placed $(LAYOUT_DIR)/3_place.def

# the ECO layout, then a copy with 1,000 more registers, where it must fail
eco-check-floorplan: $(ECO_FINAL_DEF)
	$(ECO_CHECK_FLOORPLAN) --def $(ECO_FINAL_DEF)
	python3 tests/layout/extra_cells.py --def $(ECO_FINAL_DEF) --out $(ECO_LAYOUT)/tests/extra_cells.def \
		-- $(ECO_CHECK_FLOORPLAN)

eco-check-clock-layers: $(ECO_FINAL_DEF)
	$(CHECK_CLOCK_LAYERS) --def $(ECO_FINAL_DEF) --report $(ECO_LAYOUT)/reports/clock_layers.txt
	python3 tests/layout/clock_trunk_on_m4.py --def $(ECO_FINAL_DEF) --out $(ECO_LAYOUT)/tests/clock_trunk_on_m4.def \
		-- $(CHECK_CLOCK_LAYERS)

# the checks of the release's sign-off target, each with the ECO's files in place of route-5's
ECO_CHECK_SETTINGS = NETLIST=$(ECO_FINAL_NETLIST) DERATE_NETLIST=$(ECO_FINAL_NETLIST) SCAN_NETLIST=$(ECO_FINAL_NETLIST) \
	SCAN_CHAIN_LIST=$(ECO_CHAINS) SCAN_DIR=$(ECO_DIR)/checks/scan CHECK_DIR=$(ECO_DIR)/checks \
	RTL_FILES="$(ECO_RTL_FILES)" SIM_DIR=$(ECO_DIR)/tb
ECO_HANDOFF_SETTINGS = HANDOFF_DEF=$(ECO_FINAL_DEF) HANDOFF_DIR=$(ECO_DIR)/handoff
ECO_SIGNOFF_CONFIG ?= signoff/$(TOP)_eco1.toml
ECO_CHECKS ?= eco-check-floorplan eco-check-clock-layers check-derate check-slvt scan-sim xcheck

# One check (CHECK=name) or the hand-off, in the sign-off target, with the ECO's files in place of
# route-5's and every layout taken as built. The patched copy's cell models serve the simulations.
.PHONY: eco-check-step eco-handoff-step
eco-check-step:
	$(MAKE) --no-print-directory $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO_CHECK_SETTINGS) \
		BENCH_CELLS="$(wildcard $(ECO_SRC)/tb/cells/*.sv)" $(CHECK)

eco-handoff-step:
	$(MAKE) --no-print-directory $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO_HANDOFF_SETTINGS) handoff

# the test patch's vectors against what the patched model generates
.PHONY: eco-cases-check
eco-cases-check: $(ECO_DESIGN)
	python3 $(ECO_SRC)/model/make_cases.py --check

# the ECO layout's placement with the new cells marked (runs/eco-1.png)
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/eco.png

$(ECO_LAYOUT)/eco.png: $(ECO_FINAL_DEF) flow/eco_picture.py
	$${PYTHON_EXE:-python3} flow/eco_picture.py --def $(ECO_FINAL_DEF) --cells $(ECO_LAYOUT)/eco_cells_repaired.txt \
		$(foreach lef,$(ECO_LEFS),--lef $(lef)) --out $@
