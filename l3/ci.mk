# The derivative's bench must be the locked bench with the bench patches of releases 1.2 to 1.4, and
# differ from it only in the DUT's module name and the case folder. The reference is patched here from
# the locked bench, not taken from the derivative's copy.
L3_BENCH_PATCHES := eco/3-bench.patch eco/level/3-bench.patch
L3_BENCH_CHECK_DIR ?= $(L3_DIR)/checks/bench_copy
L3_BENCH_CHECK = python3 tests/checks/bench_copy.py --bench tb/ssc_tb.sv \
	$(foreach patch,$(L3_BENCH_PATCHES),--patch $(patch)) --top $(L3_TOP) --cases $(L3_CASES) \
	--work $(L3_BENCH_CHECK_DIR)/reference --copy $(L3_SRC)/tb/ssc_tb.sv

.PHONY: l3-bench-check

# the derivative's bench, then a copy with one more change, where it must fail
l3-bench-check: l3-source
	$(L3_BENCH_CHECK)
	$(L3_BENCH_CHECK) --changed $(L3_BENCH_CHECK_DIR)/changed/ssc_tb.sv
