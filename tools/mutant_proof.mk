# Proof that a mutant of the RTL changes no output. A sed makes the mutant in a copy of the RTL, which
# is synthesized and checked against the reference of the RTL as it stands, by the synthesis and
# equivalence rules.
MUTANT_DIR = $(abspath $(BUILD))/mutant
MUTANT_FILE ?= rtl/ssc_registers.sv

# Response registers loaded in every cycle but that of access_done. The checker lets the two clocks tick
# in any order, and finds a difference after an APB reset in mid-access when a pclk period is at most
# about two clk periods. At the specified clocks the response is the same, so this proof fails.
MUTANT_SED ?= /if (access_done) begin/{N;s/(access_done)\( begin\n *response_error\)/(!access_done)\1/}

# The slot_distance survivor of ssc_staging.sv, bit 2 held at 0 in the comparison, is proved equal by
#   make mutant-proof MUTANT_FILE=rtl/ssc_staging.sv 'MUTANT_SED=s/slot_distance \(>= 5.sd8 ?\)/(slot_distance \& ~(1 << 2)) \1/'

# acknowledge raised in every cycle but that of access_done, which the check must refuse
MUTANT_BROKEN_SED ?= /if (access_done) begin/{N;s/(access_done)\( begin\n *acknowledge\)/(!access_done)\1/}

.PHONY: mutant-proof mutant-proof-broken

# mutant copy in folder $(1) made with sed $(2), its netlist, and the check of that netlist
define MUTANT_EQUIV
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
	sed -e '$(2)' $(MUTANT_FILE) > $(1)/$(MUTANT_FILE)
	@if diff -u $(MUTANT_FILE) $(1)/$(MUTANT_FILE) > $(1)/mutant.patch; then \
		echo "the sed changed nothing in $(MUTANT_FILE)"; exit 1; fi
	@cat $(1)/mutant.patch
	$(MAKE) --no-print-directory BUILD=$(1)/build RTL_FILES="$(addprefix $(1)/,$(RTL_FILES))" synth \
		> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	-$(MAKE) --no-print-directory BUILD=$(1)/build -o $(1)/build/synth/$(TOP).v equiv > $(1)/equiv.log 2>&1
endef

# the checker exits with 0 for equal, 1 for a difference and 2 for no answer
MUTANT_STATUS = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["exit_code"])' $(1)/build/equiv/synth/report.json

mutant-proof: $(PLATFORM)/grade.tcl
	$(call MUTANT_EQUIV,$(MUTANT_DIR)/proof,$(MUTANT_SED))
	@grep -h Verdict $(MUTANT_DIR)/proof/build/equiv/synth/run.log || { tail -20 $(MUTANT_DIR)/proof/equiv.log; exit 1; }
	@status=$$($(call MUTANT_STATUS,$(MUTANT_DIR)/proof)); [ "$$status" = 0 ] || { echo "mutant-proof: exit $$status"; exit 1; }

mutant-proof-broken: $(PLATFORM)/grade.tcl
	$(call MUTANT_EQUIV,$(MUTANT_DIR)/broken,$(MUTANT_BROKEN_SED))
	@grep -h Verdict $(MUTANT_DIR)/broken/build/equiv/synth/run.log || { tail -20 $(MUTANT_DIR)/broken/equiv.log; exit 1; }
	@status=$$($(call MUTANT_STATUS,$(MUTANT_DIR)/broken)); [ "$$status" = 1 ] \
		|| { echo "mutant-proof-broken: exit $$status, where a difference must be found"; exit 1; }
	@echo "mutant-proof-broken: the broken mutant differs, as it should"
