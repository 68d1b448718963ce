# worst setup and hold slack at each group of ports, on the flat netlist or on a timing view in a wrapper
foreach liberty $::env(PORTS_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)
read_sdc $::env(PORTS_SDC)
if {[info exists ::env(PORTS_SPEF)] && $::env(PORTS_SPEF) ne ""} {
  read_spef $::env(PORTS_SPEF)
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  regsub {\[[0-9]+\]$} $name {} group
  dict lappend groups $group $port
}

set report [open $::env(PORTS_REPORT) w]
puts $report "# group direction setup_ps hold_ps"
dict for {group ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach kind {max min} {
    set worst "-"
    foreach path_end [find_timing_paths $option $ports -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$slack ne "" && ($worst eq "-" || $slack < $worst)} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  puts $report "$group $direction [join $slacks { }]"
}
close $report
