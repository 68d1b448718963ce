read_db $::env(ECO_START)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set sources [dict create]
foreach entry $eco_sources {
  dict set sources [lindex $entry 0] [lrange $entry 1 end]
}
set changed_nets [dict create]
set added_cells {}
set removed_cells {}

# The database keeps bus brackets of instance names escaped, as the netlist reader left them, and a
# name without the escapes would be read back from DEF as a bus bit.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc mark {net} {
  global changed_nets
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] 1
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 998 "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"}
}

# A net that nothing reads loses its combinational driver, and so on backwards. The work list holds
# names, since a net can come up again after it was destroyed.
proc sweep {net} {
  global removed_cells changed_nets
  set block [ord::get_db_block]
  set work [list [$net getName]]
  while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [loads $net] > 0 || [$net isSpecial]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      if {[is_sequential $inst]} continue
      set busy 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          if {$other ne $net && [loads $other] > 0} {
            set busy 1
          }
        } else {
          lappend inputs [$other getName]
        }
      }
      if {$busy} continue
      lappend removed_cells [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          mark [$iterm getNet]
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      lappend work {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset changed_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The fences of the floorplan, in database units. The routed database keeps no regions, so each
# fence that takes new cells gets its region and group again, with only those cells in it.
proc group_box {name} {
  global eco_fences dbu
  if {![dict exists $eco_fences $name]} {
    utl::error FLW 981 "no fence $name"
  }
  lmap box [dict get $eco_fences $name] {lmap value $box {expr {int(round($value * $dbu))}}}
}

# the unit prefix of a cell's name, with its dot, or nothing at the top
proc unit_of {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+\.)} $name -> unit]} {
    return $unit
  }
  return ""
}

# fence of a unit, by the name prefix that the floorplan gave it
proc unit_group {name} {
  foreach {prefix group} {u_output. east u_registers. control u_apb. control} {
    if {[string match $prefix* $name]} {
      return $group
    }
  }
  return ""
}

# 1. The old cones of the changed registers lose their registers. They are swept once the new cones
# are joined, so that a buffer or inverter of theirs that carries an input near the new cone serves it.
set old_cones {}
foreach name $eco_changed {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "changed register $name is not in the database"
  }
  set d [$inst findITerm D]
  set old [$d getNet]
  $d disconnect
  mark $old
  lappend old_cones [$old getName]
}

# 2. new nets, registers and gates; a new register is the scan twin of the synthesized flop
set twins [dict create]
set handle [open $::env(ECO_SCAN_TWINS)]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  dict set twins [lindex $line 0] [lindex $line 1]
}
close $handle

set new_nets {}
proc net_named {name} {
  global new_nets
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend new_nets $name
  }
  return $net
}

set new_registers {}
foreach entry $eco_registers {
  lassign $entry name cell connections
  set master [$db findMaster [dict get $twins $cell]]
  set inst [odb::dbInst_create $block $master [escaped $name]]
  lappend added_cells [escaped $name]
  lappend new_registers $inst
  foreach {pin net} $connections {
    if {$pin eq "D"} continue
    connect_pin $inst $pin [net_named $net]
  }
}

set new_gates {}
set source_pins {}
foreach entry $eco_gates {
  lassign $entry name cell connections
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  lappend added_cells $name
  lappend new_gates $inst
  foreach {pin net} $connections {
    if {[dict exists $sources $net]} {
      lappend source_pins [list $inst $pin $net]
    } else {
      connect_pin $inst $pin [net_named $net]
    }
  }
}
foreach entry $eco_d {
  lassign $entry name net
  set inst [find_inst $name]
  if {[dict exists $sources $net]} {
    lappend source_pins [list $inst D $net]
  } else {
    connect_pin $inst D [net_named $net]
  }
}
utl::info FLW 984 "[llength $new_registers] registers and [llength $new_gates] gates added"

# 3. fence of each new cell: its unit's, and for a gate between units that of its fan-in
set movable [concat $new_registers $new_gates]
set group_of [dict create]
foreach inst $movable {
  set group [unit_group [$inst getName]]
  if {$group eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set group [unit_group [[$other getInst] getName]]
        }
      }
      if {$group ne ""} break
    }
  }
  if {$group eq ""} {
    foreach entry $source_pins {
      lassign $entry user pin net
      if {$user eq $inst} {
        set group [unit_group [lindex [dict get $sources $net] 1]]
        break
      }
    }
  }
  # a gate whose fan-in has no fence, such as an inverter of the reset, joins its loads
  if {$group eq ""} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          set group [unit_group [[$other getInst] getName]]
          if {$group ne ""} break
        }
      }
    }
  }
  if {$group eq ""} {
    utl::error FLW 985 "no fence for [$inst getName]"
  }
  dict set group_of $inst $group
}

