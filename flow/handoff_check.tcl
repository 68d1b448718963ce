foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}

# the delivered netlist, constraints and parasitics, read from outside the project as the SoC team would
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
cd [file dirname $::env(HANDOFF_REPORT)]
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set report [open $::env(HANDOFF_REPORT) w]
puts $report "netlist $::env(HANDOFF_NETLIST), $::env(HANDOFF_MODE) constraints, $::env(HANDOFF_CORNER) corner"
puts $report "instances [llength [get_cells *]], nets [llength [get_nets *]], ports [llength [get_ports *]]"

# Only a port whose net reaches nothing, or a cell output that nothing reads (the open outputs of
# spare cells), may be left without parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend unannotated $name
  }
}
set faults 0
set open_outputs 0
set ports {}
foreach name $unannotated {
  set net [get_nets -quiet $name]
  if {[get_ports -quiet $name] eq ""} {
    set pin [get_pins -quiet $name]
    if {$net eq "" && $pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" ? $pin ne "" : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr open_outputs
      continue
    }
  } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    lappend ports $name
    continue
  }
  puts $report "FAIL parasitics: $name has loads but no parasitics"
  incr faults
}
puts $report "unannotated drivers [llength $unannotated]: ports that reach nothing: [join $ports {, }]; cell outputs that nothing reads: $open_outputs"

# OpenROAD runs the body of with_output_to_variable in a scope of its own and drops its errors, so
# each command is built whole beforehand.
foreach kind {max min} {
  with_output_to_variable worst [list report_worst_slack -$kind -digits 1]
  with_output_to_variable total [list report_tns -$kind -digits 1]
  if {$worst eq "" || $total eq ""} {
    utl::error FLW 997 "no $kind slack reported"
  }
  puts $report "[string trim $worst], [string trim $total]"
}

# worst path from the inputs and to the outputs, by group
foreach {label option ports} [list inputs -from [all_inputs] outputs -to [all_outputs]] {
  set found 0
  foreach kind {max min} {
    with_output_to_variable paths [list report_checks $option $ports -path_delay $kind -format end -group_path_count 1 -digits 1]
    foreach line [split $paths "\n"] {
      if {[regexp {^(max_delay/setup|min_delay/hold) group (.*)$} $line -> check group]} {
        set current "$label, [lindex [split $check /] 1], $group"
      } elseif {[regexp {^(\S+).*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack verdict]} {
        puts $report "$current: $slack ps at $endpoint"
        incr found
      }
    }
  }
  if {$found == 0} {
    utl::error FLW 998 "no path reported from or to the $label"
  }
}
close $report

if {$faults > 0} {
  utl::error FLW 992 "$faults nets lack parasitics; see $::env(HANDOFF_REPORT)"
}
