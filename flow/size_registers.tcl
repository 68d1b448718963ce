# A register whose output net is over the slew limit, with the margin that routing may add, is sized
# up to its strongest twin of the same threshold voltage that meets it, in place of a repeater.
set block [ord::get_db_block]
set db [ord::get_db]
set limit [expr {$::env(REGISTER_SLEW_LIMIT) * (1.0 - $::env(REGISTER_SLEW_MARGIN) / 100.0)}]
estimate_parasitics -placement

set resized [dict create]
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx([0-9])_ASAP7_75t_(\w+)$} $master -> size flavor]} continue
  set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/QN]
  if {$pin eq "" || [get_property $pin slew_max] <= $limit} continue
  set done 0
  foreach stronger $::env(REGISTER_SIZES) {
    set twin [$db findMaster SDFHx${stronger}_ASAP7_75t_$flavor]
    if {$stronger <= $size || $twin eq "NULL"} continue
    $inst swapMaster $twin
    estimate_parasitics -placement
    if {[get_property $pin slew_max] <= $limit} {
      dict incr resized "x$size to x$stronger"
      set done 1
      break
    }
  }
  # no twin is strong enough, so the net gets repeaters as before
  if {!$done} {
    $inst swapMaster [$db findMaster $master]
    incr left
  }
}
utl::info FLW 966 "registers sized for their loads: $resized; $left left to repair"
