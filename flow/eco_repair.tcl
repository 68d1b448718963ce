# Every cell of the release and every net but those that the ECO rewired or loaded is dont_touch, so
# repair can only size new cells and buffer nets that the ECO touched. New buffers get room from the
# fill around them, and every other cell stays locked.
read_db $::env(ECO_PLACED)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(ECO_SDC)
source $::env(ECO_SET_RC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the names in a list file, one a line, as the keys of a dictionary
proc name_set {path} {
  set names [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    dict set names $line 1
  }
  close $handle
  return $names
}

set changed [name_set $::env(ECO_NETS)]
set added [dict create]
set handle [open $::env(ECO_CELLS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^added (\S+)$} $line -> name]} {
    dict set added $name 1
  }
}
close $handle

set before [dict create]
set touch_cells {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $added [$inst getName]]} {
    lappend touch_cells [$inst getName]
  }
}
set fresh [name_set $::env(ECO_NEW_NETS)]
set touch_nets {}
foreach net [$block getNets] {
  if {![dict exists $fresh [$net getName]] && ![$net isSpecial]} {
    lappend touch_nets [$net getName]
  }
}
# Nets of the release that the ECO rewired or loaded may be buffered too, clock nets aside: the scan
# links that the chains' new boundaries made, and the copies of cone inputs that the new cells joined.
set freed [dict create]
foreach file [list $::env(ECO_LINKS) $::env(ECO_LOADED_NETS)] {
  set handle [open $file]
  while {[gets $handle name] >= 0} {
    if {$file eq $::env(ECO_LINKS)} {
      set net [[[$block findInst $name] findITerm SI] getNet]
    } else {
      set net [$block findNet $name]
    }
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set freed [$net getName] 1
  }
  close $handle
}
set touch_nets [lmap name $touch_nets {
  if {[dict exists $freed $name]} continue
  set name
}]
set_dont_touch [get_cells $touch_cells]
set_dont_touch [get_nets $touch_nets]
utl::info FLW 997 "[dict size $freed] nets of the release that the ECO rewired or loaded are free for repair"
utl::info FLW 993 "[llength $touch_cells] cells and [llength $touch_nets] nets of the release held"

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# A new register over the slew limit takes the first stronger twin that meets it, as the release's
# registers did, before any net is buffered.
set db [ord::get_db]
set limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set sized 0
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx([0-9])_ASAP7_75t_(\w+)$} $master -> size flavor]} continue
  set pin [get_pins [string map {\\ {}} $name]/QN]
  foreach stronger {2 3 4} {
    if {[get_property $pin slew_max] <= $limit} break
    if {$stronger <= $size} continue
    $inst swapMaster [$db findMaster SDFHx${stronger}_ASAP7_75t_$flavor]
    estimate_parasitics -placement
    incr sized
  }
}
utl::info FLW 995 "$sized sizings of new registers for their slew"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
estimate_parasitics -placement
repair_timing -setup -few_cells -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)

# New cells on paths short of the margin take the SLVT twin of their size, which has the same outline
# and pins, until the paths through new cells meet it. Paths of the release that miss it alone are
# left as they are.
set added_cells [lmap name [dict keys $added] {
  if {[$block findInst $name] eq "NULL"} continue
  string map {\\ {}} $name
}]
set report [file join [file dirname $::env(ECO_ODB)] eco_setup_paths.txt]
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  report_checks -path_delay max -through [get_cells $added_cells] -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN) -format full > $report
  set candidates {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> name pin cell]} continue
    if {![dict exists $added [string map {[ \\[ ] \\]} $name]] && ![dict exists $added $name]} continue
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> base flavor]} {
      dict set candidates $name ${base}SL
    }
  }
  close $handle
  if {![dict size $candidates]} break
  dict for {name master} $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set twin [$db findMaster $master]
    if {$inst ne "NULL" && $twin ne "NULL" && [$twin getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
utl::info FLW 996 "$swapped new cells swapped to SLVT for setup in $round rounds"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min

# what repair added or resized, and the nets that it split
set new_cells {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
unset_dont_touch [get_cells $touch_cells]
unset_dont_touch [get_nets $touch_nets]

# room for the repair's buffers; the ECO's dont_touch cells stay where it placed them
set window [expr {int($::env(ECO_FILL_WINDOW_UM) * $dbu)}]
set removed {}
set movable $new_cells
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    lappend movable $inst
  }
}
if {[llength $movable]} {
  set places {}
  foreach inst $movable {
    set box [$inst getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
    set box [$inst getBBox]
    set fx [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach place $places {
      if {abs($fx - [lindex $place 0]) < $window && abs($fy - [lindex $place 1]) < $window} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  set status [dict create]
  set moving [dict create]
  foreach inst $movable {
    dict set moving $inst 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -instances [lmap inst $movable {$inst getName}] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [lmap inst $movable {$inst getName}] -left 0 -right 0
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

set handle [open $::env(ECO_NETS_OUT) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
set handle [open $::env(ECO_CELLS_OUT) w]
set source [open $::env(ECO_CELLS)]
while {[gets $source line] >= 0} {
  puts $handle $line
}
close $source
foreach inst $new_cells {
  puts $handle "added [$inst getName]"
}
foreach name $removed {
  puts $handle "removed $name"
}
close $handle
utl::info FLW 994 "repair: [llength $new_cells] cells added, $resized new cells resized, [llength $removed] fill cells taken out, [dict size $changed] nets to route"
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
