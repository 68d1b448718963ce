# The four-lane block of release 1.7 is laid out from synthesis of release 1.4's patched copy, on release
# 1.4's outline and pin positions, in a build folder of its own. Route-5 and the ECO layouts of releases
# 1.2 to 1.4 are no longer built (README, Earlier releases).
FOUR_TOP := mica_ssc
FOUR_LANES := 4
FOUR_MACROS := 13
FOUR_DIR := $(BUILD)/four
FOUR_SRC := $(ECO3_DIR)/src
FOUR_DESIGN := $(FOUR_SRC)/design.json
FOUR_KEPT_PINS := hs/release_1_4_pins.csv
FOUR_FLOORPLAN_GROWTH ?= 1.28
FOUR_FLOORPLAN_OPTIONS ?= --pins-from $(FOUR_KEPT_PINS)

.PHONY: four-source

four-source: eco3-source

# the block's own rules, run in its build folder; a trial may take another folder
FOUR_WORK ?= $(FOUR_DIR)
FOUR_MAKE = $(MAKE) --no-print-directory TOP=$(FOUR_TOP) LANES=$(FOUR_LANES) BUILD=$(FOUR_WORK) DESIGN=$(FOUR_DESIGN) \
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_CONFIG=four/config.mk \
	SYNTH_CELL_OPTIONS="--lanes $(FOUR_LANES) --macros $(FOUR_MACROS)" \
	FLOORPLAN_GROWTH=$(FOUR_FLOORPLAN_GROWTH) FLOORPLAN_OPTIONS="$(FOUR_FLOORPLAN_OPTIONS)" \
	XCHECK_BENCH=$(FOUR_SRC)/tb/ssc_xcheck_tb.sv BENCH_CELLS="$(wildcard $(FOUR_SRC)/tb/cells/*.sv)" \
	SPARE_USED=four/used_spares.txt

FOUR_STEPS := synth cells equiv early floorplan place cts global-route route final check-floorplan check-floorplan-final \
	check-clock-layers check-derate check-slvt scan-sim scan-sim-broken xcheck xcheck-broken picture placed-picture memory-paths

.PHONY: $(addprefix four-,$(FOUR_STEPS))

# A trial on a copy made earlier may leave the source step out (FOUR_SOURCE_STEP=).
FOUR_SOURCE_STEP ?= four-source

$(addprefix four-,$(FOUR_STEPS)): four-%: $(FOUR_SOURCE_STEP)
	$(FOUR_MAKE) $*

# spare groups, revision field, checks, hand-off and sign-off steps as for every block laid out from
# synthesis
FOUR_SPARE_USED := four/used_spares.txt
# route-5's configuration keeps the block's own name, so this layout's has a name of its own
FOUR_SIGNOFF_CONFIG := signoff/mica_ssc_four.toml
FOUR_REVISION := 3
$(eval $(call DERIVATIVE_RULES,four,FOUR,four-final-sums))
-include four/release.mk
