# With a derivative item pending, --release fails the derivative's run. The release run is then
# make signoff SIGNOFF_FLAGS=--release L3_SIGNOFF_FLAGS=, and the step keeps the derivative's SIGNOFF
# OPEN as not signed off while the four-lane runs keep --release.
L3_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
L3_SIGNOFF_RUN ?= signoff run signoff/$(L3_TOP).toml -j $(SIGNOFF_JOBS) $(L3_SIGNOFF_FLAGS)

# The checks read the netlist that is handed over, with the chains as stitched again after the tree.
L3_CHECK_SETTINGS = NETLIST=$(L3_WORK)/layout/6_final.v DERATE_NETLIST=$(L3_WORK)/layout/6_final.v \
	SCAN_NETLIST=$(L3_WORK)/layout/6_final.v SCAN_CHAIN_LIST=$(L3_WORK)/layout/scan_chains_final.txt

.PHONY: l3-check-step

# one of the block's checks (CHECK=name) on the derivative's final layout, taken as built
l3-check-step:
	$(L3_MAKE) $(L3_AS_BUILT) $(L3_CHECK_SETTINGS) $(CHECK)

# the derivative's steps in make signoff
L3_SIGNOFF_STEPS := l3-final l3-final-sums l3-signoff-run $(addprefix l3-,$(SIGNOFF_CHECKS)) l3-check-spares l3-check-revision l3-handoff
SIGNOFF_STEPS += $(L3_SIGNOFF_STEPS)

.PHONY: $(addprefix step-,$(L3_SIGNOFF_STEPS))

signoff-steps: $(addprefix step-,$(L3_SIGNOFF_STEPS))

# laid out from synthesis, beside the four-lane chain from the start
step-l3-final:
	@$(call SIGNOFF_STEP,l3-final,$(SIGNOFF_MAKE) l3-place l3-final)

step-l3-final-sums: step-l3-final
	@$(call SIGNOFF_GATE,l3-final-sums,$(call SIGNOFF_SUM_CHECK,$(L3_DIR)/synth/$(L3_TOP).v $(L3_DIR)/layout/6_final.def))

step-l3-signoff-run: step-l3-final-sums step-eco2-plan-sums
	@$(call SIGNOFF_STEP,l3-signoff-run,$(L3_SIGNOFF_RUN),verdict)

$(addprefix step-l3-,$(SIGNOFF_CHECKS)): step-l3-%: step-l3-final-sums
	@$(call SIGNOFF_STEP,l3-$*,$(SIGNOFF_MAKE) l3-check-step CHECK=$*)

$(addprefix step-,l3-check-spares l3-check-revision): step-%: step-l3-final-sums
	@$(call SIGNOFF_STEP,$*,$(SIGNOFF_MAKE) $*)

# the spare list that goes with the views is made by the spare check
step-l3-handoff: step-l3-final-sums step-l3-check-spares step-eco2-plan-sums
	@$(call SIGNOFF_STEP,l3-handoff,$(SIGNOFF_MAKE) l3-handoff)

# The sign-off run joins the queue without route-5's longer run, between releases 1.2 and 1.4, so that
# the queues hold about 4,400 and 3,500 s at release-8's times with about 1,500 s for the derivative.
# The hand-off follows release 1.2's, and the checks run one at a time beside the four-lane checks.
$(call signoff_queue,eco-signoff-run l3-signoff-run eco3-signoff-run)
$(call signoff_queue,eco-handoff l3-handoff)
$(call signoff_queue,$(addprefix l3-,$(SIGNOFF_CHECKS)) l3-check-spares l3-check-revision)
