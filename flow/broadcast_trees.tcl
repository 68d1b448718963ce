# the flow sources this inside a procedure, so the procedures below share this as a global
global column_west
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# lane columns from the lane fences, lane 0 from the core's west edge
set columns {}
foreach region [$block getRegions] {
  if {![regexp {^lane([0-9]+)$} [$region getName] -> lane]} continue
  set x0 {}
  set x1 {}
  foreach box [$region getBoundaries] {
    lappend x0 [$box xMin]
    lappend x1 [$box xMax]
  }
  lappend columns [list $lane [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
}
set columns [lsort -integer -index 0 $columns]
if {![llength $columns]} {
  utl::error FLW 960 "no lane fences to take the broadcast columns from"
}
set column_west {}
foreach column $columns {
  lappend column_west [lindex $column 1]
}
lset column_west 0 [$core xMin]

proc column_of {x} {
  global column_west
  set found 0
  set index 0
  foreach west $column_west {
    if {$x >= $west} {
      set found $index
    }
    incr index
  }
  return $found
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# halves a set of points across its longer side until no group holds more than size
proc bisect {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

proc new_buffer {name master point input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# scan_en: one branch a lane column from the south pin, middle buffers, and leaf buffers each
# over a cluster of scan enable pins
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 961 "no scan_en port net"
}
set root [$port getNet]
set pins [dict create]
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "SE"} continue
  set point [center_of [$iterm getInst]]
  dict lappend pins [column_of [lindex $point 0]] [list {*}$point $iterm]
}
set leaf_size $::env(SCAN_ENABLE_LEAF_PINS)
set middle_size $::env(SCAN_ENABLE_MIDDLE_FANOUT)
set buffers 0
set moved 0
dict for {column points} $pins {
  set leaves [bisect $points $leaf_size]
  set leaf_points [lmap group $leaves {list {*}[centroid $group] $group}]
  set middles [bisect $leaf_points $middle_size]
  set branch_x [expr {([lindex $column_west $column] + ($column + 1 < [llength $column_west] ? [lindex $column_west [expr {$column + 1}]] : [$core xMax])) / 2}]
  set branch [new_buffer scan_enable_branch_$column $::env(SCAN_ENABLE_BRANCH_CELL) [list $branch_x [expr {[$core yMin] + 2000}]] $root]
  incr buffers
  set index 0
  foreach middle $middles {
    set middle_net [new_buffer scan_enable_middle_${column}_$index $::env(SCAN_ENABLE_MIDDLE_CELL) [centroid $middle] $branch]
    incr buffers
    set leaf_index 0
    foreach leaf $middle {
      set leaf_net [new_buffer scan_enable_leaf_${column}_${index}_$leaf_index $::env(SCAN_ENABLE_LEAF_CELL) [lrange $leaf 0 1] $middle_net]
      incr buffers
      set iterms [lmap point [lindex $leaf 2] {lindex $point 2}]
      move_loads $iterms $leaf_net
      incr moved [llength $iterms]
      incr leaf_index
    }
    incr index
  }
  set_net_routing -layers $::env(BROADCAST_LAYERS) [get_nets [$branch getName]]
}
utl::info FLW 962 "scan_en tree: $buffers buffers over $moved scan enable pins in [dict size $pins] columns"

# The APB request, address and write data reach a register in every lane. Each net runs from the
# control region along the north band through one buffer a column, which drives that lane's loads.
proc lane_of {inst} {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
    return $lane
  }
  return -1
}

proc lanes_reached {net} {
  set lanes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set lane [lane_of [$iterm getInst]]
    if {$lane >= 0 && $lane ni $lanes} {
      lappend lanes $lane
    }
  }
  return [llength $lanes]
}

# the register's own net and the inverted or buffered copies of it, where they reach two lanes
proc broadcast_nets {register} {
  set net [[$register findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  if {[lanes_reached $net] > 1} {
    lappend found $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [lanes_reached $output] > 1} {
      lappend found $output
    }
  }
  return $found
}

set nets 0
set taps 0
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_apb\.request(_address|_write|_write_data)?(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} continue
  incr registers
  foreach net [broadcast_nets $inst] {
    set by_lane [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set lane [lane_of [$iterm getInst]]
      if {$lane >= 0} {
        dict lappend by_lane $lane $iterm
      }
    }
    # from the control region westward, the nearest lane first
    set driver_net $net
    foreach lane [lsort -integer -decreasing [dict keys $by_lane]] {
      set iterms [dict get $by_lane $lane]
      set point [centroid [lmap iterm $iterms {center_of [$iterm getInst]}]]
      set name apb_tree_[string map {. _ [ _ ] _ $ _ \\ {}} [$net getName]]_$lane
      set tap [new_buffer $name $::env(BROADCAST_TAP_CELL) $point $driver_net]
      move_loads $iterms $tap
      set_net_routing -layers $::env(BROADCAST_LAYERS) [get_nets [$driver_net getName]]
      set driver_net $tap
      incr taps
    }
    incr nets
  }
}
if {!$nets} {
  utl::error FLW 964 "no APB request net reaches the lanes"
}
utl::info FLW 965 "APB broadcast: $nets nets of $registers request registers, $taps column buffers"
