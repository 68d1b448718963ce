SIGNOFF_STEPS_DIR := $(BUILD)/signoff/steps
SIGNOFF_JOBS ?= 6
# --release for the release run
SIGNOFF_FLAGS ?=
SIGNOFF_RUN ?= signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
ECO_SIGNOFF_RUN ?= signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
ECO2_SIGNOFF_RUN ?= signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
ECO3_SIGNOFF_RUN ?= signoff run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
SIGNOFF_CHECKS ?= check-floorplan check-clock-layers check-derate check-slvt scan-sim xcheck

# The cell counts, the derate check and the scan shift read the netlist that is handed over, with
# the chains as stitched again after the tree.
SIGNOFF_CHECK_SETTINGS ?= NETLIST=$(LAYOUT_DIR)/6_final.v DERATE_NETLIST=$(LAYOUT_DIR)/6_final.v \
	SCAN_NETLIST=$(LAYOUT_DIR)/6_final.v SCAN_CHAIN_LIST=$(LAYOUT_DIR)/scan_chains_final.txt

# Steps after the build take the layout as it stands. Where the build failed, they then fail on
# what it left, rather than start the layout again.
SIGNOFF_AS_BUILT = $(foreach file,$(SYNTH_NETLIST) $(PLATFORM)/grade.tcl $(LAYOUT_DIR)/floorplan.tcl \
	$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_chains_final.txt \
	$(LAYOUT_DIR)/pin_order.csv \
	$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.gds,-o $(file))
SIGNOFF_MAKE = $(MAKE) --no-print-directory

.PHONY: signoff

# The ECO's steps hold route-5 and the ECO layout as built in the same way.
ECO_AS_BUILT = $(foreach file,$(ECO_SYNTH_NETLIST) $(ECO_DESIGN) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) \
	$(ECO_LAYOUT)/6_final.gds $(ECO_CHAINS),-o $(file))

# Build route-5 to GDS, with the placed design's views that the floorplan and scan checks read, run the
# sign-off command, the project's own checks and the hand-off; then apply release 1.2's ECO to
# route-5's database, release 1.3's to release 1.2's and release 1.4's to release 1.3's, and do the same
# for each ECO layout with its own configuration. Every step runs and prints its verdict, and the target fails if any step failed.
signoff:
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@passed=0; failed=""; \
	step() { \
		name=$$1; shift; log=$(SIGNOFF_STEPS_DIR)/$$name.log; start=$$(date +%s); \
		if "$$@" > $$log 2>&1; then verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed="$$failed $$name"; fi; \
		printf '%-20s %s %6d s  %s\n' $$name $$verdict $$(($$(date +%s) - start)) $$log; \
	}; \
	step final $(SIGNOFF_MAKE) place final; \
	step signoff-run $(SIGNOFF_RUN); \
	grep -h '^SIGNOFF ' $(SIGNOFF_STEPS_DIR)/signoff-run.log || echo "signoff-run: no verdict line"; \
	for check in $(SIGNOFF_CHECKS); do \
		step $$check $(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(SIGNOFF_CHECK_SETTINGS) $$check; \
	done; \
	step handoff $(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) handoff; \
	step eco-layout $(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) eco-final; \
	step eco-signoff-run $(ECO_SIGNOFF_RUN); \
	grep -h '^SIGNOFF ' $(SIGNOFF_STEPS_DIR)/eco-signoff-run.log || echo "eco-signoff-run: no verdict line"; \
	for check in $(ECO_CHECKS); do \
		step eco-$${check#eco-} $(SIGNOFF_MAKE) eco-check-step CHECK=$$check; \
	done; \
	step eco-handoff $(SIGNOFF_MAKE) eco-handoff-step; \
	step eco2-layout $(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) eco2-final; \
	step eco2-signoff-run $(ECO2_SIGNOFF_RUN); \
	grep -h '^SIGNOFF ' $(SIGNOFF_STEPS_DIR)/eco2-signoff-run.log || echo "eco2-signoff-run: no verdict line"; \
	for check in $(ECO_CHECKS); do \
		step eco2-$${check#eco-} $(SIGNOFF_MAKE) eco2-step CHECK=$$check; \
	done; \
	for check in $(ECO2_CHECKS); do \
		step $$check $(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) $$check; \
	done; \
	step eco2-handoff $(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) eco2-handoff; \
	step eco3-layout $(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) eco3-final; \
	step eco3-signoff-run $(ECO3_SIGNOFF_RUN); \
	grep -h '^SIGNOFF ' $(SIGNOFF_STEPS_DIR)/eco3-signoff-run.log || echo "eco3-signoff-run: no verdict line"; \
	for check in $(ECO_CHECKS); do \
		step eco3-$${check#eco-} $(SIGNOFF_MAKE) eco3-step CHECK=$$check; \
	done; \
	for check in $(ECO3_CHECKS); do \
		step $$check $(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) $(ECO3_AS_BUILT) $$check; \
	done; \
	step eco3-handoff $(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) $(ECO3_AS_BUILT) eco3-handoff; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "signoff: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]
