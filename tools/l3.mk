# Worst paths at the memories' pins on a stage database of the derivative (STAGE=3_place by default), at
# the slow corner with placement estimates, for comparing floorplans.
L3_PATHS_STAGE ?= 3_place

.PHONY: memory-paths

memory-paths: $(PNR_RESULTS)/$(L3_PATHS_STAGE).odb flow/memory_paths.tcl
	env MEMORY_PATHS_LIBERTY="$(SLOW_LIBS)" MEMORY_PATHS_ODB=$< MEMORY_PATHS_SDC=$(SDC_FUNC) \
		GRADE_TCL=$(realpath $(PLATFORM))/grade.tcl MEMORY_PATHS_SET_RC=$(realpath $(PLATFORM))/setRC.tcl \
		$(LAYPNR) -no_init -exit -threads $(THREADS) -log $(LAYOUT_DIR)/reports/memory_paths.$(L3_PATHS_STAGE).log \
		flow/memory_paths.tcl > /dev/null 2>&1 || { tail -5 $(LAYOUT_DIR)/reports/memory_paths.$(L3_PATHS_STAGE).log; exit 1; }
	grep -E '^(memory|g_lane|u_delay)' $(LAYOUT_DIR)/reports/memory_paths.$(L3_PATHS_STAGE).log
