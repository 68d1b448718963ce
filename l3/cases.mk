# The derivative's cases come from release 1.4's model with three lanes, and are committed in their own
# folder. The block's own generator must still give the locked four-lane cases byte for byte.
L3_CASES_MAKE = python3 $(L3_SRC)/model/make_cases.py --lanes $(L3_LANES) --out $(L3_CASES)
L3_CASES_DIR := $(L3_DIR)/cases
L3_CASES_DIFFER := '^differs from the model: errors/residuals.txt'
L3_LATE_FLAG_DIR := $(L3_DIR)/late_flag

.PHONY: l3-cases l3-cases-check late-flag-check

l3-cases: l3-source
	$(L3_CASES_MAKE)

# Both case sets against their generators, then a copy of each set's errors run with one residual more,
# where the compare must fail
l3-cases-check: l3-source
	$(L3_CASES_MAKE) --check
	python3 model/make_cases.py --check
	rm -rf $(L3_CASES_DIR)
	mkdir -p $(L3_CASES_DIR)/three $(L3_CASES_DIR)/four
	cp -r $(L3_CASES)/errors $(L3_CASES_DIR)/three/
	cp -r tests/cases/errors $(L3_CASES_DIR)/four/
	echo "0 00 00" >> $(L3_CASES_DIR)/three/errors/residuals.txt
	echo "0 00 00" >> $(L3_CASES_DIR)/four/errors/residuals.txt
	@if python3 $(L3_SRC)/model/make_cases.py errors --lanes $(L3_LANES) --out $(L3_CASES_DIR)/three --check \
			> $(L3_CASES_DIR)/three.log 2>&1; then \
		echo "l3-cases-check: the changed three-lane copy passed"; exit 1; fi
	@grep -q $(L3_CASES_DIFFER) $(L3_CASES_DIR)/three.log || { cat $(L3_CASES_DIR)/three.log; \
		echo "l3-cases-check: the changed three-lane copy failed for another reason"; exit 1; }
	@if python3 model/make_cases.py errors --out $(L3_CASES_DIR)/four --check > $(L3_CASES_DIR)/four.log 2>&1; then \
		echo "l3-cases-check: the changed four-lane copy passed"; exit 1; fi
	@grep -q $(L3_CASES_DIFFER) $(L3_CASES_DIR)/four.log || { cat $(L3_CASES_DIR)/four.log; \
		echo "l3-cases-check: the changed four-lane copy failed for another reason"; exit 1; }
	@echo "l3-cases-check: both changed copies fail, as they should"

# The bench of release 1.4 and the derivative's bench each pass on their design and fail on a copy
# whose STATUS.level_ready is set one edge after the update.
late-flag-check: l3-source eco3-source
	python3 tests/checks/late_flag.py --config signoff/$(TOP)_eco3.toml --out $(L3_LATE_FLAG_DIR)/eco3
	python3 tests/checks/late_flag.py --config signoff/$(L3_TOP).toml --out $(L3_LATE_FLAG_DIR)/l3
