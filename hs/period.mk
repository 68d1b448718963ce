# The grade's core period as each tool reads it, held to the grade's limits. The sources are:
#   timer      the grade's constraints of both modes, read by the timer on the grade's netlist
#   design     the clocks of the design JSON
#   cases      the clock header of every case of the grade's bench
#   synthesis  the clock line of the synthesis log, printed to 1 ps
#   bench      the four-state bench, whose 1 ps precision cannot hold half of 848.5 ps (named, not failed)
#   stages     the capture edge of the setup paths in the layout's stage reports
#   handoff    the hand-off constraints and those that the Liberty views were written with, read by the timer
#   views      the Liberty views, which carry no period (named, with their minimum period)
# CI runs the check after synthesis with timer, design, cases, synthesis and bench; the release run
# reads all of them. The locked bench is not a source, because sign-off passes +period_ns after its
# own default.
HS_PERIOD_SOURCES ?= all
HS_PERIOD_DIR ?= $(HS_WORK)/checks/period
HS_PERIOD_NETLIST ?= $(HS_NETLIST)
HS_PERIOD_STAGES ?= $(HS_WORK)/layout/reports/asap7/$(HS_TOP)/base
HS_PERIOD_HANDOFF ?= $(HS_WORK)/handoff
# the failing copy's period, the four-lane block's
HS_PERIOD_SLOW := 954.6

# SYNTH_CLOCK_LINE is the synthesis log's clock line as a regular expression, set with the synthesis rules.
HS_PERIOD_CHECK = python3 flow/check_period.py --limits signoff/$(HS_TOP).limits.toml --top $(HS_TOP) \
	--netlist $(HS_PERIOD_NETLIST) --liberty $(CHECK_LIBERTY) --work $(HS_PERIOD_DIR) \
	--design $(HS_DESIGN) --cases $(HS_CASES) --bench $(HS_SRC)/tb/ssc_xcheck_tb.sv \
	--synthesis-log $(HS_WORK)/synth/synth.log --synthesis-line '$(SYNTH_CLOCK_LINE)' \
	--stage-reports $(HS_PERIOD_STAGES) \
	--handoff-sdc func=$(HS_PERIOD_HANDOFF)/$(HS_TOP).func.sdc \
	--handoff-sdc shift=$(HS_PERIOD_HANDOFF)/$(HS_TOP).shift.sdc \
	--handoff-sdc func=$(HS_PERIOD_HANDOFF)/work/func.view.sdc \
	--views $(HS_PERIOD_HANDOFF)/$(HS_TOP)_ss_aged.lib $(HS_PERIOD_HANDOFF)/$(HS_TOP)_ff.lib

.PHONY: hs-period-check

# the grade's files, then a copy of its functional constraints at the four-lane period, where the
# timer's value must fail
hs-period-check: $(PLATFORM)/grade.tcl flow/check_period.py flow/check_period.tcl tests/checks/slow_period.py
	$(HS_PERIOD_CHECK) --sources "$(HS_PERIOD_SOURCES)" --sdc func=$(HS_SDC_FUNC) --sdc shift=$(HS_SDC_SHIFT)
	python3 tests/checks/slow_period.py --sdc $(HS_SDC_FUNC) --period $(HS_PERIOD_SLOW) \
		--out $(HS_PERIOD_DIR)/slow.func.sdc --log $(HS_PERIOD_DIR)/slow.log \
		-- $(HS_PERIOD_CHECK) --sources timer --sdc func=$(HS_PERIOD_DIR)/slow.func.sdc
