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

.PHONY: ports-check ports-four ports-l3 ports-hs ports-unmended ports-mutant

ports-four: eco3-source
	$(call PORTS_RUN,four,$(ECO3_DIR)/src,4,55C00403,--out $(PORTS_DIR)/four)

ports-l3: l3-source
	$(call PORTS_RUN,l3,$(L3_SRC),$(L3_LANES),55C00303,--out $(PORTS_DIR)/l3)

ports-hs: hs-source
	$(call PORTS_RUN,hs,$(HS_SRC),$(HS_LANES),55C00403,--out $(PORTS_DIR)/hs)

ports-check: ports-four ports-l3 ports-hs

# Every block is tried even after one fails, so that the report covers all three. Test e is not run on
# the unmended copies, because it aims at the soon flag of a post and is judged on the mutant copies.
ports-unmended: eco3-source l3-source hs-source
	@status=0; \
	$(call PORTS_RUN,four,$(ECO3_DIR)/src,4,55C00403,--out $(PORTS_DIR)/unmended/four --patch $(PORTS_PATCH) --expect fail --tests cbda) || status=1; \
	$(call PORTS_RUN,l3,$(L3_SRC),$(L3_LANES),55C00303,--out $(PORTS_DIR)/unmended/l3 --patch $(PORTS_PATCH) --expect fail --tests cbda) || status=1; \
	$(call PORTS_RUN,hs,$(HS_SRC),$(HS_LANES),55C00403,--out $(PORTS_DIR)/unmended/hs --patch $(PORTS_PATCH) --expect fail --tests cbda) || status=1; \
	if [ $$status -eq 0 ]; then echo "ports-unmended: tests a to d fail on every unmended copy"; \
	else echo "ports-unmended: a test did not fail on an unmended copy"; exit 1; fi

# test e alone on copies whose soon flag is raised by every post, whatever the posted stamp
ports-mutant: eco3-source l3-source hs-source
	@status=0; \
	$(call PORTS_RUN,four,$(ECO3_DIR)/src,4,55C00403,--out $(PORTS_DIR)/mutant/four --patch $(PORTS_MUTANT_PATCH) --expect fail --tests e) || status=1; \
	$(call PORTS_RUN,l3,$(L3_SRC),$(L3_LANES),55C00303,--out $(PORTS_DIR)/mutant/l3 --patch $(PORTS_MUTANT_PATCH) --expect fail --tests e) || status=1; \
	$(call PORTS_RUN,hs,$(HS_SRC),$(HS_LANES),55C00403,--out $(PORTS_DIR)/mutant/hs --patch $(PORTS_MUTANT_PATCH) --expect fail --tests e) || status=1; \
	if [ $$status -eq 0 ]; then echo "ports-mutant: test e fails on every mutant copy"; \
	else echo "ports-mutant: test e did not fail on a mutant copy"; exit 1; fi
