# Without a start database the groups join the design in memory, as a hook of the flow does.
if {[info exists ::env(SPARE_START)]} {
  read_db $::env(SPARE_START)
}
source $::env(SPARE_PLAN)
set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# every other cell as it stands, to show that none moved
proc placements {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    dict set places [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set before [placements $block]

# cells by row, fill and decap apart from the rest
set fills [dict create]
set kept [dict create]
set tall {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set entry [list $inst [$box xMin] [$box xMax]]
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    dict lappend fills [$box yMin] $entry
  } elseif {[$master isBlock] || [$box dy] > $row_height} {
    lappend tall [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend kept [$box yMin] $entry
  }
}

# room for the spares
set removed {}
set taken [dict create]
foreach cell $spare_cells {
  lassign $cell name master_name x y orient group
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 501 "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 502 "$name is already in the design"
  }
  if {[$master getHeight] != $row_height} {
    utl::error FLW 503 "$master_name is not one row tall"
  }
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  if {[dict exists $kept $y]} {
    foreach entry [dict get $kept $y] {
      lassign $entry inst left right
      if {$left < $x1 && $right > $x} {
        utl::error FLW 504 "$name at $x $y overlaps [$inst getName]"
      }
    }
  }
  foreach entry $tall {
    lassign $entry inst left bottom right top
    if {$left < $x1 && $right > $x && $bottom < $y1 && $top > $y} {
      utl::error FLW 505 "$name at $x $y overlaps [$inst getName]"
    }
  }
  if {[dict exists $fills $y]} {
    foreach entry [dict get $fills $y] {
      lassign $entry inst left right
      if {$left < $x1 && $right > $x && ![dict exists $taken $inst]} {
        dict set taken $inst 1
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
  }
}
utl::info FLW 506 "[llength $removed] fill and decap cells taken out for [llength $spare_cells] spare cells"

# spare cells, their tie nets and inputs
set status PLACED
if {[info exists ::env(SPARE_STATUS)]} {
  set status $::env(SPARE_STATUS)
}
set added {}
foreach cell $spare_cells {
  lassign $cell name master_name x y orient group
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 507 "$name could not be created"
  }
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  lappend added $name
}

set new_nets {}
foreach tie $spare_ties {
  lassign $tie group net_name inst_name pin
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 508 "net $net_name is already in the design"
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 509 "$inst_name has no pin $pin"
  }
  $iterm connect $net
  lappend new_nets $net_name
}
foreach input $spare_inputs {
  lassign $input inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 510 "$inst_name or $net_name is not in the design"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 511 "$inst_name has no pin $pin"
  }
  $iterm connect $net
}

# every input on a tie net, every output open
set open_inputs 0
set driven_outputs 0
foreach name $added {
  set inst [$block findInst $name]
  set tie [string match CORE_TIE* [[$inst getMaster] getType]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr open_inputs
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && !$tie} {
      incr driven_outputs
    }
  }
}
if {$open_inputs || $driven_outputs} {
  utl::error FLW 512 "$open_inputs spare inputs left open, $driven_outputs spare outputs connected"
}

# A flop under dont_touch can stop the clock tree builder (ODB-0370), so a layout that still builds
# its tree leaves the spare flops free.
set free_flops [expr {[info exists ::env(SPARE_FREE_FLOPS)] && $::env(SPARE_FREE_FLOPS)}]
foreach name $added {
  set inst [$block findInst $name]
  set pin_uses [lmap mterm [[$inst getMaster] getMTerms] {$mterm getSigType}]
  if {$free_flops && "CLOCK" in $pin_uses} continue
  $inst setDoNotTouch 1
}

# supplies, fill and the placement check
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
# A prefix of their own keeps the new fill from taking the names of the cells taken out. A placement
# without fill gets its fill later in the flow.
if {![info exists ::env(SPARE_FILL)] || $::env(SPARE_FILL)} {
  filler_placement -prefix FILLER_SPARE_ $::env(FILL_CELLS)
  global_connect
}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 513 "$name/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_placement -verbose

set after [placements $block]
set moved 0
dict for {name place} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    incr moved
  }
}
if {$moved || [dict size $after] != [dict size $before] + [llength $added]} {
  utl::error FLW 514 "$moved cells of the layout moved or vanished"
}
utl::info FLW 515 "[llength $added] spare cells placed, [llength $new_nets] tie nets, no other cell moved"

if {[info exists ::env(SPARE_ODB)]} {
  write_db $::env(SPARE_ODB)
}
if {[info exists ::env(SPARE_DEF)]} {
  write_def $::env(SPARE_DEF)
}

set handle [open $::env(SPARE_CELLS) w]
foreach name $added {
  puts $handle "added $name"
}
foreach name $removed {
  puts $handle "removed $name"
}
close $handle

set handle [open $::env(SPARE_NETS) w]
foreach name $new_nets {
  puts $handle $name
}
close $handle
