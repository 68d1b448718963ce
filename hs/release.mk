# the grade's steps in make signoff
HS_SIGNOFF_STEPS := hs-final hs-signoff-run $(addprefix hs-,$(SIGNOFF_CHECKS)) hs-check-spares hs-check-revision \
	hs-handoff hs-abstract-check hs-period-check hs-power-compare
SIGNOFF_STEPS += $(HS_SIGNOFF_STEPS)

.PHONY: step-hs-final step-hs-abstract-check step-hs-period-check step-hs-power-compare

signoff-steps: $(addprefix step-,$(HS_SIGNOFF_STEPS))

# Laid out from synthesis once the derivative's layout has ended and passed its sums, so that at most
# two layouts run at once beside the sign-off runs.
step-hs-final: | step-l3-final-sums
	@$(call SIGNOFF_STEP,hs-final,$(SIGNOFF_MAKE) hs-place hs-final)

# the grade's abstract view against release 1.4's, and the period that its views and reports were made at
step-hs-abstract-check: step-hs-handoff step-eco3-handoff
	@$(call SIGNOFF_STEP,hs-abstract-check,$(SIGNOFF_MAKE) hs-abstract-check)

step-hs-period-check: step-hs-handoff
	@$(call SIGNOFF_STEP,hs-period-check,$(SIGNOFF_MAKE) hs-period-check)

# the grade's workload power against release 1.4's, from both sign-off runs
step-hs-power-compare: step-hs-signoff-run step-eco3-signoff-run
	@$(call SIGNOFF_STEP,hs-power-compare,$(SIGNOFF_MAKE) hs-power-compare)

# The sign-off run joins the first queue after release 1.4's mutants, and the hand-off follows the
# derivative's. The checks run one at a time after the derivative's.
$(call signoff_queue,eco3-mutants hs-signoff-run)
$(call signoff_queue,l3-handoff hs-handoff)
$(call signoff_queue,l3-check-revision $(addprefix hs-,$(SIGNOFF_CHECKS)) hs-check-spares hs-check-revision)
