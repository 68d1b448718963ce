GATESYN ?= gatesyn
EQCHECK ?= eqcheck

MACROS := fakeram7_256x32 fakeregfile_64x64
SYNTH_EFFORT ?= high
SYNTH_SLVT_PRICE ?= 0.1
SYNTH_MARGIN ?= 0.05
# the derivative's lane and macro counts, which the netlist must hold exactly
SYNTH_CELL_OPTIONS ?=
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* FAx1_ASAP7*

# slow corner Liberty of every threshold voltage, macros last
LIB_DIR = $(realpath $(PLATFORM))/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# the synthesis log's line with the clock period that it mapped for, read by the grade's period check
SYNTH_CLOCK_LINE := \[FLOW-040\].* the clock of (?P<ps>[0-9.]+) ps

synth: $(SYNTH_NETLIST)

$(eval $(call STAMP_RULE,synth,tools/synth.tcl tools/tools.mk $(SDC_FUNC) $(DESIGN) $(RTL_FILES)))

# the last netlist is kept aside, so that a run that gives the same netlist keeps its date
$(SYNTH_NETLIST): $(call stamp,synth) $(PLATFORM)/grade.tcl
	rm -f $(BUILD)/synth.last.v
	if [ -f $@ ]; then cp -p $@ $(BUILD)/synth.last.v; fi
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	env PLATFORM_DIR=$(realpath $(PLATFORM)) GRADE_TCL=$(realpath $(PLATFORM))/grade.tcl \
		SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) LANES=$(LANES) \
		SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_MACROS="$(MACROS)" \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) SYNTH_MARGIN=$(SYNTH_MARGIN) \
		$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@# a constraint that synthesis could not apply is only a warning there
	@if grep -E '\[SDC-[0-9]+\]' $(SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi
	grep -E '\[(FLOW-040|PROOF-001)\]' $(SYNTH_DIR)/synth.log
	python3 flow/netlist_cells.py $@ $(SYNTH_CELL_OPTIONS) > $(SYNTH_DIR)/reports/units.txt || { cat $(SYNTH_DIR)/reports/units.txt; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/reports/units.txt
	$(call KEEP_DATE_IF_SAME,$@,$(BUILD)/synth.last.v)
	@# a netlist that kept its old date would stay older than the stamp, and be built again each time
	touch -r $@ $(call stamp,synth)

# Equivalence of a netlist with the RTL. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real build folder with its inputs one level down.
EQUIV_NAME ?= $(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
EQUIV_DIR = $(realpath $(BUILD))/equiv/$(EQUIV_NAME)
EQUIV_WALL_S ?= 3600
# free: an unknown of the RTL is one free value; dont_care: it may be any value that serves
EQUIV_GOLDEN_X ?= free

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 flow/strip_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(TOP) --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		grep Verdict $(EQUIV_DIR)/run.log; exit $$status

include tools/mutant_proof.mk
