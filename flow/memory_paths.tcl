# worst setup and hold paths at the memories' pins, on a stage database with placement estimates
foreach lib $::env(MEMORY_PATHS_LIBERTY) {
  read_liberty $lib
}
read_db $::env(MEMORY_PATHS_ODB)
read_sdc $::env(MEMORY_PATHS_SDC)
source $::env(MEMORY_PATHS_SET_RC)
estimate_parasitics -placement

set macros [get_cells -hierarchical *u_macro]
set inputs [get_pins -of_objects $macros -filter "direction == input"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]

puts "memory inputs, setup"
report_checks -to $inputs -path_delay max -format end -group_path_count 4
puts "memory outputs, setup"
report_checks -through $outputs -path_delay max -format end -group_path_count 4
puts "memory inputs, hold"
report_checks -to $inputs -path_delay min -format end -group_path_count 4
