# Release 1.6 adds mica_ssc_hs, a faster speed grade of the four-lane block at 1178.496 MHz. Its RTL
# is release 1.4's patched copy with the top renamed, and its layout runs the block's rules again from
# synthesis with the build folder, names, constraints and settings below.
HS_TOP := mica_ssc_hs
HS_LANES := 4
HS_MACROS := 13
# the grade's core period, as the specification's limits give it (848.54 ps, rounded down)
HS_PERIOD_NS := 0.8485
HS_DIR := $(BUILD)/hs
HS_SRC := $(HS_DIR)/src
HS_DESIGN := $(HS_SRC)/design.json
HS_CASES := tests/cases/hs
HS_BENCH := hs/tb/ssc_tb.sv
HS_SDC_FUNC := constraints/$(HS_TOP).func.sdc
HS_SDC_SHIFT := constraints/$(HS_TOP).shift.sdc
# At the grade's period the level edges of consecutive blocks fall apart from the APB landings, so the grade's
# model patch moves three of the saturation run's exact landings into core epochs at the end of the run.
HS_PATCHES := $(ECO3_PATCHES) hs/1-model.patch
HS_SOURCE_MAKE = $(MAKE) --no-print-directory ECO_NAME=hs ECO_DIR=$(HS_DIR) ECO_PATCHES="$(HS_PATCHES)" \
	ECO_ADDED_RTL="$(ECO3_ADDED_RTL)"
HS_DERIVE = python3 l3/derive.py --copy $(HS_SRC) --top $(HS_TOP) --lanes $(HS_LANES) --cases $(HS_CASES) \
	--config hs/config.mk --period-ns $(HS_PERIOD_NS) --bench $(HS_BENCH) --sdc $(HS_SDC_FUNC)

HS_DERIVE_SOURCES := l3/derive.py hs/hs.mk

# the patched copy of release 1.4, then the grade's step on it
$(eval $(call DERIVATIVE_SOURCE,hs,HS))

# The grade's constraints are the four-lane block's with the grade's period and port budgets; the
# committed files must be what the generator gives.
HS_GRADE_SDC = python3 hs/grade_sdc.py --func constraints/$(TOP).func.sdc --shift constraints/$(TOP).shift.sdc \
	--out-func $(HS_SDC_FUNC) --out-shift $(HS_SDC_SHIFT)

.PHONY: hs-sdc-check
hs-sdc-check:
	$(HS_GRADE_SDC) --check

# Settings of the grade's layout. Everything else is the four-lane block's.
HS_FLOORPLAN_GROWTH ?= 1.28
# release 1.4's outline and pin positions, which the grade's cells fill to the utilization target
HS_KEPT_PINS := hs/release_1_4_pins.csv
HS_FLOORPLAN_OPTIONS ?= --pins-from $(HS_KEPT_PINS)

# the block's own rules, run for the grade in its build folder; a trial may take another folder
HS_WORK ?= $(HS_DIR)
HS_MAKE = $(MAKE) --no-print-directory TOP=$(HS_TOP) LANES=$(HS_LANES) BUILD=$(HS_WORK) DESIGN=$(HS_DESIGN) \
	SDC_FUNC=$(HS_SDC_FUNC) SDC_SHIFT=$(HS_SDC_SHIFT) FLOW_CONFIG=hs/config.mk \
	SYNTH_CELL_OPTIONS="--lanes $(HS_LANES) --macros $(HS_MACROS)" \
	FLOORPLAN_GROWTH=$(HS_FLOORPLAN_GROWTH) FLOORPLAN_OPTIONS="$(HS_FLOORPLAN_OPTIONS)" \
	XCHECK_BENCH=$(HS_SRC)/tb/ssc_xcheck_tb.sv BENCH_CELLS="$(wildcard $(HS_SRC)/tb/cells/*.sv)" \
	SPARE_USED=hs/used_spares.txt

HS_STEPS := synth cells equiv early floorplan place cts global-route route final check-floorplan check-floorplan-final \
	check-clock-layers check-derate check-slvt scan-sim scan-sim-broken xcheck picture placed-picture memory-paths

.PHONY: $(addprefix hs-,$(HS_STEPS))

# A trial on a copy made earlier may leave the source step out (HS_SOURCE_STEP=).
HS_SOURCE_STEP ?= hs-source

$(addprefix hs-,$(HS_STEPS)): hs-%: $(HS_SOURCE_STEP)
	$(HS_MAKE) $*

