# With a grade item pending, --release fails the grade's run. The release run is then
# make signoff SIGNOFF_FLAGS=--release HS_SIGNOFF_FLAGS=, and the step keeps the grade's SIGNOFF OPEN as
# not signed off while the other runs keep --release.
HS_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
HS_SIGNOFF_RUN ?= signoff run signoff/$(HS_TOP).toml -j $(SIGNOFF_JOBS) $(HS_SIGNOFF_FLAGS)

# The checks read the netlist that is handed over, with the chains as stitched again after the tree.
HS_CHECK_SETTINGS = NETLIST=$(HS_WORK)/layout/6_final.v DERATE_NETLIST=$(HS_WORK)/layout/6_final.v \
	SCAN_NETLIST=$(HS_WORK)/layout/6_final.v SCAN_CHAIN_LIST=$(HS_WORK)/layout/scan_chains_final.txt

.PHONY: hs-check-step

# one of the block's checks (CHECK=name) on the grade's final layout, taken as built
hs-check-step:
	$(HS_MAKE) $(HS_AS_BUILT) $(HS_CHECK_SETTINGS) $(CHECK)

# the grade's steps in make signoff
HS_SIGNOFF_STEPS := hs-final hs-signoff-run $(addprefix hs-,$(SIGNOFF_CHECKS)) hs-check-spares hs-check-revision \
	hs-handoff hs-abstract-check hs-period-check
SIGNOFF_STEPS += $(HS_SIGNOFF_STEPS)

.PHONY: $(addprefix step-,$(HS_SIGNOFF_STEPS))

signoff-steps: $(addprefix step-,$(HS_SIGNOFF_STEPS))

# Laid out from synthesis once the derivative's layout has ended, so that at most two layouts run at
# once beside the sign-off runs.
step-hs-final: | step-l3-final-sums
	@$(call SIGNOFF_STEP,hs-final,$(SIGNOFF_MAKE) hs-place hs-final)

step-hs-signoff-run: step-hs-final step-eco2-plan-sums
	@$(call SIGNOFF_STEP,hs-signoff-run,$(HS_SIGNOFF_RUN),verdict)

$(addprefix step-hs-,$(SIGNOFF_CHECKS)): step-hs-%: step-hs-final
	@$(call SIGNOFF_STEP,hs-$*,$(SIGNOFF_MAKE) hs-check-step CHECK=$*)

$(addprefix step-,hs-check-spares hs-check-revision): step-%: step-hs-final
	@$(call SIGNOFF_STEP,$*,$(SIGNOFF_MAKE) $*)

step-hs-handoff: step-hs-final step-hs-check-spares step-eco2-plan-sums
	@$(call SIGNOFF_STEP,hs-handoff,$(SIGNOFF_MAKE) hs-handoff)

# the grade's abstract view against release 1.4's, and the period that its views and reports were made at
step-hs-abstract-check: step-hs-handoff step-eco3-handoff
	@$(call SIGNOFF_STEP,hs-abstract-check,$(SIGNOFF_MAKE) hs-abstract-check)

step-hs-period-check: step-hs-handoff
	@$(call SIGNOFF_STEP,hs-period-check,$(SIGNOFF_MAKE) hs-period-check)

# The sign-off run joins the first queue after release 1.4's mutants, and the hand-off follows the
# derivative's. The checks run one at a time after the derivative's.
$(call signoff_queue,eco3-mutants hs-signoff-run)
$(call signoff_queue,l3-handoff hs-handoff)
$(call signoff_queue,l3-check-revision $(addprefix hs-,$(SIGNOFF_CHECKS)) hs-check-spares hs-check-revision)
