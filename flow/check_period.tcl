foreach liberty $::env(PERIOD_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(PERIOD_NETLIST)
link_design $::env(PERIOD_TOP)
read_sdc $::env(PERIOD_SDC)

with_output_to_variable units {report_units}
if {![regexp -line {^\s*time\s+(\S+)\s*$} $units -> time_unit]} {
    puts "no time unit in report_units"
    exit 1
}
puts "time unit $time_unit"

foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts "clock [get_name $clock] period [get_property $clock period] sources $sources"
}
puts "clocks read from $::env(PERIOD_SDC)"
exit 0
