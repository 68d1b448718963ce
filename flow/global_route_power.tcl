set here [file dirname [info script]]

# registers back to smaller twins on the global routes, whose nets are routed again
global_route -start_incremental
source [file join $here register_recovery.tcl]
global_route -end_incremental
estimate_parasitics -global_routing

source [file join $here report_global_route.tcl]
