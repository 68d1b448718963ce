HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_PLACETEST := $(HANDOFF_DIR)/placetest
HANDOFF_THREADS ?= 4

# the routed layout that the views are made from; its netlist and GDS lie beside it
HANDOFF_DEF ?= $(LAYOUT_DIR)/6_final.def
HANDOFF_NETLIST ?= $(HANDOFF_DEF:.def=.v)
HANDOFF_GDS ?= $(HANDOFF_DEF:.def=.gds)
HANDOFF_PIN_ORDER ?= $(LAYOUT_DIR)/pin_order.csv

# The views follow the layout's content. make signoff holds the layout files as built (make -o), and
# their dates then count for nothing, so a date rule would keep the views of an older layout. Each
# hand-off folder has a stamp of its own, because make signoff runs the hand-offs of two layouts at once.
HANDOFF_STAMP := $(subst /,-,$(patsubst $(BUILD)/%,%,$(HANDOFF_DIR)))-layout
$(eval $(call STAMP_RULE,$(HANDOFF_STAMP),$(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_PIN_ORDER)))
HANDOFF_LAYOUT = $(call stamp,$(HANDOFF_STAMP))

# the constraints that the layout was made with (the derivative reads the four-lane block's)
HANDOFF_SDC_STEM := $(SDC_FUNC:%.func.sdc=%)

# OpenROAD writes the LEF and Liberty views unless the tool settings name another program
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_VIEW_TOOL ?= $(HANDOFF_OPENROAD)

# cell Liberty of one corner ($(1): SS or FF) in every threshold voltage, then the memories; the
# sequential cells from the copies below
HANDOFF_LIB_DIR = $(PLATFORM)/lib/NLDM
HANDOFF_SEQUENTIAL_DIR = $(HANDOFF_WORK)/liberty
HANDOFF_CORNER_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
	$(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group)) $(HANDOFF_SEQUENTIAL_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(foreach macro,$(MACROS),$(HANDOFF_LIB_DIR)/$(macro).lib)

HANDOFF_SPEF := $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_SS_LIB := $(HANDOFF_DIR)/$(TOP)_ss_aged.lib
HANDOFF_FF_LIB := $(HANDOFF_DIR)/$(TOP)_ff.lib
HANDOFF_SDCS := $(foreach mode,func shift,$(HANDOFF_DIR)/$(TOP).$(mode).sdc)
HANDOFF_COPIES := $(foreach name,$(TOP).gds $(TOP).v pin_order.csv grade.tcl grade_change.py,$(HANDOFF_DIR)/$(name))
HANDOFF_CHECKS := $(foreach run,func.SS func.FF shift.SS,$(HANDOFF_WORK)/check.$(run).txt)

HANDOFF_ENV = env HANDOFF_TOP=$(TOP) HANDOFF_LEFS="$(abspath $(LAYOUT_LEFS))" \
	HANDOFF_LIBERTY_SS="$(abspath $(call HANDOFF_CORNER_LIBS,SS))" HANDOFF_LIBERTY_FF="$(abspath $(call HANDOFF_CORNER_LIBS,FF))" \
	HANDOFF_DEF=$(abspath $(HANDOFF_DEF)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF))

# session $(1) of flow/handoff.tcl by program $(2), logged to $(3), with the settings $(4); the target is
# removed if it fails
HANDOFF_SESSION = @echo "handoff: $(1) $(notdir $@), log $(3)"; \
	$(HANDOFF_ENV) HANDOFF_STEP=$(1) $(4) $(2) flow/handoff.tcl > $(3) 2>&1 \
	|| { grep -E '^\[ERROR|^Error' $(3) || tail -20 $(3); rm -f $@; exit 1; }

.PHONY: handoff handoff-placetest handoff-picture
.PRECIOUS: $(HANDOFF_WORK)/%.references

handoff: $(HANDOFF_DIR)/manifest.txt

handoff-placetest: $(HANDOFF_PLACETEST)/placetest.log

# With SE held high, as in scan shift, OpenSTA passes no rising edge through the kit's clock gate:
# the condition on one falling arc then switches the rising arc off, and the lane registers go
# untimed. The copies drop that condition, as sign-off's own copies do.
$(HANDOFF_SEQUENTIAL_DIR)/%.lib: $(HANDOFF_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d;}' $< > $@
	@condition='when : "(ENA) + (!ENA \* SE)"'; \
	if [ $$(grep -c "$$condition" $<) -eq $$(grep -c "$$condition" $@) ] || grep -A1 'combinational_fall;' $@ | grep -q "$$condition"; then \
		echo "$@: the clock gate's condition was not found or not removed"; rm -f $@; exit 1; fi

