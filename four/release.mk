# the four-lane block's steps in make signoff
FOUR_SIGNOFF_STEPS := four-final four-final-sums four-signoff-run $(addprefix four-,$(SIGNOFF_CHECKS)) four-check-spares \
	four-check-revision four-handoff ports
SIGNOFF_STEPS += $(FOUR_SIGNOFF_STEPS)

.PHONY: step-four-final step-four-final-sums step-ports

signoff-steps: $(addprefix step-,$(FOUR_SIGNOFF_STEPS))

# laid out from synthesis, beside the derivative from the start
step-four-final: step-platform
	@$(call SIGNOFF_STEP,four-final,$(SIGNOFF_MAKE) four-place four-final)

step-four-final-sums: step-four-final
	@$(call SIGNOFF_GATE,four-final-sums,$(call SIGNOFF_SUM_CHECK,$(FOUR_DIR)/synth/$(FOUR_TOP).v $(FOUR_DIR)/layout/6_final.def))

# the directed port and stream tests on the RTL of all three blocks, on their unmended copies and on the
# copies with mutant 7, once
# the layout steps have made every block's sources
step-ports: step-four-final step-l3-final step-hs-final
	@$(call SIGNOFF_STEP,ports,$(SIGNOFF_MAKE) ports-check ports-unmended ports-mutant)

# The four-lane block leads the first sign-off queue and the hand-off and check queues; the derivative's
# sign-off run has the second queue to itself.
$(call signoff_queue,four-signoff-run hs-signoff-run)
$(call signoff_queue,four-handoff l3-handoff)
$(call signoff_queue,$(addprefix four-,$(SIGNOFF_CHECKS)) four-check-spares four-check-revision \
	$(addprefix l3-,$(SIGNOFF_CHECKS)))
