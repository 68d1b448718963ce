# failing setup endpoints of a routed netlist at another core period, one path an endpoint, with the
# input pins shown so that wire and cell delays can be told apart
foreach lib $::env(GRADE_PATHS_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(GRADE_PATHS_NETLIST)
link_design $::env(GRADE_PATHS_TOP)
read_spef $::env(GRADE_PATHS_SPEF)

# the port budgets count from the routed tree's mean clock arrival, as in sign-off
set clock_tree_built 1
read_sdc $::env(GRADE_PATHS_SDC)
set_propagated_clock [all_clocks]

report_tns
report_wns
report_checks -path_delay max -group_path_count $::env(GRADE_PATHS_COUNT) -endpoint_path_count 1 -slack_max 0 \
  -fields {input_pins} -digits 1
