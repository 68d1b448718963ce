# the grade's steps in make signoff
HS_SIGNOFF_STEPS := hs-final hs-final-sums hs-signoff-run $(addprefix hs-,$(SIGNOFF_CHECKS)) hs-check-spares hs-check-revision \
	hs-handoff hs-abstract-check hs-period-check hs-power-compare
SIGNOFF_STEPS += $(HS_SIGNOFF_STEPS)

.PHONY: step-hs-final step-hs-final-sums step-hs-abstract-check step-hs-period-check step-hs-power-compare

signoff-steps: $(addprefix step-,$(HS_SIGNOFF_STEPS))

# Laid out from synthesis once the derivative's layout has ended and passed its sums, so that at most
# two layouts run at once beside the sign-off runs.
step-hs-final: step-platform | step-l3-final-sums
	@$(call SIGNOFF_STEP,hs-final,$(SIGNOFF_MAKE) hs-place hs-final)

step-hs-final-sums: step-hs-final
	@$(call SIGNOFF_GATE,hs-final-sums,$(call SIGNOFF_SUM_CHECK,$(HS_DIR)/synth/$(HS_TOP).v $(HS_DIR)/layout/6_final.def))

# the grade's abstract view against the four-lane block's, and the period that its views and reports were made at
step-hs-abstract-check: step-hs-handoff step-four-handoff
	@$(call SIGNOFF_STEP,hs-abstract-check,$(SIGNOFF_MAKE) hs-abstract-check)

step-hs-period-check: step-hs-handoff
	@$(call SIGNOFF_STEP,hs-period-check,$(SIGNOFF_MAKE) hs-period-check)

# the grade's workload power against the four-lane block's, from both sign-off runs
step-hs-power-compare: step-hs-signoff-run step-four-signoff-run
	@$(call SIGNOFF_STEP,hs-power-compare,$(SIGNOFF_MAKE) hs-power-compare)

# The sign-off run follows the four-lane block's, and the hand-off the derivative's. The checks run one
# at a time after the derivative's.
$(call signoff_queue,l3-handoff hs-handoff)
$(call signoff_queue,l3-check-revision $(addprefix hs-,$(SIGNOFF_CHECKS)) hs-check-spares hs-check-revision)
