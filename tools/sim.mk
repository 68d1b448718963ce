VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3

SIM_DIR := $(BUILD)/tb
SIM_THREADS ?= 2
BENCH_TOP := ssc_tb
BENCH_RUNS := workload impulse lateness pending resets gating codes signs first_block saturation gain_write errors
BENCH_PERIOD_NS := 0.9546
BENCH_RTL = $(wildcard rtl/macros/*.sv) $(if $(wildcard $(DESIGN)),$(RTL_FILES),$(wildcard rtl/*.sv))
# the kit's clock gate as a behavioural model; sign-off builds its own from Liberty
BENCH_CELLS := $(wildcard tb/cells/*.sv)
BENCH_PROGRAM := $(SIM_DIR)/obj/bench
XCHECK_DIR := $(SIM_DIR)/xcheck
XCHECK_BENCH ?= tb/ssc_xcheck_tb.sv
XCHECK_SEEDS ?= 1 2
XCHECK_CYCLES ?= 18000

.PHONY: bench xcheck xcheck-broken cases model-test studies signoff-bench

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_CELLS) tb/$(BENCH_TOP).sv
	mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1fs -j $(SIM_THREADS) \
		-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --Mdir $(SIM_DIR)/obj -o bench --top-module $(BENCH_TOP) \
		$(BENCH_RTL) $(BENCH_CELLS) tb/$(BENCH_TOP).sv > $(SIM_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }

# every run must end with BENCH PASS
bench: $(BENCH_PROGRAM)
	@status=0; for run in $(BENCH_RUNS); do \
		$(BENCH_PROGRAM) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/run.$$run.log 2>&1; \
		verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(SIM_DIR)/run.$$run.log | tail -1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(SIM_DIR)/run.$$run.log); \
		printf '%-12s %6s s  %s\n' $$run "$$seconds" "$$verdict"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# four-state simulation: no control output unknown after reset
xcheck: $(BENCH_RTL) $(BENCH_CELLS) $(XCHECK_BENCH)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	@for seed in $(XCHECK_SEEDS); do \
		$(POPPY) sim -f $(XCHECK_DIR)/files.f --top ssc_xcheck_tb --seed $$seed +cycles=$(XCHECK_CYCLES) \
			> $(XCHECK_DIR)/run.$$seed.log 2>&1 || { tail -5 $(XCHECK_DIR)/run.$$seed.log; exit 1; }; \
		grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.$$seed.log || { tail -5 $(XCHECK_DIR)/run.$$seed.log; exit 1; }; \
		echo "seed $$seed: $$(grep '^XCHECK PASS' $(XCHECK_DIR)/run.$$seed.log)"; \
	done

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

studies:
	$(PYTHON) model/study_gain_loop.py
	$(PYTHON) model/study_code_rate.py

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

# the four-state check must fail on a copy whose residual strobe has no reset
xcheck-broken: $(BENCH_RTL) $(BENCH_CELLS) $(XCHECK_BENCH) tests/checks/xcheck_broken.py
	mkdir -p $(XCHECK_DIR)/broken
	python3 tests/checks/xcheck_broken.py --out $(XCHECK_DIR)/broken/rtl $(BENCH_RTL) > $(XCHECK_DIR)/broken/files.f
	printf '%s\n' $(BENCH_CELLS) $(XCHECK_BENCH) >> $(XCHECK_DIR)/broken/files.f
	@if $(POPPY) sim -f $(XCHECK_DIR)/broken/files.f --top ssc_xcheck_tb --seed 1 +cycles=$(XCHECK_CYCLES) \
			> $(XCHECK_DIR)/broken/run.log 2>&1 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/broken/run.log; then \
		echo "the four-state check passed on a broken copy"; exit 1; \
	fi
	@echo "broken copy fails as it should: $$(grep -m1 -i -E 'unknown|error|fail' $(XCHECK_DIR)/broken/run.log)"
