# Directed port and stream tests on the RTL of the four-lane block, the derivative and the grade, and
# on faulty copies of each, where the tests aimed at the fault must fail.
POPPY ?= poppy
PORTS_DIR := $(BUILD)/ports
PORTS_BENCH := tests/ports/ports_tb.sv
PORTS_PATCH := tests/ports/unmended.patch
PORTS_MUTANT_PATCH := tests/ports/post_soon.patch
PORTS_SIM = $(POPPY) sim -f {files} --top ports_tb +define+PORTS_TOP={top} --seed 1 --threads 1 --build-threads 1 {plusargs}

# block $(1): source folder $(2), lanes $(3), ID $(4); $(5) is extra options
PORTS_RUN = python3 tests/ports/port_bench.py --name $(1) --source $(2) --lanes $(3) --id $(4) \
	--bench $(PORTS_BENCH) --sim '$(PORTS_SIM)' $(5)

# each block's source folder, lanes and ID
PORTS_SOURCE_four = $(ECO3_DIR)/src
PORTS_SOURCE_l3 = $(L3_SRC)
PORTS_SOURCE_hs = $(HS_SRC)
PORTS_LANES_four = 4
PORTS_LANES_l3 = $(L3_LANES)
PORTS_LANES_hs = $(HS_LANES)
PORTS_ID_four = 55C00403
PORTS_ID_l3 = 55C00303
PORTS_ID_hs = 55C00403
PORTS_BLOCK = $(call PORTS_RUN,$(1),$(PORTS_SOURCE_$(1)),$(PORTS_LANES_$(1)),$(PORTS_ID_$(1)),$(2))

# Copies of every block with patch $(2) in folder $(1), where tests $(3) must fail. Every block is tried
# even after one fails, so that the report covers all three.
PORTS_FAILING = status=0; \
	$(foreach block,four l3 hs,$(call PORTS_BLOCK,$(block),--out $(PORTS_DIR)/$(1)/$(block) --patch $(2) --expect fail --tests $(3)) || status=1;)

.PHONY: ports-check ports-four ports-l3 ports-hs ports-unmended ports-mutant

ports-four: eco3-source
	$(call PORTS_BLOCK,four,--out $(PORTS_DIR)/four)

ports-l3: l3-source
	$(call PORTS_BLOCK,l3,--out $(PORTS_DIR)/l3)

ports-hs: hs-source
	$(call PORTS_BLOCK,hs,--out $(PORTS_DIR)/hs)

ports-check: ports-four ports-l3 ports-hs

# Test e is not run on the unmended copies, because it aims at the soon flag of a post and is judged on
# the mutant copies.
ports-unmended: eco3-source l3-source hs-source
	@$(call PORTS_FAILING,unmended,$(PORTS_PATCH),cbda) \
	if [ $$status -eq 0 ]; then echo "ports-unmended: tests a to d fail on every unmended copy"; \
	else echo "ports-unmended: a test did not fail on an unmended copy"; exit 1; fi

# test e alone on copies whose soon flag is raised by every post, whatever the posted stamp
ports-mutant: eco3-source l3-source hs-source
	@$(call PORTS_FAILING,mutant,$(PORTS_MUTANT_PATCH),e) \
	if [ $$status -eq 0 ]; then echo "ports-mutant: test e fails on every mutant copy"; \
	else echo "ports-mutant: test e did not fail on a mutant copy"; exit 1; fi