# Places by relaxation: each new cell goes to the mean of the pins that it connects to, the cells of
# the release staying where they are, and is held inside its fence.
set place [dict create]
foreach inst $movable {
  lassign [lindex [group_box [dict get $group_of $inst]] 0] x0 y0 x1 y1
  dict set place $inst [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set source_users [dict create]
foreach entry $source_pins {
  lassign $entry user pin net
  lassign [dict get $sources $net] kind driver driver_pin
  if {$kind eq "pin"} {
    set source [find_inst $driver]
    if {$source eq "NULL"} {
      utl::error FLW 986 "cone input $driver is not in the database"
    }
    dict lappend source_users $user [centre $source]
  }
}
proc position {inst} {
  global place
  if {[dict exists $place $inst]} {
    return [dict get $place $inst]
  }
  return [centre $inst]
}
# An existing net pulls a new cell toward its driver alone, since its other pins may lie anywhere.
proc relax {rounds} {
  global movable place source_users group_of new_nets
  set fresh [dict create]
  foreach name $new_nets {
    dict set fresh $name 1
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $movable {
      set points {}
      if {[dict exists $source_users $inst]} {
        set points [dict get $source_users $inst]
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set existing [expr {![dict exists $fresh [$net getName]]}]
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && (!$existing || [$other isOutputSignal])} {
            lappend points [position [$other getInst]]
          }
        }
      }
      if {![llength $points]} continue
      set sx 0
      set sy 0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      set x [expr {$sx / [llength $points]}]
      set y [expr {$sy / [llength $points]}]
      set best ""
      foreach box [group_box [dict get $group_of $inst]] {
        lassign $box x0 y0 x1 y1
        set cx [expr {min(max($x, $x0 + 500), $x1 - 500)}]
        set cy [expr {min(max($y, $y0 + 500), $y1 - 500)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      dict set place $inst [lrange $best 1 2]
    }
  }
}
relax 40

# 4. Each cone input joins the copy of its signal that passes nearest, with the polarity that the
# cone takes: the driver's own net, or one behind its buffers and inverters, such as a leaf of the
# reset tree. Where no copy has that polarity, a new inverter makes one.
proc copies {net} {
  set found [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  set work [list [list $net 0]]
  while {[llength $work]} {
    lassign [lindex $work 0] net polarity
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next $polarity
      } elseif {[string match INV* $master]} {
        set next [expr {1 - $polarity}]
      } else {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [dict exists $seen [$out getName]]} continue
      dict set seen [$out getName] 1
      lappend found [list $out $next]
      lappend work [list $out $next]
    }
  }
  return $found
}

proc distance_to_net {net point} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set copy_sets [dict create]
set inverters 0
set prefix $::env(ECO_PREFIX)
set inverter_cost [expr {10 * $dbu}]
set loaded_nets [dict create]
foreach entry $source_pins {
  lassign $entry user pin net
  lassign [dict get $sources $net] kind driver driver_pin polarity
  switch $kind {
    pin {
      set root [[[find_inst $driver] findITerm $driver_pin] getNet]
    }
    port {
      set root [[$block findBTerm $driver] getNet]
    }
    tie {
      set master [expr {$driver eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "[$user getName]_tie_$pin"]
      set root [odb::dbNet_create $block "[$user getName]_tie_${pin}_net"]
      [$tie findITerm [expr {$driver eq "1" ? "H" : "L"}]] connect $root
      lappend added_cells [$tie getName]
      lappend movable $tie
      dict set group_of $tie [dict get $group_of $user]
      dict set place $tie [position $user]
    }
  }
  if {![dict exists $copy_sets $root]} {
    dict set copy_sets $root [copies $root]
  }
  # A copy of the other polarity costs a new inverter, taken as 10 um of wire, and one driven by a
  # cell of the smallest sizes as much, since it has no drive to spare.
  set point [position $user]
  set best ""
  set other ""
  foreach candidate [dict get $copy_sets $root] {
    lassign $candidate copy sense
    set distance [distance_to_net $copy $point]
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal] && [regexp {x(p[0-9]+|1)_} [[[$iterm getInst] getMaster] getName]]} {
        set distance [expr {$distance + $inverter_cost}]
      }
    }
    if {$sense == $polarity && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $copy]
    }
    if {$sense != $polarity && ($other eq "" || $distance < [lindex $other 0])} {
      set other [list $distance $copy]
    }
  }
  if {$best ne "" && $other ne "" && [lindex $other 0] + $inverter_cost < [lindex $best 0]} {
    set best ""
  }
  if {$best eq ""} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "[unit_of $user]${prefix}inverter_$inverters"]
    set inverted [odb::dbNet_create $block "${prefix}inverted_$inverters"]
    lappend new_nets [$inverted getName]
    incr inverters
    connect_pin $inverter A [lindex $other 1]
    dict set loaded_nets [[lindex $other 1] getName] 1
    connect_pin $inverter Y $inverted
    lappend added_cells [$inverter getName]
    lappend movable $inverter
    dict set group_of $inverter [dict get $group_of $user]
    dict set place $inverter $point
    dict set copy_sets $root [concat [dict get $copy_sets $root] [list [list $inverted $polarity]]]
    set best [list 0 $inverted]
  }
  connect_pin $user $pin [lindex $best 1]
  dict set loaded_nets [[lindex $best 1] getName] 1
}

