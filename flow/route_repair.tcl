set here [file dirname [info script]]
set block [ord::get_db_block]

# The routers leave some nets longer than the estimates that repair worked from, so slew and load are
# repaired once more on the extracted wires, and the touched nets are routed again.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# The functional constraints hold scan_en and scan_mode constant, and the timer gives a constant net
# no slew. Sign-off judges those nets too, so their case analysis is lifted while slew, load and
# fanout are counted and repaired, and set again to the functional values after.
proc electrical_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
set scan_controls [get_ports {scan_en scan_mode}]

extract_routed $::env(RESULTS_DIR)/5_2_route.spef
set timing_stage "detailed route, extracted"
set timing_parasitics ""
source [file join $here report_stage.tcl]
unset_case_analysis $scan_controls
set before [electrical_misses]

# cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

source [file join $here route_layers.tcl]
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The port buffers, kept from timing repair so far, may be sized or followed by a buffer now.
source [file join $here port_buffers.tcl]
foreach inst [port_buffers $block] {
  $inst setDoNotTouch 0
}
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every cell that is new, resized or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 985 "route repair: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0
source [file join $here route_check.tcl]

extract_routed $::env(RESULTS_DIR)/5_2_route.spef
set after [electrical_misses]
set_case_analysis 0 $scan_controls
set timing_stage "route repair, extracted"
source [file join $here report_stage.tcl]

set report [open $::env(STAGE_TIMING_REPORT) a]
puts $report "slew, load and fanout misses on the extracted wires, scan controls free: before $before, after $after"
close $report
if {$after ne "0 0 0"} {
  utl::warn FLW 987 "route repair: slew, load and fanout misses from $before to $after, not all mended"
} else {
  utl::info FLW 986 "route repair: slew, load and fanout misses from $before to $after"
}
