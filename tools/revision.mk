# The spare groups of release 1.3 on release 1.2's final database. The revision patch then starts
# from this database (ECO_PLACE_START).
$(ECO2_LAYOUT)/spared.odb: $(ECO2_SPARE_PLAN) $(BUILD)/eco/layout/6_final.gds flow/spare_insert.tcl
	env SPARE_START=$(abspath $(BUILD)/eco/layout/6_final.odb) SPARE_PLAN=$(abspath $(ECO2_SPARE_PLAN)) \
		SPARE_CELLS=$(ECO2_LAYOUT)/spare_cells.txt SPARE_NETS=$(ECO2_LAYOUT)/spare_nets.txt FILL_CELLS="$(ECO_FILL_CELLS)" \
		SPARE_ODB=$(abspath $@).tmp SPARE_DEF=$(abspath $(ECO2_LAYOUT))/spared.def \
		$(LAYPNR) -no_init -exit -threads $(PNR_THREADS) -log $(ECO2_LAYOUT)/spare_insert.log flow/spare_insert.tcl \
		> /dev/null 2>&1 || { tail -20 $(ECO2_LAYOUT)/spare_insert.log; exit 1; }
	mv $@.tmp $@