# the old cones, less what the new ones took over
foreach name $old_cones {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep $net
  }
}
utl::info FLW 983 "[llength $removed_cells] cells of the old cones removed, $inverters inverters added for cone inputs"

# again, now that the cone inputs are joined to the copies that pass near
set source_users [dict create]
relax 20

# Carried cells and their nets are dont_touch, since repair would merge ties that serve the same
# value. Each cluster starts at the place of its first cell.
foreach cluster $eco_clusters {
  set anchor [find_inst [lindex $cluster 0]]
  foreach name $cluster {
    set inst [find_inst $name]
    dict set place $inst [dict get $place $anchor]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# 5. Room: fill and decap within a few microns of each new cell are taken out, and the cells are
# legalized with every other cell locked.
set window [expr {int($::env(ECO_FILL_WINDOW_UM) * $dbu)}]
set fill_removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
  lassign [centre $inst] fx fy
  foreach cell $movable {
    lassign [dict get $place $cell] x y
    if {abs($fx - $x) < $window && abs($fy - $y) < $window} {
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
utl::info FLW 987 "$fill_removed fill and decap cells taken out around the new cells"

# Each cluster of carried cells stands in one row, a site apart, on the free sites nearest its place,
# and stays locked while the other new cells are legalized around it.
proc row_cells {block box} {
  lassign $box x0 y0 x1 y1
  set rows [dict create]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
    if {![$inst isPlaced]} continue
    for {set y [$cell yMin]} {$y < [$cell yMax]} {incr y [[[$inst getMaster] getSite] getHeight]} {
      dict lappend rows $y [list [$cell xMin] [$cell xMax]]
    }
  }
  return $rows
}

set pinned {}
set pinned_rows [dict create]
foreach cluster $eco_clusters {
  set insts [lmap name $cluster {find_inst $name}]
  set first [lindex $insts 0]
  set site [[$first getMaster] getSite]
  set step [$site getWidth]
  set height [$site getHeight]
  set width $step
  foreach inst $insts {
    incr width [expr {[[$inst getMaster] getWidth] + $step}]
  }
  lassign [dict get $place $first] x y
  lassign [lindex [group_box [dict get $group_of $first]] 0] fx0 fy0 fx1 fy1
  set fx0 [expr {max($fx0, $x - 20 * $dbu)}]
  set fx1 [expr {min($fx1, $x + 20 * $dbu)}]
  set occupied [row_cells $block [list $fx0 [expr {$y - 8 * $height}] $fx1 [expr {$y + 8 * $height}]]]
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    if {abs($ry + $height / 2 - $y) > 6 * $height || $ry < $fy0 || $ry + $height > $fy1} continue
    set taken [lsort -integer -index 0 [concat [dict get [dict merge [dict create $ry {}] $occupied] $ry] \
      [dict get [dict merge [dict create $ry {}] $pinned_rows] $ry]]]
    set start [expr {max($rx, $fx0)}]
    foreach gap [concat $taken [list [list $fx1 $fx1]]] {
      lassign $gap gx0 gx1
      set end [expr {min($gx0, $fx1)}]
      set want [expr {$x - $width / 2}]
      set at [expr {$rx + int(ceil(double(max($start, min($want, $end - $width)) - $rx) / $step)) * $step}]
      if {$at >= $start && $at + $width <= $end} {
        set cost [expr {abs($at + $width / 2 - $x) + abs($ry + $height / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $at $ry [$row getOrient]]
        }
      }
      set start [expr {max($start, $gx1)}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 980 "no free row near [$first getName] for its cluster"
  }
  lassign $best cost at ry orient
  set cx [expr {$at + $step}]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $cx $ry
    $inst setPlacementStatus LOCKED
    lappend pinned $inst
    set cx [expr {$cx + [[$inst getMaster] getWidth] + $step}]
  }
  dict lappend pinned_rows $ry [list $at [expr {$at + $width}]]
}
set movable [lmap inst $movable {
  if {$inst in $pinned} continue
  set inst
}]
utl::info FLW 979 "[llength $eco_clusters] clusters of carried cells placed in rows of their own"

set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $place $inst]} continue
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach inst $movable {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set name [dict get $group_of $inst]
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box [group_box $name] {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
  }
  $group addInst $inst
}
# A site of room beside each new cell keeps its pins reachable between the held wires.
set_placement_padding -instances [lmap inst $movable {$inst getName}] -left 1 -right 1
detailed_placement
set_placement_padding -instances [lmap inst $movable {$inst getName}] -left 0 -right 0
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
set worst 0
foreach inst $movable {
  lassign [dict get $place $inst] x y
  lassign [centre $inst] px py
  set worst [expr {max($worst, abs($px - $x) + abs($py - $y))}]
}
utl::info FLW 988 "[llength $movable] new cells legalized, at most [format %.2f [expr {double($worst) / $dbu}]] um from their relaxed places"

# 6. Clock: each new register takes the leaf net of the nearest register of its own unit, so that no
# clock buffer is added.
set unit_flops [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_registers || [[$inst getMaster] findMTerm SE] eq "NULL"} continue
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  dict lappend unit_flops $unit $inst
}
# The scan enable is taken from the least loaded of the leaves of the 80 nearest registers of any
# unit, so that each leaf of the planned tree takes one or two more pins at most, and repair may
# buffer the leaves that it uses.
set scan_flops [concat {*}[dict values $unit_flops]]
foreach inst $new_registers {
  set unit [lindex [split [$inst getName] .] 0]
  lassign [centre $inst] x y
  set near {}
  foreach other [dict get $unit_flops $unit] {
    lassign [centre $other] ox oy
    lappend near [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set near [lsort -integer -index 0 $near]
  set neighbour [lindex $near 0 1]
  connect_pin $inst CLK [[$neighbour findITerm CLK] getNet]
  set near {}
  foreach other $scan_flops {
    lassign [centre $other] ox oy
    lappend near [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set near [lsort -integer -index 0 $near]
  set enable ""
  foreach entry [lrange $near 0 79] {
    set net [[[lindex $entry 1] findITerm SE] getNet]
    set pins [llength [$net getITerms]]
    if {$enable eq "" || $pins < [lindex $enable 0]} {
      set enable [list $pins $net]
    }
  }
  connect_pin $inst SE [lindex $enable 1]
  dict set loaded_nets [[lindex $enable 1] getName] 1
}

# 7. Scan. The chains are strips of equal count from west to east, so the new registers, all at the
# east edge, join the last chain, and each strip boundary then moves by the registers needed to
# keep the chains within one register of each other: the westernmost registers of a chain join
# the chain to its west, next to its nearest register.
set chains {}
set handle [open $::env(ECO_CHAINS_IN)]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "chain"} {
    lappend chains {}
    continue
  }
  # names keep their escapes, so the line is split as text, not as a Tcl list
  regexp {^\s*(\S+)\s+(\S+)\s+(\S+)} $line -> kind name clock
  lset chains end [concat [lindex $chains end] [list [list $kind $name $clock]]]
}
close $handle
set chain_count [llength $chains]

proc input_pin {element} {
  lassign $element kind name
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 989 "chain element $name is not in the database"
  }
  return [$inst findITerm [dict get {flop SI lockup D gate A} $kind]]
}

proc flop_count {chain} {
  llength [lsearch -all -index 0 $chain flop]
}

set rewired 0
set links {}
proc take_out {chain_index name} {
  global chains rewired links
  set chain [lindex $chains $chain_index]
  set index [lsearch -exact -index 1 $chain $name]
  set inst [[ord::get_db_block] findInst $name]
  set si [$inst findITerm SI]
  set incoming [$si getNet]
  set next [input_pin [lindex $chain [expr {$index + 1}]]]
  set outgoing [$next getNet]
  mark $incoming
  $si disconnect
  connect_pin [$next getInst] [[$next getMTerm] getName] $incoming
  lappend links [[$next getInst] getName]
  sweep $outgoing
  incr rewired
  lset chains $chain_index [lreplace $chain $index $index]
}

proc put_after {chain_index after name} {
  global chains rewired links
  set chain [lindex $chains $chain_index]
  set index [lsearch -exact -index 1 $chain $after]
  set next [input_pin [lindex $chain [expr {$index + 1}]]]
  set link [$next getNet]
  set inst [[ord::get_db_block] findInst $name]
  connect_pin $inst SI $link
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create [ord::get_db_block] "${name}_scan"]
    [$inst findITerm QN] connect $qn
  }
  connect_pin [$next getInst] [[$next getMTerm] getName] $qn
  lappend links $name [[$next getInst] getName]
  incr rewired
  lset chains $chain_index [linsert $chain [expr {$index + 1}] [list flop $name clk]]
}

