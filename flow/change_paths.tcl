# Worst setup and hold slack through each changed net of an ECO, and the largest slew on its pins, at one
# corner and mode, so that the layouts before and after the change can be compared net by net.
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

proc worst_slack {net delay} {
  set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  set slack [get_property [lindex $paths 0] slack]
  set start [get_full_name [get_property [lindex $paths 0] startpoint]]
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  return [list [format %.2f $slack] $start $end]
}

set report [open $::env(PATHS_REPORT) w]
puts $report "# corner $::env(PATHS_CORNER), mode $::env(PATHS_MODE); times in ps"
puts $report [format "%-44s %9s %9s %9s  %s" net setup hold slew "worst setup path"]
set stream [open $::env(PATHS_NETS)]
foreach name [split [string trim [read $stream]] \n] {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts $report [format "%-44s %9s %9s %9s" $name - - -]
    continue
  }
  set setup [worst_slack $net max]
  set hold [worst_slack $net min]
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
  }
  set path [expr {[llength $setup] > 1 ? "[lindex $setup 1] -> [lindex $setup 2]" : ""}]
  puts $report [format "%-44s %9s %9s %9.2f  %s" $name [lindex $setup 0] [lindex $hold 0] $slew $path]
}
close $stream
close $report
