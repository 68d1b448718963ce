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

# The ECO's steps hold route-5 and the ECO layout as built in the same way.
ECO_AS_BUILT = $(foreach file,$(ECO_SYNTH_NETLIST) $(ECO_DESIGN) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) \
	$(ECO_LAYOUT)/6_final.gds $(ECO_CHAINS),-o $(file))

# Each step is a make of its own with the thread counts of the release runs (release-8), so that
# every layout comes out bit for bit as released. It runs its own work one job at a time: a job slot
# of the step graph left to the stock flow's make would let it run its stages side by side.
SIGNOFF_THREADS := 4
SIGNOFF_PNR_THREADS := 8
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1 THREADS=$(SIGNOFF_THREADS) PNR_THREADS=$(SIGNOFF_PNR_THREADS)

# Step $(1) runs $(2) into its log, prints one verdict line and keeps the verdict for the summary. The
# sign-off command can fail to start one of its own scripts while another of its threads still holds
# the file open (ETXTBSY), which is no verdict on the design, so such a step runs once more.
# With $(3) set, the sign-off command's last verdict line decides: SIGNOFF OPEN, from a run without
# --release, is kept as OPEN (not signed off, and no failure), and any other line than PASS fails.
SIGNOFF_STEP = start=$$(date +%s); log=$(SIGNOFF_STEPS_DIR)/$(1).log; line=; \
	if $(2) > $$log 2>&1; then verdict=PASS; \
	elif grep -q 'Text file busy' $$log && { echo "$(1): repeated once (Text file busy)"; $(2) > $$log 2>&1; }; then verdict=PASS; \
	else verdict=FAIL; fi; \
	$(if $(3),$(SIGNOFF_RUN_VERDICT)) \
	echo $$verdict > $(SIGNOFF_STEPS_DIR)/$(1).verdict; \
	printf '%-20s %s %6d s  %s\n%b' $(1) $$verdict $$(($$(date +%s) - start)) $$log "$$line"
SIGNOFF_RUN_VERDICT = line="$$(grep -h '^SIGNOFF ' $$log | tail -1)"; \
	case "$$verdict $$line" in "PASS SIGNOFF PASS"*) ;; "PASS SIGNOFF OPEN"*) verdict=OPEN ;; *) verdict=FAIL ;; esac; \
	line="$${line:-$(1): no verdict line}\n";

# A gate is a step that stops the run when it fails: no step after it starts.
SIGNOFF_GATE = $(call SIGNOFF_STEP,$(1),$(2)); \
	[ $$verdict = PASS ] || { echo "$(1): a released layout would not be rebuilt as released"; exit 1; }

# Files of the released layouts against the sums of the release runs, each checked as its layout ends,
# so that a shared script that moves one stops the run before its sign-off. A file without a line there
# fails.
SIGNOFF_SUMS := flow/release_sums.md5
SIGNOFF_SUM_CHECK = ( for file in $(1); do \
	sum=$$(awk -v file=$$file '$$2 == file { print $$1 }' $(SIGNOFF_SUMS)); \
	[ -n "$$sum" ] || { echo "$$file: no sum in $(SIGNOFF_SUMS)"; exit 1; }; \
	echo "$$sum  $$file" | md5sum --check --strict - || exit 1; \
	done )

# the check that step suffix $(1) runs on an ECO layout, as ECO_CHECKS names it
signoff_eco_check = $(or $(filter eco-$(1) $(1),$(ECO_CHECKS)),$(1)-not-in-ECO_CHECKS)

# order-only prerequisites that run the steps of a list one at a time, in the list's order
signoff_queue = $(if $(word 2,$(1)),$(eval step-$(word 2,$(1)): | step-$(word 1,$(1)))$(call signoff_queue,$(wordlist 2,$(words $(1)),$(1))))

# Build route-5 to GDS, with the placed design's views that the floorplan and scan checks read, run the
# sign-off command, the project's own checks and the hand-off; then apply release 1.2's ECO to
# route-5's database, release 1.3's to release 1.2's and release 1.4's to release 1.3's, and do the same
# for each ECO layout with its own configuration. Every step runs and prints its verdict, also after a
# step before it failed, and the target fails if any step failed. Only the sum gates stop the run.
SIGNOFF_STEPS := place place-sums final final-sums signoff-run $(SIGNOFF_CHECKS) handoff \
	eco-layout eco-layout-sums eco-signoff-run $(addprefix eco-,$(SIGNOFF_CHECKS)) eco-handoff \
	eco2-plan eco2-plan-sums eco2-layout eco2-layout-sums eco2-signoff-run $(addprefix eco2-,$(SIGNOFF_CHECKS)) \
	eco2-check-spares eco2-check-revision eco2-trial eco2-mutants eco2-handoff \
	eco3-layout eco3-layout-sums eco3-signoff-run $(addprefix eco3-,$(SIGNOFF_CHECKS)) \
	eco3-check-spares eco3-check-revision eco3-masks eco3-lengths eco3-leaf eco3-paths eco3-mutants eco3-handoff

