set here [file dirname [info script]]

# Port budgets count from the mean clock arrival at the registers, which exists only now that the
# tree stands. The constraints are read again for it, and the flow's copy of them ends here.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

source [file join $here scan_reorder.tcl]
estimate_parasitics -placement

set ::clock_report_stage "clock tree"
set timing_stage "clock tree"
source [file join $here report_stage.tcl]
source [file join $here report_clock.tcl]

# Left free, the repair sizes every cell of the design anew for one failing end. It changes only the
# cells of failing paths here.
repair_timing_helper -few_cells
detailed_placement
check_placement -verbose

set ::clock_report_stage "clock tree, repaired"
set timing_stage "clock tree, repaired"
source [file join $here report_stage.tcl]
source [file join $here report_clock.tcl]
source [file join $here clock_rules.tcl]
