set here [file dirname [info script]]

# placed timing before repair
set timing_stage "detailed placement"
source [file join $here report_stage.tcl]

# Sign-off wants a buffer at every port that switches, and timing repair would take out those that
# the placement stage put there, so they are kept as they are.
source [file join $here port_buffers.tcl]
set kept 0
foreach inst [port_buffers [ord::get_db_block]] {
  $inst setDoNotTouch 1
  incr kept
}
utl::info FLW 931 "$kept port buffers kept from repair"

# Setup repair on placement wires, so that the clock tree starts from a placement that meets the
# clock. Hold waits for the tree.
repair_timing_helper -setup

source [file join $here fence_join.tcl]
detailed_placement
check_placement -verbose

set timing_stage "setup repair"
source [file join $here report_stage.tcl]
