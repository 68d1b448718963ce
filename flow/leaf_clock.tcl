# Clock arrival and hold slack at every sink of the leaf clock nets in LEAF_NETS, at one corner and mode,
# for the comparison of a leaf before and after an ECO that adds a sink to it.
foreach lef $::env(LEAF_LEFS) {
  read_lef $lef
}
read_def $::env(LEAF_DEF)
foreach lib $::env(LEAF_LIBS) {
  read_liberty $lib
}
read_sdc $::env(LEAF_SDC)
read_spef $::env(LEAF_SPEF)
set_propagated_clock [all_clocks]

proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> name early late]} {
      return [list $early $late]
    }
  }
  utl::error FLW 941 "no arrival at [get_full_name $pin]"
}

proc worst_hold {inst} {
  set worst ""
  foreach name {D SI} {
    set pins [get_pins -quiet [get_full_name $inst]/$name]
    if {![llength $pins]} {
      continue
    }
    set slack [get_property $pins slack_min]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set report [open $::env(LEAF_REPORT) w]
puts $report "# corner $::env(LEAF_CORNER), mode $::env(LEAF_MODE); times in ps"
puts $report [format "%-60s %-6s %9s %9s %9s" sink pin early late hold]
foreach net_name $::env(LEAF_NETS) {
  set net [get_nets $net_name]
  set lates {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_arrival $pin] early late
    set inst [get_cells -of_objects $pin]
    set hold [worst_hold $inst]
    lappend lates $late
    puts $report [format "%-60s %-6s %9.2f %9.2f %9s" [get_full_name $inst] [get_property $pin lib_pin_name] \
      $early $late [expr {$hold eq "" ? "-" : [format %.2f $hold]}]]
  }
  set lates [lsort -real $lates]
  puts $report [format "net %s: %d sinks, late arrival %.2f to %.2f, spread %.2f" $net_name [llength $lates] \
    [lindex $lates 0] [lindex $lates end] [expr {[lindex $lates end] - [lindex $lates 0]}]]
}
close $report