# The steps run in a make of their own with one job for each chain or queue of steps below: the two
# layout chains with their sum gates, the two sign-off queues, the two hand-off queues and the two
# check queues. The graph, not make's job count, then decides which steps run together.
SIGNOFF_STEP_JOBS := 8

.PHONY: signoff signoff-steps $(addprefix step-,$(SIGNOFF_STEPS))

signoff:
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@rm -f $(SIGNOFF_STEPS_DIR)/*.verdict
	@$(MAKE) --no-print-directory -j $(SIGNOFF_STEP_JOBS) signoff-steps || echo "signoff: the step graph stopped early"
	@passed=0; failed=""; open=""; \
	for step in $(SIGNOFF_STEPS); do \
		case "$$(cat $(SIGNOFF_STEPS_DIR)/$$step.verdict 2>/dev/null)" in \
			PASS) passed=$$((passed + 1)) ;; \
			OPEN) open="$$open $$step" ;; \
			FAIL) failed="$$failed $$step" ;; \
			*) failed="$$failed $$step"; echo "$$step: not run" ;; \
		esac; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	[ -z "$$open" ] || echo "not signed off (SIGNOFF OPEN):$$open"; \
	echo "signoff: $$passed passed, $$(echo $$failed | wc -w) failed$${open:+, $$(echo $$open | wc -w) open}"; \
	[ -z "$$failed" ]

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

# route-5, then the ECO layouts of releases 1.2, 1.3 and 1.4, each on the one before it

step-place:
	@$(call SIGNOFF_STEP,place,$(SIGNOFF_MAKE) place)

step-place-sums: step-place
	@$(call SIGNOFF_GATE,place-sums,$(call SIGNOFF_SUM_CHECK,$(SYNTH_NETLIST) $(LAYOUT_DIR)/3_place.def))

step-final: step-place-sums
	@$(call SIGNOFF_STEP,final,$(SIGNOFF_MAKE) final)

step-final-sums: step-final
	@$(call SIGNOFF_GATE,final-sums,$(call SIGNOFF_SUM_CHECK,$(LAYOUT_DIR)/6_final.def))

step-eco-layout: step-final-sums
	@$(call SIGNOFF_STEP,eco-layout,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) eco-final)

step-eco-layout-sums: step-eco-layout
	@$(call SIGNOFF_GATE,eco-layout-sums,$(call SIGNOFF_SUM_CHECK,$(ECO_FINAL_DEF)))

step-eco2-plan: step-eco-layout-sums
	@$(call SIGNOFF_STEP,eco2-plan,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) eco2-plan)

step-eco2-plan-sums: step-eco2-plan
	@$(call SIGNOFF_GATE,eco2-plan-sums,$(call SIGNOFF_SUM_CHECK,$(ECO2_SPARE_PLAN)))

step-eco2-layout: step-eco2-plan-sums
	@$(call SIGNOFF_STEP,eco2-layout,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) -o $(ECO2_SPARE_PLAN) eco2-final)

step-eco2-layout-sums: step-eco2-layout
	@$(call SIGNOFF_GATE,eco2-layout-sums,$(call SIGNOFF_SUM_CHECK,$(ECO2_LAYOUT)/6_final.def))

step-eco3-layout: step-eco2-layout-sums
	@$(call SIGNOFF_STEP,eco3-layout,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) eco3-final)

step-eco3-layout-sums: step-eco3-layout
	@$(call SIGNOFF_GATE,eco3-layout-sums,$(call SIGNOFF_SUM_CHECK,$(ECO3_LAYOUT)/6_final.def))

# sign-off runs, each once its layout is built and the sums have passed

step-signoff-run: step-final-sums step-eco2-plan-sums
	@$(call SIGNOFF_STEP,signoff-run,$(SIGNOFF_RUN),verdict)

step-eco-signoff-run: step-eco-layout-sums step-eco2-plan-sums
	@$(call SIGNOFF_STEP,eco-signoff-run,$(ECO_SIGNOFF_RUN),verdict)

step-eco2-signoff-run: step-eco2-layout-sums
	@$(call SIGNOFF_STEP,eco2-signoff-run,$(ECO2_SIGNOFF_RUN),verdict)

step-eco3-signoff-run: step-eco3-layout-sums
	@$(call SIGNOFF_STEP,eco3-signoff-run,$(ECO3_SIGNOFF_RUN),verdict)

# the project's checks on each layout

$(addprefix step-,$(SIGNOFF_CHECKS)): step-%: step-final-sums
	@$(call SIGNOFF_STEP,$*,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(SIGNOFF_CHECK_SETTINGS) $*)

$(addprefix step-eco-,$(SIGNOFF_CHECKS)): step-eco-%: step-eco-layout-sums
	@$(call SIGNOFF_STEP,eco-$*,$(SIGNOFF_MAKE) eco-check-step CHECK=$(call signoff_eco_check,$*))

$(addprefix step-eco2-,$(SIGNOFF_CHECKS)): step-eco2-%: step-eco2-layout-sums
	@$(call SIGNOFF_STEP,eco2-$*,$(SIGNOFF_MAKE) eco2-step CHECK=$(call signoff_eco_check,$*))

$(addprefix step-eco3-,$(SIGNOFF_CHECKS)): step-eco3-%: step-eco3-layout-sums
	@$(call SIGNOFF_STEP,eco3-$*,$(SIGNOFF_MAKE) eco3-step CHECK=$(call signoff_eco_check,$*))

$(addprefix step-,eco2-check-spares eco2-check-revision eco2-trial eco2-mutants): step-%: step-eco2-layout-sums
	@$(call SIGNOFF_STEP,$*,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) $*)

$(addprefix step-,eco3-check-spares eco3-check-revision eco3-masks eco3-lengths eco3-mutants): step-%: step-eco3-layout-sums
	@$(call SIGNOFF_STEP,$*,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) $(ECO3_AS_BUILT) $*)

# the leaf clock and path comparisons read the parasitics of both sign-off runs
$(addprefix step-,eco3-leaf eco3-paths): step-%: step-eco2-signoff-run step-eco3-signoff-run
	@$(call SIGNOFF_STEP,$*,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) $(ECO3_AS_BUILT) $*)

# hand-offs; the spare and mask lists that they carry are made by the checks

step-handoff: step-final-sums step-eco2-plan-sums
	@$(call SIGNOFF_STEP,handoff,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) handoff)

step-eco-handoff: step-eco-layout-sums step-eco2-plan-sums
	@$(call SIGNOFF_STEP,eco-handoff,$(SIGNOFF_MAKE) eco-handoff-step)

step-eco2-handoff: step-eco2-layout-sums step-eco2-check-spares
	@$(call SIGNOFF_STEP,eco2-handoff,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) eco2-handoff)

step-eco3-handoff: step-eco3-layout-sums step-eco3-check-spares step-eco3-masks
	@$(call SIGNOFF_STEP,eco3-handoff,$(SIGNOFF_MAKE) $(SIGNOFF_AS_BUILT) $(ECO_AS_BUILT) $(ECO2_AS_BUILT) $(ECO3_AS_BUILT) eco3-handoff)

# The machine has 15 cores. A sign-off run takes 6 of them (-j 6) and fails any check whose tool times
# out, so at most two run at once, beside the layout chain, two hand-offs (one to two cores each) and
# one check. The order in each queue follows release-8's step times: 1,425 to 1,770 s a sign-off run
# and 911 to 1,048 s a hand-off. Both sign-off queues start once release 1.3's spare plan has passed,
# about 13 minutes in.
$(call signoff_queue,signoff-run eco2-mutants eco2-signoff-run eco3-mutants)
$(call signoff_queue,eco-signoff-run eco3-signoff-run)
$(call signoff_queue,handoff eco2-handoff eco3-handoff)
$(call signoff_queue,$(SIGNOFF_CHECKS) $(addprefix eco-,$(SIGNOFF_CHECKS)) $(addprefix eco2-,$(SIGNOFF_CHECKS)) \
	eco2-check-spares eco2-check-revision eco2-trial $(addprefix eco3-,$(SIGNOFF_CHECKS)) \
	eco3-check-spares eco3-check-revision eco3-masks eco3-lengths eco3-leaf eco3-paths)
