# The grade's cases come from release 1.4's model with the grade's own model patch (hs/1-model.patch), at the
# grade's core period, and are committed in their own folder. At the four-lane period the same generator
# must still give release 1.4's cases, and the block's own generator the locked ones.
HS_PERIOD_PS := $(shell python3 -c 'print(round($(HS_PERIOD_NS) * 1000, 3))')
HS_CASES_MAKE = python3 $(HS_SRC)/model/make_cases.py --period-ps $(HS_PERIOD_PS) --out $(HS_CASES)
HS_CASES_WORK ?= $(HS_DIR)/cases
HS_CASES_DIFFER := '^differs from the model: errors/residuals.txt'

.PHONY: hs-cases hs-cases-check

hs-cases: hs-source
	$(HS_CASES_MAKE)

# The cases at both periods against their generators, then a copy of the grade's errors run with one residual
# more, where the compare must fail
hs-cases-check: hs-source
	$(HS_CASES_MAKE) --check
	python3 $(HS_SRC)/model/make_cases.py --check
	python3 model/make_cases.py --check
	rm -rf $(HS_CASES_WORK)
	mkdir -p $(HS_CASES_WORK)
	cp -r $(HS_CASES)/errors $(HS_CASES_WORK)/
	echo "0 00 00" >> $(HS_CASES_WORK)/errors/residuals.txt
	@if python3 $(HS_SRC)/model/make_cases.py errors --period-ps $(HS_PERIOD_PS) --out $(HS_CASES_WORK) --check \
			> $(HS_CASES_WORK)/errors.log 2>&1; then \
		echo "hs-cases-check: the changed copy of the grade's errors case passed"; exit 1; fi
	@grep -q $(HS_CASES_DIFFER) $(HS_CASES_WORK)/errors.log || { cat $(HS_CASES_WORK)/errors.log; \
		echo "hs-cases-check: the changed copy failed for another reason"; exit 1; }
	@echo "hs-cases-check: the changed copy fails, as it should"
