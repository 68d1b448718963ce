# The grade's bench must be the locked bench with the bench patches of releases 1.2 and 1.4, and differ
# from it only in the DUT's module name and the case folder. The reference is patched here from the
# locked bench, not taken from the grade's copy.
HS_BENCH_PATCHES := eco/3-bench.patch eco/level/3-bench.patch
HS_BENCH_CHECK_DIR ?= $(HS_DIR)/checks/bench_copy
HS_BENCH_CHECK = python3 tests/checks/bench_copy.py --bench tb/ssc_tb.sv \
	$(foreach patch,$(HS_BENCH_PATCHES),--patch $(patch)) --top $(HS_TOP) --cases $(HS_CASES) \
	--work $(HS_BENCH_CHECK_DIR)/reference --copy $(HS_BENCH)

.PHONY: hs-bench-check hs-pins-check

# the grade's bench, then a copy with one more change, where it must fail
hs-bench-check:
	$(HS_BENCH_CHECK)
	$(HS_BENCH_CHECK) --changed $(HS_BENCH_CHECK_DIR)/changed/ssc_tb.sv

# The kept pin table must be the pin order that the four-lane floorplan writes, below its one comment
# line. The table is not made here, since a second make in the four-lane build folder would race CI's
# four-lane placement. CI runs this check after that placement.
HS_PINS_REFERENCE ?= $(LAYOUT_DIR)/pin_order.csv
HS_PINS_CHECK_DIR ?= $(HS_DIR)/checks/kept_pins
HS_PINS_COMPARE = sed '1{/^\#/d}' $(1) | diff $(HS_PINS_REFERENCE) -
# clk one M5 track east
HS_MOVED_PIN := clk
HS_PIN_MOVE_UM := 0.048

hs-pins-check:
	@[ -f $(HS_PINS_REFERENCE) ] || { echo "hs-pins-check: no $(HS_PINS_REFERENCE), which the four-lane floorplan writes"; exit 1; }
	$(call HS_PINS_COMPARE,$(HS_KEPT_PINS))
	@echo "hs-pins-check: $(HS_KEPT_PINS) is $(HS_PINS_REFERENCE) below one comment line"
	mkdir -p $(HS_PINS_CHECK_DIR)
	awk -F, -v OFS=, '$$1 == "$(HS_MOVED_PIN)" { $$5 = sprintf("%.3f", $$5 + $(HS_PIN_MOVE_UM)) } 1' $(HS_KEPT_PINS) \
		> $(HS_PINS_CHECK_DIR)/moved_pin.csv
	@# the copy must fail, and on the moved pin's line alone
	! $(call HS_PINS_COMPARE,$(HS_PINS_CHECK_DIR)/moved_pin.csv) > $(HS_PINS_CHECK_DIR)/moved_pin.diff
	cat $(HS_PINS_CHECK_DIR)/moved_pin.diff
	[ "$$(grep '^[<>]' $(HS_PINS_CHECK_DIR)/moved_pin.diff | cut -c3- | cut -d, -f1 | sort -u)" = "$(HS_MOVED_PIN)" ]
	@echo "hs-pins-check: the copy with $(HS_MOVED_PIN) moved $(HS_PIN_MOVE_UM) um fails, as it should"
