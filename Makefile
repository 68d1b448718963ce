TOP := mica_ssc
LANES ?= 4
THREADS ?= 4
BUILD := build
DESIGN := design.json
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
PLATFORM := $(BUILD)/platform/asap7

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC_FUNC := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SIGNOFF_CONFIG := signoff/$(TOP).toml
FLOW_CONFIG ?= flow/config.mk

# Stages depend on a content stamp of their committed sources instead of the sources' dates. The
# stamp is rewritten only when the content changes, so that a checkout or a touch starts nothing again.
STAMP_DIR := $(BUILD)/stamps
stamp = $(STAMP_DIR)/$(1).md5

define STAMP_RULE
$(STAMP_DIR)/$(1).md5: FORCE
	@mkdir -p $(STAMP_DIR)
	@md5sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "sources of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# A generated file that comes out the same keeps its old date, so that the stages after it stay.
KEEP_DATE_IF_SAME = if [ -f $(2) ] && cmp -s $(1) $(2); then touch -r $(2) $(1); fi

# the netlist or DEF that the early sign-off and the equivalence check read
EARLY_INPUT ?= $(SYNTH_NETLIST)
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: all grade synth equiv early cells ci clean

all: four-final l3-final hs-final

grade: $(PLATFORM)/grade.tcl

$(eval $(call STAMP_RULE,grade,flow/grade_change.py))

$(PLATFORM)/grade.tcl: $(call stamp,grade)
	python3 flow/grade_change.py --kit $(KIT) --out $(PLATFORM)

cells: $(SYNTH_NETLIST)
	python3 flow/netlist_cells.py $(SYNTH_NETLIST)

early: $(EARLY_INPUT) $(PLATFORM)/grade.tcl
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

include tools/tools.mk
-include tools/sim.mk

# layout stages
-include flow/layout.mk
-include tools/pnr.mk

# the project's own checks
-include flow/checks.mk
-include tools/scan.mk

# hand-off views, and the whole sign-off run
-include flow/handoff.mk
-include tools/handoff.mk
-include flow/signoff.mk

# release 1.2, an ECO on the routed database of release 1.1
-include eco/eco.mk
-include tools/eco.mk

# release 1.3, spare cells and a metal-programmable revision as an ECO on release 1.2
-include eco/revision/revision.mk
-include tools/revision.mk

# release 1.4, a metal-only ECO on release 1.3 from its spare cells
-include eco/level/level.mk
-include tools/level.mk
-include tools/l3.mk

# release 1.5, a three-lane derivative laid out from synthesis, with the rules of every block so laid out
-include flow/derivative.mk
-include l3/l3.mk

# release 1.6, a faster speed grade of the four-lane block laid out from synthesis
-include hs/hs.mk

# directed port and stream tests of the three blocks
-include tools/ports.mk

# release 1.7, the four-lane block laid out from synthesis
-include four/four.mk

# the checks of every landing; prints one line a check and 'N passed, N failed'
ci:
	python3 tests/ci.py

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/equiv $(PLATFORM)
