SIGNOFF_STEPS_DIR := $(BUILD)/signoff/steps
SIGNOFF_JOBS ?= 6
# --release for the release run
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS ?= check-floorplan check-clock-layers check-derate check-slvt scan-sim xcheck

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

# order-only prerequisites that run the steps of a list one at a time, in the list's order
signoff_queue = $(if $(word 2,$(1)),$(eval step-$(word 2,$(1)): | step-$(word 1,$(1)))$(call signoff_queue,$(wordlist 2,$(words $(1)),$(1))))

# Each block laid out from synthesis adds its steps: the layout and its sum gate, the sign-off run, the
# project's checks and the hand-off. Every step runs and prints its verdict, also after a step before it
# failed, and the target fails if any step failed. Only the sum gates stop the run.
SIGNOFF_STEPS := platform

# The steps run in a make of their own with one job for each chain or queue of steps: the layout chains
# with their sum gates, the two sign-off queues, the hand-off queue and the check queue. The graph, not
# make's job count, then decides which steps run together.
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

# Every block's constraints read the grade settings from the project's own run-time platform, so it is
# made before any layout starts.
.PHONY: step-platform
step-platform:
	@$(call SIGNOFF_STEP,platform,$(SIGNOFF_MAKE) grade)
