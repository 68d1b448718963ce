POPPY ?= poppy
SCAN_DIR := $(BUILD)/checks/scan
SCAN_NETLIST ?= $(BUILD)/layout/3_place.v
SCAN_CHAIN_LIST ?= $(BUILD)/layout/scan_chains.txt
SCAN_THREADS ?= 4
SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_SOURCES := tests/scan/scan_bench.py $(SCAN_BENCH) $(wildcard rtl/macros/*.sv)
# the two links that the broken copy exchanges, as chain:position
SCAN_SWAP ?= --first 5:300 --second 6:300

.PHONY: scan-sim scan-sim-broken

# bench inputs for netlist $(1) in folder $(2)
SCAN_PREPARE = python3 tests/scan/scan_bench.py --chains $(SCAN_CHAIN_LIST) --netlist $(1) --models $(SCAN_MODELS) \
	$(foreach model,$(wildcard rtl/macros/*.sv),--macro $(model)) --bench $(SCAN_BENCH) --top $(TOP) --out $(2) $(if $(SPARE_USED),--used $(SPARE_USED))

# one shift run in folder $(1) with seed $(2) and plusargs $(3); the log is $(1)/run.$(2).log
SCAN_RUN = $(POPPY) sim -f $(1)/files.f --top scan_shift_tb --seed $(2) -nospecify \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) +seed=$(2) $(3) > $(1)/run.$(2).log 2>&1

# walking bits and random bits through every chain, once with the resets released and once asserted
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_SOURCES)
	$(call SCAN_PREPARE,$(SCAN_NETLIST),$(SCAN_DIR)/netlist)
	@for run in 1: 2:+reset_asserted; do \
		seed=$${run%%:*}; \
		$(call SCAN_RUN,$(SCAN_DIR)/netlist,$$seed,$${run#*:}) || { tail -25 $(SCAN_DIR)/netlist/run.$$seed.log; exit 1; }; \
		grep -q '^SCAN PASS' $(SCAN_DIR)/netlist/run.$$seed.log || { tail -25 $(SCAN_DIR)/netlist/run.$$seed.log; exit 1; }; \
	done
	@sed -n '/^chain  flops/,/^SCAN/p' $(SCAN_DIR)/netlist/run.1.log
	@grep -h '^SCAN PASS' $(SCAN_DIR)/netlist/run.2.log

# the same bench on a copy with two links exchanged between chains, where it must fail
scan-sim-broken: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_SOURCES) tests/scan/swap_links.py
	python3 tests/scan/swap_links.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) $(SCAN_SWAP) \
		--out $(SCAN_DIR)/broken/swapped.v
	$(call SCAN_PREPARE,$(SCAN_DIR)/broken/swapped.v,$(SCAN_DIR)/broken)
	@if $(call SCAN_RUN,$(SCAN_DIR)/broken,1,); then \
		tail -20 $(SCAN_DIR)/broken/run.1.log; echo "scan-sim-broken: the swapped links passed"; exit 1; fi
	@grep -q '^chain  flops' $(SCAN_DIR)/broken/run.1.log && grep -q 'SCAN FAIL' $(SCAN_DIR)/broken/run.1.log \
		|| { tail -20 $(SCAN_DIR)/broken/run.1.log; echo "scan-sim-broken: the run ended without a verdict"; exit 1; }
	@sed -n '/^chain  flops/,/SCAN FAIL/p' $(SCAN_DIR)/broken/run.1.log | awk '$$1 == "chain" || $$NF != 0 || /SCAN/'
	@echo "scan-sim-broken: the swapped links failed the shift, as they should"
