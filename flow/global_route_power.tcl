set here [file dirname [info script]]

# Registers go back to smaller twins on the global routes, and then hold buffers that the stronger
# registers needed come out. The nets that they touch are routed again.
global_route -start_incremental
source [file join $here register_recovery.tcl]
source [file join $here hold_recovery.tcl]
global_route -end_incremental
estimate_parasitics -global_routing

source [file join $here report_global_route.tcl]