# One set of RC rules serves every corner, so one extraction serves SS and FF.
$(HANDOFF_SPEF): $(HANDOFF_LAYOUT) flow/handoff.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call HANDOFF_SESSION,parasitics,$(HANDOFF_OPENROAD),$(HANDOFF_WORK)/parasitics.log,HANDOFF_CORNERS= \
		HANDOFF_SET_RC=$(PLATFORM)/setRC.tcl HANDOFF_RC_RULES=$(PLATFORM)/rcx_patterns.rules)

# each mode's constraints read as sign-off reads them, with both corners loaded
$(HANDOFF_WORK)/%.references: $(HANDOFF_SDC_STEM).%.sdc $(HANDOFF_SPEF) $(PLATFORM)/grade.tcl flow/handoff.tcl \
		$(call HANDOFF_CORNER_LIBS,SS) $(call HANDOFF_CORNER_LIBS,FF)
	$(call HANDOFF_SESSION,reference,$(HANDOFF_OPENROAD),$(HANDOFF_WORK)/reference.$*.log,HANDOFF_CORNERS="SS FF" \
		HANDOFF_SDC=$< HANDOFF_REFERENCES=$@)
	cat $@

$(HANDOFF_DIR)/$(TOP).%.sdc: $(HANDOFF_SDC_STEM).%.sdc $(HANDOFF_WORK)/%.references $(PLATFORM)/grade.tcl flow/handoff_sdc.py
	python3 flow/handoff_sdc.py --sdc $< --grade $(PLATFORM)/grade.tcl --references $(HANDOFF_WORK)/$*.references --out $@

# The timing views leave out set_driving_cell, which would add the input buffer's delay to every arc
# from the clock pins.
$(HANDOFF_WORK)/func.view.sdc: $(SDC_FUNC) $(HANDOFF_WORK)/func.references $(PLATFORM)/grade.tcl flow/handoff_sdc.py
	python3 flow/handoff_sdc.py --sdc $< --grade $(PLATFORM)/grade.tcl --references $(HANDOFF_WORK)/func.references \
		--without-driving-cell --out $@

# The timing-model writer's views, one corner a session, so that neither view takes the other's clock
# to output. The delivered views are these with the terms that the writer leaves out (flow/view_arcs.py).
HANDOFF_WRITER_DIR := $(HANDOFF_WORK)/writer
HANDOFF_WRITER_LIB_SS := $(HANDOFF_WRITER_DIR)/$(notdir $(HANDOFF_SS_LIB))
HANDOFF_WRITER_LIB_FF := $(HANDOFF_WRITER_DIR)/$(notdir $(HANDOFF_FF_LIB))

$(HANDOFF_WRITER_LIB_SS) $(HANDOFF_LEF) &: $(HANDOFF_SPEF) $(HANDOFF_WORK)/func.view.sdc flow/handoff.tcl $(call HANDOFF_CORNER_LIBS,SS)
	mkdir -p $(HANDOFF_WRITER_DIR)
	$(call HANDOFF_SESSION,view,$(HANDOFF_VIEW_TOOL),$(HANDOFF_WORK)/view.SS.log,HANDOFF_CORNERS=SS \
		HANDOFF_SDC=$(HANDOFF_WORK)/func.view.sdc HANDOFF_LIBRARY=$(TOP)_ss_aged HANDOFF_LIBERTY_OUT=$(HANDOFF_WRITER_LIB_SS) \
		HANDOFF_LEF_OUT=$(HANDOFF_LEF))

$(HANDOFF_WRITER_LIB_FF): $(HANDOFF_SPEF) $(HANDOFF_WORK)/func.view.sdc flow/handoff.tcl $(call HANDOFF_CORNER_LIBS,FF)
	mkdir -p $(HANDOFF_WRITER_DIR)
	$(call HANDOFF_SESSION,view,$(HANDOFF_VIEW_TOOL),$(HANDOFF_WORK)/view.FF.log,HANDOFF_CORNERS=FF \
		HANDOFF_SDC=$(HANDOFF_WORK)/func.view.sdc HANDOFF_LIBRARY=$(TOP)_ff HANDOFF_LIBERTY_OUT=$(HANDOFF_WRITER_LIB_FF))

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_NETLIST) $@

$(HANDOFF_DIR)/pin_order.csv: $(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_PIN_ORDER) $@