proc nearest_in_chain {chain_index inst} {
  global chains
  lassign [centre $inst] x y
  set best ""
  foreach element [lindex $chains $chain_index] {
    lassign $element kind name clock
    if {$kind ne "flop" || $clock ne "clk"} continue
    lassign [centre [[ord::get_db_block] findInst $name]] ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  return [lindex $best 1]
}

set last [expr {$chain_count - 1}]
foreach inst $new_registers {
  put_after $last [nearest_in_chain $last $inst] [$inst getName]
}

set total 0
foreach chain $chains {
  incr total [flop_count $chain]
}
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set moves {}
set flow 0
for {set chain 0} {$chain < $last} {incr chain} {
  set target [expr {$base + ($chain < $extra ? 1 : 0)}]
  set flow [expr {$flow + $target - [flop_count [lindex $chains $chain]]}]
  if {$flow < 0} {
    utl::error FLW 990 "chain $chain would give registers to the east"
  }
  # A chain keeps its first and last register, so that the links at its ports stay as they are.
  set candidates {}
  set flops [lsearch -all -inline -index 0 [lindex $chains [expr {$chain + 1}]] flop]
  foreach element [lrange $flops 1 end-1] {
    lassign $element kind name clock
    if {$clock ne "clk"} continue
    lappend candidates [list $name [lindex [centre [$block findInst $name]] 0]]
  }
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {$flow - 1}]] {
    lappend moves [list [expr {$chain + 1}] $chain [lindex $candidate 0]]
  }
}
set boundary_moves [llength $moves]
foreach move $moves {
  lassign $move from to name
  take_out $from $name
  put_after $to [nearest_in_chain $to [$block findInst $name]] $name
}

