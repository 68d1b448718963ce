# the derivative's steps in make signoff
L3_SIGNOFF_STEPS := l3-final l3-final-sums l3-signoff-run $(addprefix l3-,$(SIGNOFF_CHECKS)) l3-check-spares l3-check-revision l3-handoff
SIGNOFF_STEPS += $(L3_SIGNOFF_STEPS)

.PHONY: step-l3-final step-l3-final-sums

signoff-steps: $(addprefix step-,$(L3_SIGNOFF_STEPS))

# laid out from synthesis, beside the four-lane chain from the start
step-l3-final: step-platform
	@$(call SIGNOFF_STEP,l3-final,$(SIGNOFF_MAKE) l3-place l3-final)

step-l3-final-sums: step-l3-final
	@$(call SIGNOFF_GATE,l3-final-sums,$(call SIGNOFF_SUM_CHECK,$(L3_DIR)/synth/$(L3_TOP).v $(L3_DIR)/layout/6_final.def))

# the checks run one at a time after the four-lane block's
$(call signoff_queue,$(addprefix l3-,$(SIGNOFF_CHECKS)) l3-check-spares l3-check-revision)
