CHECK_DIR := $(BUILD)/checks
CHECK_LIB_DIR = $(PLATFORM)/lib/NLDM
CHECK_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(CHECK_LIB_DIR)/fakeram7_256x32.lib $(CHECK_LIB_DIR)/fakeregfile_64x64.lib
DERATE_NETLIST ?= $(BUILD)/layout/3_place.v
DERATE_MODES ?= func shift

# Spare cells that a change connected, one name a line. The floorplan check, the scan bench and the
# spare list accept exactly these and fail on any other spare that is chained or connected.
SPARE_USED ?=
CHECK_FLOORPLAN += $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: check-derate check-slvt

# Each mode's SDC is read from the top folder without GRADE_TCL, as sign-off reads it.
DERATE_CHECK = env -u GRADE_TCL DERATE_LIBERTY="$(CHECK_LIBERTY)" DERATE_NETLIST=$(DERATE_NETLIST) DERATE_TOP=$(TOP) \
	DERATE_SDC=$(1) DERATE_STORED=$(CHECK_DIR)/derate/$(2).sdc sta -no_init -no_splash -exit flow/check_derate.tcl

# every mode, then a copy of the functional SDC without the aging term, where it must fail
check-derate: $(DERATE_NETLIST) $(PLATFORM)/grade.tcl flow/check_derate.tcl tests/checks/no_aging_derate.py
	@mkdir -p $(CHECK_DIR)/derate
	@for mode in $(DERATE_MODES); do \
		$(call DERATE_CHECK,$(patsubst %.func.sdc,%,$(SDC_FUNC)).$$mode.sdc,$$mode) > $(CHECK_DIR)/derate/$$mode.log 2>&1; status=$$?; \
		grep -E '^(ok|FAIL|derate check)' $(CHECK_DIR)/derate/$$mode.log; \
		grep -q '^derate check: passed' $(CHECK_DIR)/derate/$$mode.log && [ $$status -eq 0 ] \
			|| { tail -5 $(CHECK_DIR)/derate/$$mode.log; exit 1; }; \
	done
	@echo "derate check on a copy of $(SDC_FUNC) without the aging term"
	@python3 tests/checks/no_aging_derate.py --sdc $(SDC_FUNC) --out $(CHECK_DIR)/derate/no_aging.func.sdc \
		--log $(CHECK_DIR)/derate/no_aging.log -- $(call DERATE_CHECK,$(CHECK_DIR)/derate/no_aging.func.sdc,no_aging)

SLVT_LIMIT_PCT ?= 25
NETLIST ?= $(BUILD)/layout/3_place.v

# the share on NETLIST, then on a copy with RVT cells turned SLVT until just above the limit, where it must fail
check-slvt: $(NETLIST) flow/netlist_cells.py tests/checks/slvt_heavy.py
	python3 flow/netlist_cells.py $(NETLIST) --max-slvt-pct $(SLVT_LIMIT_PCT)
	python3 tests/checks/slvt_heavy.py --netlist $(NETLIST) --out $(CHECK_DIR)/slvt/heavy.v --pct $(SLVT_LIMIT_PCT) \
		-- python3 flow/netlist_cells.py --max-slvt-pct $(SLVT_LIMIT_PCT)

# Cells, cell area and workload power by class, from the instance power table of a sign-off run
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeregfile_64x64.lef

.PHONY: power-classes
power-classes:
	python3 flow/power_classes.py --def $(LAYOUT_DIR)/6_final.def --power $(POWER_RUN) $(foreach lef,$(POWER_LEFS),--lef $(lef))