set handle [open $::env(ECO_CHAINS_OUT) w]
puts $handle "# generated by flow/eco_apply.tcl: chains from scan_in to scan_out after the ECO, one element a line"
puts $handle "# an SDFH element inverts (QN), a lockup latch does not, and the last gate is the AND with scan_en"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lindex $chains $chain]
  set flops [flop_count $elements]
  lappend lengths $flops
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops lockups $lockups inversions $flops"
  foreach element $elements {
    puts $handle "  [join $element { }]"
  }
}
close $handle
utl::info FLW 991 "scan: [llength $new_registers] new registers in chain $last, $boundary_moves moved west across the strip boundaries, $rewired links rewired, chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# 8. fill again, supplies, and no wires on a net whose pins changed
filler_placement $::env(FILL_CELLS)
global_connect
set rerouted 0
set handle [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
  incr rerouted
}
close $handle

# nets of the release that the new cones load, which repair may buffer
set handle [open $::env(ECO_LOADED_NETS) w]
foreach name [lsort [dict keys $loaded_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

# the cells whose scan input the rewiring changed, for repair on those links
set handle [open $::env(ECO_LINKS) w]
foreach name [lsort -unique $links] {
  if {[$block findInst $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

set handle [open $::env(ECO_NEW_NETS) w]
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

set handle [open $::env(ECO_CELLS) w]
foreach name $added_cells {
  puts $handle "added $name"
}
foreach name $removed_cells {
  puts $handle "removed $name"
}
close $handle
utl::info FLW 992 "ECO: [llength $added_cells] cells added, [llength $removed_cells] removed with fill, $rerouted nets to route"
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