$(HANDOFF_DIR)/grade.tcl: $(PLATFORM)/grade.tcl
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/grade_change.py: flow/grade_change.py
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# the delivered netlist, constraints and parasitics, by mode and corner (check.MODE.CORNER.txt)
HANDOFF_MODE_OF = $(word 1,$(subst ., ,$(1)))
HANDOFF_CORNER_OF = $(word 2,$(subst ., ,$(1)))
$(HANDOFF_WORK)/check.%.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SDCS) $(HANDOFF_SPEF) flow/handoff_check.tcl \
		$(call HANDOFF_CORNER_LIBS,SS) $(call HANDOFF_CORNER_LIBS,FF)
	@echo "handoff: check $*, log $(HANDOFF_WORK)/check.$*.log"
	@env HANDOFF_TOP=$(TOP) HANDOFF_LEFS="$(abspath $(LAYOUT_LEFS))" HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP).v) \
		HANDOFF_LIBERTY="$(abspath $(call HANDOFF_CORNER_LIBS,$(call HANDOFF_CORNER_OF,$*)))" \
		HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/$(TOP).$(call HANDOFF_MODE_OF,$*).sdc) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
		HANDOFF_MODE=$(call HANDOFF_MODE_OF,$*) HANDOFF_CORNER=$(call HANDOFF_CORNER_OF,$*) HANDOFF_REPORT=$(abspath $@) \
		$(HANDOFF_OPENROAD) flow/handoff_check.tcl > $(HANDOFF_WORK)/check.$*.log 2>&1 \
		|| { grep -E '^\[ERROR|^Error' $(HANDOFF_WORK)/check.$*.log || tail -20 $(HANDOFF_WORK)/check.$*.log; rm -f $@; exit 1; }
	cat $@

# Port timing of each Liberty view in a top of its own, against the flat netlist with its parasitics,
# one corner at a time; the constraints count from the clock port, later by the mean clock arrival.
# The flat session also measures the terms that the writer leaves out (flow/port_timing.tcl): outputs
# at the delivered load (set_load of the constraints) and at a second one, for the load axis.
HANDOFF_PORTS := $(HANDOFF_WORK)/ports
HANDOFF_PORT_TABLES := $(foreach corner,SS FF,$(HANDOFF_PORTS)/compare.$(corner).txt $(HANDOFF_PORTS)/compare_writer.$(corner).txt \
	$(HANDOFF_PORTS)/terms.$(corner).summary.txt)
HANDOFF_VIEW_LIB_SS := $(HANDOFF_SS_LIB)
HANDOFF_VIEW_LIB_FF := $(HANDOFF_FF_LIB)
HANDOFF_LOAD := $(shell sed -n 's/^set_load \([0-9.]*\) \[all_outputs\].*/\1/p' $(SDC_FUNC))
HANDOFF_SECOND_LOAD := 50
PORT_TIMING = sta -no_init -no_splash -exit flow/port_timing.tcl
# A view may be this many ps more optimistic than the flat timing at a port group, and no more.
HANDOFF_OPTIMISTIC_PS := 2
# The scan ports are timed flat in shift mode. Function mode holds scan_en and scan_mode at 0, so
# scan_in reaches only scan inputs that no flop selects, and the function views carry no arc there:
# one arc a clock can't hold both the same-clock check and the crossing bound that ignores latency.
HANDOFF_UNJUDGED := scan_in scan_en scan_mode scan_out
HANDOFF_LEFT_OUT := scan_in
# ports whose worst paths are reported in full on both sides (*.paths), for the hand-off record
HANDOFF_PATH_PORTS := smp_i[0] res_i[4] res_i[1] rst_n scan_in[11]

$(HANDOFF_PORTS)/view_top.v: $(HANDOFF_DIR)/pin_order.csv flow/port_views.py
	mkdir -p $(@D)
	python3 flow/port_views.py wrapper --pins $< --block $(TOP) --out $@

# port timing of the view $(2) at corner $(1), written to $(3)
PORT_VIEW_SESSION = env PORTS_LIBERTY="$(abspath $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz $(2))" \
	PORTS_NETLIST=$(abspath $(HANDOFF_PORTS))/view_top.v PORTS_TOP=view_top PORTS_SDC=$(abspath $(HANDOFF_PORTS))/view.func.$(1).sdc \
	PORTS_SPEF= PORTS_REPORT=$(abspath $(3)) PORTS_PATHS="$(HANDOFF_PATH_PORTS)" PORTS_PATHS_REPORT=$(abspath $(3:.txt=.paths)) \
	$(PORT_TIMING) > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }

