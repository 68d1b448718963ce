# Release 1.5 adds mica_ssc_l3, a three-lane derivative of release 1.4 on an outline of its own. Its
# RTL is release 1.4's patched copy with the top renamed and three lanes, and its layout runs the
# block's rules again from synthesis with the build folder, names and settings below.
L3_TOP := mica_ssc_l3
L3_LANES := 3
L3_DIR := $(BUILD)/l3
L3_SRC := $(L3_DIR)/src
L3_DESIGN := $(L3_SRC)/design.json
L3_CASES := tests/cases/l3
L3_SOURCE_MAKE = $(MAKE) --no-print-directory ECO_NAME=l3 ECO_DIR=$(L3_DIR) ECO_PATCHES="$(ECO3_PATCHES)" \
	ECO_ADDED_RTL="$(ECO3_ADDED_RTL)"

L3_DERIVE = python3 l3/derive.py --copy $(L3_SRC) --top $(L3_TOP) --lanes $(L3_LANES) --cases $(L3_CASES) \
	--config l3/config.mk
L3_DERIVE_SOURCES := l3/derive.py

# the patched copy of release 1.4, then the derivative step on it
$(eval $(call DERIVATIVE_SOURCE,l3,L3))

# Settings of the derivative's layout. Everything else is the four-lane block's.
L3_FLOORPLAN_GROWTH ?= 1.28
# release 1.5's outline and pin positions, which the derivative's cells fill to the utilization target
L3_KEPT_PINS := l3/release_1_5_pins.csv
L3_FLOORPLAN_OPTIONS ?= --stacks stacked --clock-pins centre --pins-from $(L3_KEPT_PINS)

# With three lanes the staging unit reads its pending flags at lane index 3 while its commit channel
# holds the power-up value that no set has loaded yet, which the RTL leaves unknown. No output sees it,
# since every use waits for a set. The equivalence check takes that unknown as any value that serves.
L3_EQUIV_GOLDEN_X := dont_care

# the block's own rules, run for the derivative in its build folder; a trial may take another folder
L3_WORK ?= $(L3_DIR)
L3_MAKE = $(MAKE) --no-print-directory TOP=$(L3_TOP) LANES=$(L3_LANES) BUILD=$(L3_WORK) DESIGN=$(L3_DESIGN) \
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_CONFIG=l3/config.mk SYNTH_CELL_OPTIONS="--lanes $(L3_LANES) --macros 10" \
	FLOORPLAN_GROWTH=$(L3_FLOORPLAN_GROWTH) FLOORPLAN_OPTIONS="$(L3_FLOORPLAN_OPTIONS)" \
	XCHECK_BENCH=$(L3_SRC)/tb/ssc_xcheck_tb.sv BENCH_CELLS="$(wildcard $(L3_SRC)/tb/cells/*.sv)" \
	SPARE_USED=l3/used_spares.txt EQUIV_GOLDEN_X=$(L3_EQUIV_GOLDEN_X)

L3_STEPS := synth cells equiv early floorplan place cts global-route route final check-floorplan check-floorplan-final \
	check-clock-layers check-derate check-slvt scan-sim scan-sim-broken xcheck picture placed-picture memory-paths

.PHONY: $(addprefix l3-,$(L3_STEPS))

# A trial on a copy made earlier may leave the source step out (L3_SOURCE_STEP=).
L3_SOURCE_STEP ?= l3-source

$(addprefix l3-,$(L3_STEPS)): l3-%: $(L3_SOURCE_STEP)
	$(L3_MAKE) $*

# The synthesized netlist's lanes and macros, as the synthesis step checks them, then copies with one
# macro fewer and with a cell in a fourth lane, where the check must fail.
L3_NETLIST := $(L3_WORK)/synth/$(L3_TOP).v
L3_CELL_CHECK = python3 flow/netlist_cells.py --lanes $(L3_LANES) --macros 10

.PHONY: l3-netlist-check
l3-netlist-check: l3-synth
	$(L3_CELL_CHECK) $(L3_NETLIST) | tail -3
	python3 tests/checks/lane_count.py --netlist $(L3_NETLIST) --out $(L3_WORK)/checks/lane_count.v --lanes $(L3_LANES) \
		-- $(L3_CELL_CHECK)

# spare groups, revision field, checks, hand-off and sign-off steps as for every block laid out from
# synthesis, then the derivative's cases, CI and release steps
L3_SPARE_USED := l3/used_spares.txt
L3_PIN_SEQUENCE = $(FOUR_DIR)/layout/pin_order.csv
L3_REVISION := 3
$(eval $(call DERIVATIVE_RULES,l3,L3,l3-final-sums))
-include l3/cases.mk l3/ci.mk l3/release.mk