# The synthesized netlist's lanes and macros, as the synthesis step checks them, then copies with one
# macro fewer and with a cell in a fifth lane, where the check must fail.
HS_NETLIST := $(HS_WORK)/synth/$(HS_TOP).v
HS_CELL_CHECK = python3 flow/netlist_cells.py --lanes $(HS_LANES) --macros $(HS_MACROS)

.PHONY: hs-netlist-check
hs-netlist-check: hs-synth
	$(HS_CELL_CHECK) $(HS_NETLIST) | tail -3
	python3 tests/checks/lane_count.py --netlist $(HS_NETLIST) --out $(HS_WORK)/checks/lane_count.v --lanes $(HS_LANES) \
		-- $(HS_CELL_CHECK)

# spare groups, revision field, checks, hand-off and sign-off steps as for every block laid out from
# synthesis, then the grade's cases, period check, abstract check, CI and release steps
HS_SPARE_USED := hs/used_spares.txt
HS_PIN_SEQUENCE = $(FOUR_DIR)/layout/pin_order.csv
HS_REVISION := 3
$(eval $(call DERIVATIVE_RULES,hs,HS,hs-final-sums))
-include hs/cases.mk hs/period.mk hs/handoff.mk hs/ci.mk hs/release.mk

# Closure plan: release 1.4's routed netlist and parasitics timed with the grade's constraints, and
# the failing endpoints grouped by the units that they run between (runs/hs-1.rst).
HS_PATHS_DIR := $(HS_DIR)/paths
HS_PATHS_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
HS_PATHS_NETLIST ?= $(BUILD)/eco3/handoff/$(TOP).v
HS_PATHS_SPEF ?= $(BUILD)/eco3/handoff/$(TOP).spef
HS_PATHS_TOP ?= $(TOP)

.PHONY: hs-paths
hs-paths: $(PLATFORM)/grade.tcl flow/grade_paths.tcl flow/path_classes.py
	@mkdir -p $(HS_PATHS_DIR)
	env GRADE_TCL=$(realpath $(PLATFORM))/grade.tcl GRADE_PATHS_LIBERTY="$(HS_PATHS_LIBERTY)" \
		GRADE_PATHS_NETLIST=$(HS_PATHS_NETLIST) GRADE_PATHS_TOP=$(HS_PATHS_TOP) GRADE_PATHS_SDC=$(HS_SDC_FUNC) \
		GRADE_PATHS_SPEF=$(HS_PATHS_SPEF) GRADE_PATHS_COUNT=20000 \
		sta -no_init -no_splash -exit -threads $(THREADS) flow/grade_paths.tcl > $(HS_PATHS_DIR)/$(HS_PATHS_TOP).txt 2>&1
	python3 flow/path_classes.py $(HS_PATHS_DIR)/$(HS_PATHS_TOP).txt --depth 3 | tee $(HS_PATHS_DIR)/$(HS_PATHS_TOP).classes.txt

# Workload power of the grade against the four-lane block's, by class, with the share that the clock ratio
# alone explains (runs/hs-2.rst). Each run folder is a sign-off run with its power check.
HS_POWER_BASE_RUN ?= $(BUILD)/signoff/$(TOP)_four
HS_POWER_RUN ?= $(BUILD)/signoff/$(HS_TOP)
# the four-lane block's core period over the grade's, from the four-lane design
HS_BASE_DESIGN := design.json
HS_CLOCK_RATIO = $(shell python3 -c 'import json; clocks = json.load(open("$(HS_BASE_DESIGN)"))["clocks"]; \
	print(round(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk") / $(HS_PERIOD_NS), 4))')

.PHONY: hs-power-compare
hs-power-compare: flow/power_classes.py flow/power_compare.py
	@mkdir -p $(HS_DIR)/power
	python3 flow/power_classes.py --def $(BUILD)/four/layout/6_final.def --power $(HS_POWER_BASE_RUN) \
		$(foreach lef,$(POWER_LEFS),--lef $(lef)) > $(HS_DIR)/power/base.txt
	python3 flow/power_classes.py --def $(HS_WORK)/layout/6_final.def --power $(HS_POWER_RUN) \
		$(foreach lef,$(POWER_LEFS),--lef $(lef)) > $(HS_DIR)/power/grade.txt
	python3 flow/power_compare.py --base $(HS_DIR)/power/base.txt --grade $(HS_DIR)/power/grade.txt --ratio $(HS_CLOCK_RATIO)