define PORT_COMPARE
$(HANDOFF_PORTS)/flat.func.$(1).txt $(HANDOFF_PORTS)/terms.$(1).txt &: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).func.sdc \
		$(HANDOFF_SPEF) $(HANDOFF_WORK)/func.references flow/port_timing.tcl $(call HANDOFF_CORNER_LIBS,$(1))
	@test -n "$(HANDOFF_LOAD)" || { echo "handoff: no set_load on all outputs in $(SDC_FUNC)"; exit 1; }
	@mkdir -p $(HANDOFF_PORTS)
	@echo "handoff: flat port timing and terms at $(1), log $(HANDOFF_PORTS)/flat.$(1).log"
	@env PORTS_LIBERTY="$(abspath $(call HANDOFF_CORNER_LIBS,$(1)))" PORTS_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP).v) \
		PORTS_TOP=$(TOP) PORTS_SDC=$(abspath $(HANDOFF_DIR)/$(TOP).func.sdc) PORTS_SPEF=$(abspath $(HANDOFF_SPEF)) \
		PORTS_REPORT=$(abspath $(HANDOFF_PORTS))/flat.func.$(1).txt PORTS_TERMS=$(abspath $(HANDOFF_PORTS))/terms.$(1).txt \
		PORTS_REFERENCES=$(abspath $(HANDOFF_WORK))/func.references PORTS_LOAD=$(HANDOFF_LOAD) PORTS_SECOND_LOAD=$(HANDOFF_SECOND_LOAD) \
		PORTS_PATHS="$(HANDOFF_PATH_PORTS)" PORTS_PATHS_REPORT=$(abspath $(HANDOFF_PORTS))/flat.func.$(1).paths \
		$(PORT_TIMING) > $(HANDOFF_PORTS)/flat.$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF_PORTS)/flat.$(1).log; rm -f $(HANDOFF_PORTS)/terms.$(1).txt; exit 1; }

$(HANDOFF_VIEW_LIB_$(1)) $(HANDOFF_PORTS)/terms.$(1).summary.txt &: $(HANDOFF_WRITER_LIB_$(1)) $(HANDOFF_PORTS)/terms.$(1).txt \
		$(HANDOFF_WORK)/reference.func.log flow/view_arcs.py flow/port_views.py
	python3 flow/view_arcs.py --liberty $(HANDOFF_WRITER_LIB_$(1)) --terms $(HANDOFF_PORTS)/terms.$(1).txt \
		--log $(HANDOFF_WORK)/reference.func.log --corner $(1) --leave-out $(HANDOFF_LEFT_OUT) --out $(HANDOFF_VIEW_LIB_$(1)) \
		--summary $(HANDOFF_PORTS)/terms.$(1).summary.txt

$(HANDOFF_PORTS)/view.func.$(1).sdc: $(HANDOFF_DIR)/$(TOP).func.sdc $(HANDOFF_WORK)/reference.func.log flow/port_views.py
	mkdir -p $(HANDOFF_PORTS)
	python3 flow/port_views.py sdc --sdc $(HANDOFF_DIR)/$(TOP).func.sdc --log $(HANDOFF_WORK)/reference.func.log \
		--corner $(1) --out $$@

$(HANDOFF_PORTS)/view.func.$(1).txt: $(HANDOFF_PORTS)/view_top.v $(HANDOFF_PORTS)/view.func.$(1).sdc $(HANDOFF_VIEW_LIB_$(1)) flow/port_timing.tcl
	@echo "handoff: port timing of the view at $(1), log $$(@:.txt=.log)"
	@$$(call PORT_VIEW_SESSION,$(1),$(HANDOFF_VIEW_LIB_$(1)),$$@)

$(HANDOFF_PORTS)/writer.func.$(1).txt: $(HANDOFF_PORTS)/view_top.v $(HANDOFF_PORTS)/view.func.$(1).sdc $(HANDOFF_WRITER_LIB_$(1)) flow/port_timing.tcl
	@echo "handoff: port timing of the writer's view at $(1), log $$(@:.txt=.log)"
	@$$(call PORT_VIEW_SESSION,$(1),$(HANDOFF_WRITER_LIB_$(1)),$$@)

