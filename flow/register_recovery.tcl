# Registers that setup repair made stronger than their paths need go back to a smaller twin, because
# the clock pin of SDFHx4 draws about half as much again as those of the smaller sizes in every cycle.
# A register is taken down only where the worst setup slack at its data input and through its output
# stays above REGISTER_SLACK_FLOOR, and its output slew within REGISTER_SLEW_MARGIN of the limit.
set block [ord::get_db_block]
set db [ord::get_db]
set floor $::env(REGISTER_SLACK_FLOOR)
set slew_limit [expr {$::env(REGISTER_SLEW_LIMIT) * (1.0 - $::env(REGISTER_SLEW_MARGIN) / 100.0)}]

set smaller [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx([234])_ASAP7_75t_(\w+)$} $master -> size flavor]} continue
  set name [string map {\\ {}} [$inst getName]]
  set pin [get_pins -quiet $name/QN]
  set data [get_pins -quiet $name/D]
  if {$pin eq "" || $data eq "" || [get_property $pin slack_max] < $floor || [get_property $data slack_max] < $floor} continue
  set done 0
  foreach twin_size {1 2 3} {
    if {$twin_size >= $size} break
    set twin [$db findMaster SDFHx${twin_size}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    if {[get_property $pin slack_max] >= $floor && [get_property $data slack_max] >= $floor
        && [get_property $pin slew_max] <= $slew_limit} {
      dict incr smaller "x$size to x$twin_size"
      set done 1
      break
    }
  }
  if {!$done} {
    $inst swapMaster [$db findMaster $master]
    incr kept
  }
}
utl::info FLW 968 "registers taken to a smaller twin: $smaller; $kept kept"
