# Port buffers are made here rather than by the placement step, so that each joins the fence of the
# logic behind it before global placement. Left out of the fences they are spread into the west strip,
# the only room that the fences leave, hundreds of microns from their pins.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set joined [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  # placement's buffer removal leaves them, as sign-off wants a buffer at every port that switches
  $inst setDoNotTouch 1
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] ne $inst && $group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  if {![dict size $votes]} {
    dict incr joined none
    continue
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [$block findGroup $best] addInst $inst
  dict incr joined $best
}
utl::info FLW 932 "port buffers by the fence that they joined: $joined"