# the delivered view: fails where a port group is optimistic
$(HANDOFF_PORTS)/compare.$(1).txt: $(HANDOFF_PORTS)/flat.func.$(1).txt $(HANDOFF_PORTS)/view.func.$(1).txt flow/port_views.py
	python3 flow/port_views.py compare --flat $(HANDOFF_PORTS)/flat.func.$(1).txt --view $(HANDOFF_PORTS)/view.func.$(1).txt \
		--corner $(1) --optimistic $(HANDOFF_OPTIMISTIC_PS) --unjudged $(HANDOFF_UNJUDGED) --out $$@.new
	mv $$@.new $$@

# the writer's view as it comes, without the terms: the same comparison must fail
$(HANDOFF_PORTS)/compare_writer.$(1).txt: $(HANDOFF_PORTS)/flat.func.$(1).txt $(HANDOFF_PORTS)/writer.func.$(1).txt flow/port_views.py
	@if python3 flow/port_views.py compare --flat $(HANDOFF_PORTS)/flat.func.$(1).txt --view $(HANDOFF_PORTS)/writer.func.$(1).txt \
		--corner $(1) --optimistic $(HANDOFF_OPTIMISTIC_PS) --unjudged $(HANDOFF_UNJUDGED) --out $$@.new > /dev/null; then \
		cat $$@.new; echo "handoff: the writer's view without the terms passed the port comparison, which must fail it"; exit 1; fi
	@grep '^FAIL' $$@.new
	@echo "handoff: the writer's view without the terms fails the port comparison, as it should"
	mv $$@.new $$@
endef
$(foreach corner,SS FF,$(eval $(call PORT_COMPARE,$(corner))))

# The SoC team's first step: place the abstract as a macro in a top of its own, with a buffer on
# each pin, then route to its pins. A second run with a buffer fixed over the block must fail. The
# block is asked for off the track grid, so that the snap to it is seen.
PLACETEST_ENV = env HANDOFF_TOP=$(TOP) PLACETEST_LEFS="$(abspath $(word 1,$(LAYOUT_LEFS)) $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(HANDOFF_LEF))" PLACETEST_LIBERTY="$(abspath $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(HANDOFF_SS_LIB) $(HANDOFF_FF_LIB))" \
	PLACETEST_VIEWS="$(notdir $(HANDOFF_SS_LIB) $(HANDOFF_FF_LIB))" \
	PLACETEST_BUFFER=BUFx2_ASAP7_75t_R PLACETEST_SITE=asap7sc7p5t PLACETEST_TRACKS=$(abspath $(PLATFORM)/openRoad/make_tracks.tcl) \
	PLACETEST_DIE="0 0 275.4 162" PLACETEST_CORE="2.16 2.16 273.24 159.84" PLACETEST_LOCATION="21 21" PLACETEST_ORIENTATION=R0 \
	PLACETEST_VERILOG=$(abspath $(HANDOFF_PLACETEST))/placetest.v

$(HANDOFF_PLACETEST)/placetest.log: $(HANDOFF_LEF) $(HANDOFF_SS_LIB) $(HANDOFF_FF_LIB) flow/place_abstract.tcl
	mkdir -p $(HANDOFF_PLACETEST)
	@echo "handoff: placetest, log $@"
	@$(PLACETEST_ENV) PLACETEST_DEF=$(abspath $(HANDOFF_PLACETEST))/placetest.def \
		$(HANDOFF_OPENROAD) flow/place_abstract.tcl > $@.new 2>&1 || { grep -E '^\[ERROR|^Error' $@.new || tail -20 $@.new; exit 1; }
	grep '^\[INFO FLW' $@.new
	@if $(PLACETEST_ENV) PLACETEST_DEF=$(abspath $(HANDOFF_PLACETEST))/overlap.def PLACETEST_OVERLAP=1 \
		$(HANDOFF_OPENROAD) flow/place_abstract.tcl > $(HANDOFF_PLACETEST)/overlap.log 2>&1; then \
		echo "placetest: a buffer over the block passed check_placement"; exit 1; fi
	@grep -A1 'Overlap check failed' $(HANDOFF_PLACETEST)/overlap.log | grep 'u_block' \
		|| { tail -20 $(HANDOFF_PLACETEST)/overlap.log; echo "placetest: the overlap run failed elsewhere"; exit 1; }
	@echo "placetest: a buffer over the block failed check_placement, as it should"
	mv $@.new $@

# the abstract in the placement test's top, with the pin buffers and their wires
handoff-picture: $(HANDOFF_PLACETEST)/placetest.png

