# The leaf clock nets around the spare flop of release 1.4, before and after the change: every sink's
# arrival and hold at FF in both modes and at SS in the functional mode, from each release's sign-off
# parasitics.
ECO3_LEAF_NETS := clknet_leaf_33_clock_tap_3_delay_0_out clknet_leaf_29_clock_tap_3_delay_0_out
ECO3_LEAF_DIR := $(ECO3_DIR)/leaf
ECO3_LEAF_CASES := FF:shift FF:func SS:func
ECO3_LEAF = env LEAF_LEFS="$(abspath $(ECO_ROUTE_LEFS))" LEAF_DEF=$(2) LEAF_SPEF=$(3) \
	LEAF_LIBS="$$libs" LEAF_SDC=constraints/$(TOP).$(5).sdc \
	LEAF_NETS="$(ECO3_LEAF_NETS)" LEAF_CORNER=$(4) LEAF_MODE=$(5) LEAF_REPORT=$(1) \
	$(LAYPNR) -no_init -exit -threads $(THREADS) -log $(1).log flow/leaf_clock.tcl > /dev/null 2>&1 \
	|| { tail -5 $(1).log; exit 1; }

.PHONY: eco3-leaf

eco3-leaf: $(ECO2_LAYOUT)/6_final.def $(ECO3_LAYOUT)/6_final.def flow/leaf_clock.tcl flow/leaf_compare.py
	mkdir -p $(ECO3_LEAF_DIR)
	@for case in $(ECO3_LEAF_CASES); do \
		corner=$${case%:*}; mode=$${case#*:}; \
		if [ $$corner = FF ]; then libs="$(ECO_FAST_LIBS)"; else libs="$(ECO_SLOW_LIBS)"; fi; \
		for release in before after; do \
			if [ $$release = before ]; then def=$(ECO2_LAYOUT)/6_final.def; spef=$(BUILD)/signoff/$(TOP)_eco2/parasitics/$$corner.spef; \
			else def=$(ECO3_LAYOUT)/6_final.def; spef=$(BUILD)/signoff/$(TOP)_eco3/parasitics/$$corner.spef; fi; \
			$(call ECO3_LEAF,$(ECO3_LEAF_DIR)/$$release.$$corner.$$mode.txt,$$def,$$spef,$$corner,$$mode); \
		done; \
		python3 flow/leaf_compare.py --before $(ECO3_LEAF_DIR)/before.$$corner.$$mode.txt \
			--after $(ECO3_LEAF_DIR)/after.$$corner.$$mode.txt || exit 1; \
	done

# Setup, hold and slew through each changed net of release 1.4, before and after the change, at SS and
# FF in the functional mode and at FF in shift mode, from each release's sign-off parasitics
ECO3_PATHS_DIR := $(ECO3_DIR)/paths
ECO3_PATHS_CASES := SS:func FF:func FF:shift
ECO3_PATHS = env PATHS_LEFS="$(abspath $(ECO_ROUTE_LEFS))" PATHS_DEF=$(2) PATHS_SPEF=$(3) PATHS_LIBS="$$libs" \
	PATHS_SDC=constraints/$(TOP).$(5).sdc PATHS_NETS=$(ECO3_LAYOUT)/eco_route_nets.txt PATHS_CORNER=$(4) PATHS_MODE=$(5) \
	PATHS_REPORT=$(1) $(LAYPNR) -no_init -exit -threads $(THREADS) -log $(1).log flow/change_paths.tcl > /dev/null 2>&1 \
	|| { tail -5 $(1).log; exit 1; }

.PHONY: eco3-paths

eco3-paths: $(ECO2_LAYOUT)/6_final.def $(ECO3_LAYOUT)/6_final.def flow/change_paths.tcl
	mkdir -p $(ECO3_PATHS_DIR)
	@for case in $(ECO3_PATHS_CASES); do \
		corner=$${case%:*}; mode=$${case#*:}; \
		if [ $$corner = FF ]; then libs="$(ECO_FAST_LIBS)"; else libs="$(ECO_SLOW_LIBS)"; fi; \
		for release in before after; do \
			if [ $$release = before ]; then def=$(ECO2_LAYOUT)/6_final.def; spef=$(BUILD)/signoff/$(TOP)_eco2/parasitics/$$corner.spef; \
			else def=$(ECO3_LAYOUT)/6_final.def; spef=$(BUILD)/signoff/$(TOP)_eco3/parasitics/$$corner.spef; fi; \
			$(call ECO3_PATHS,$(ECO3_PATHS_DIR)/$$release.$$corner.$$mode.txt,$$def,$$spef,$$corner,$$mode); \
		done; \
		echo "== $$corner $$mode: before"; cat $(ECO3_PATHS_DIR)/before.$$corner.$$mode.txt; \
		echo "== $$corner $$mode: after"; cat $(ECO3_PATHS_DIR)/after.$$corner.$$mode.txt; \
	done