$(HANDOFF_PLACETEST)/placetest.png: $(HANDOFF_PLACETEST)/placetest.log flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(abspath $(word 1,$(LAYOUT_LEFS)) $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(HANDOFF_LEF))" LAYOUT_DEF=$(abspath $(HANDOFF_PLACETEST))/placetest.def PICTURE=$(abspath $@) \
		PICTURE_HIDDEN="Nets/Power Nets/Ground" openroad -no_init -exit -threads $(HANDOFF_THREADS) flow/picture.tcl \
		> $(HANDOFF_PLACETEST)/picture.log 2>&1 || { tail -20 $(HANDOFF_PLACETEST)/picture.log; exit 1; }

# The spare list of a layout that has spare groups, and for a metal-only ECO its chain list and mask
# list, are handed over beside the views. Each list's name in the hand-off, title and description for
# the manifest stand in a variable of their own, since a comma in the text of a make conditional ends
# its argument.
HANDOFF_SPARES ?=
HANDOFF_CHAINS ?=
# a derivative's pin order keeps another block's sequence along every edge
HANDOFF_PIN_SEQUENCE ?=
HANDOFF_MASKS ?=
HANDOFF_SPARES_VIEW := spares.txt "spare list" "flow/spare_list.py on the final DEF: each group with its place and cells and the reach"
HANDOFF_CHAINS_VIEW := scan_chains.txt "scan chain list" "the chains from scan_in to scan_out of the final layout with one element a line"
HANDOFF_MASKS_VIEW := masks.txt "mask list" "flow/mask_list.py: the GDS layers whose shapes differ from the layout that the ECO started from"

# the pin order against the abstract, once more with two pins exchanged, then the figures of every view

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_SPARES) $(HANDOFF_PIN_SEQUENCE) $(HANDOFF_CHAINS) $(HANDOFF_MASKS) $(HANDOFF_LEF) $(HANDOFF_SS_LIB) $(HANDOFF_FF_LIB) $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_COPIES) \
		$(HANDOFF_CHECKS) $(HANDOFF_PORT_TABLES) $(HANDOFF_PLACETEST)/placetest.log flow/check_pin_order.py \
		tests/handoff/swapped_pins.py tests/handoff/swapped_sequence.py flow/handoff_manifest.py
	python3 flow/check_pin_order.py --lef $(HANDOFF_LEF) --macro $(TOP) --pins $(HANDOFF_DIR)/pin_order.csv \
		$(if $(HANDOFF_PIN_SEQUENCE),--sequence $(HANDOFF_PIN_SEQUENCE)) > $(HANDOFF_WORK)/pin_order.txt \
		|| { cat $(HANDOFF_WORK)/pin_order.txt; exit 1; }
	python3 tests/handoff/swapped_pins.py --pins $(HANDOFF_DIR)/pin_order.csv --out $(HANDOFF_WORK)/swapped_pins.csv \
		-- python3 flow/check_pin_order.py --lef $(HANDOFF_LEF) --macro $(TOP)
	$(if $(HANDOFF_PIN_SEQUENCE),python3 tests/handoff/swapped_sequence.py --sequence $(HANDOFF_PIN_SEQUENCE) \
		--out $(HANDOFF_WORK)/swapped_sequence.csv -- python3 flow/check_pin_order.py --lef $(HANDOFF_LEF) --macro $(TOP) \
		--pins $(HANDOFF_DIR)/pin_order.csv)
	$(if $(HANDOFF_SPARES),cp $(HANDOFF_SPARES) $(HANDOFF_DIR)/spares.txt)
	$(if $(HANDOFF_CHAINS),cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/scan_chains.txt)
	$(if $(HANDOFF_MASKS),cp $(HANDOFF_MASKS) $(HANDOFF_DIR)/masks.txt)
	python3 flow/handoff_manifest.py --dir $(HANDOFF_DIR) --top $(TOP) --source $(HANDOFF_DEF) \
		$(if $(HANDOFF_SPARES),--view $(HANDOFF_SPARES_VIEW)) $(if $(HANDOFF_CHAINS),--view $(HANDOFF_CHAINS_VIEW)) \
		$(if $(HANDOFF_MASKS),--view $(HANDOFF_MASKS_VIEW)) \
		$(foreach mode,func shift,--log $(HANDOFF_WORK)/reference.$(mode).log) --log $(HANDOFF_PLACETEST)/placetest.log \
		--report $(HANDOFF_WORK)/pin_order.txt $(foreach check,$(HANDOFF_CHECKS) $(HANDOFF_PORT_TABLES),--report $(check)) --out $@
