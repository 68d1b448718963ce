set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]

# the block's own placement repair
source $::env(DETAIL_PLACE_REPAIR_TCL)

set block [ord::get_db_block]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# revision twins beside their ties
# A twin's output is open, so nothing drew it toward its tie during placement. It moves to the
# nearest free sites in the tie's row or a row next to it, one site clear of its neighbours, and
# both ties are then fixed.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(REVISION_CELLS) [$inst getName]]} continue
  if {[regexp {g_bit\\?\[([0-9]+)\\?\]\.u_(high|low|read)$} [$inst getName] -> bit role]} {
    dict set pairs $bit $role $inst
  }
}
if {[dict size $pairs] != 8} {
  utl::error FLW 522 "[dict size $pairs] revision bits found, not 8"
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}

dict for {bit cells} $pairs {
  set value_net [[[dict get $cells read] findITerm A] getNet]
  set tie ""
  foreach role {high low} {
    set inst [dict get $cells $role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $value_net} {
        set tie $inst
      }
    }
  }
  if {$tie eq ""} {
    utl::error FLW 523 "bit $bit: the read gate is driven by neither tie of its pair"
  }
  set twin [dict get $cells [expr {$tie eq [dict get $cells high] ? "low" : "high"}]]
  set width [[$twin getMaster] getWidth]
  set tie_box [$tie getBBox]
  set tie_x [expr {([$tie_box xMin] + [$tie_box xMax]) / 2}]
  set tie_y [$tie_box yMin]

  set fences {}
  if {[$twin getGroup] ne "NULL" && [[$twin getGroup] getRegion] ne "NULL"} {
    set fences [[[$twin getGroup] getRegion] getBoundaries]
  }
  set busy {}
  foreach inst [$block getInsts] {
    if {$inst eq $twin || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $tie_y - $row_height && [$box yMin] < $tie_y + 2 * $row_height} {
      lappend busy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $blockages {
    lappend busy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set best ""
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set row_y [lindex $origin 1]
    if {abs($row_y - $tie_y) > $row_height} continue
    set row_x0 [lindex $origin 0]
    set row_x1 [expr {$row_x0 + [$row getSiteCount] * $site_width}]
    set first [expr {($tie_x - $row_x0) / $site_width - 40}]
    for {set site $first} {$site <= $first + 80} {incr site} {
      set x0 [expr {$row_x0 + $site * $site_width}]
      set x1 [expr {$x0 + $width}]
      if {$x0 - $site_width < $row_x0 || $x1 + $site_width > $row_x1} continue
      set cost [expr {abs(($x0 + $x1) / 2 - $tie_x) + abs($row_y - $tie_y)}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      set inside [expr {![llength $fences]}]
      foreach fence $fences {
        if {$x0 >= [$fence xMin] && $x1 <= [$fence xMax]
            && $row_y >= [$fence yMin] && $row_y + $row_height <= [$fence yMax]} {
          set inside 1
        }
      }
      if {!$inside} continue
      set clear 1
      foreach box $busy {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 + $site_width && $bx1 > $x0 - $site_width && $by0 < $row_y + $row_height && $by1 > $row_y} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $cost $x0 $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 524 "bit $bit: no free sites for [$twin getName] beside [$tie getName]"
  }
  lassign $best cost x y orient
  $twin setOrient $orient
  $twin setLocation $x $y
  $twin setPlacementStatus FIRM
  $tie setPlacementStatus FIRM
  set distance [expr {double($cost) / [$block getDefUnits]}]
  utl::info FLW 525 "bit $bit: [$twin getName] placed [format %.3f $distance] um from its tie"
}

# spare groups on the free sites of the placement
write_def $::env(SPARE_PLACED_DEF)
set lef_options {}
foreach lef $::env(SPARE_LEFS) {
  lappend lef_options --lef $lef
}
exec python3 [file join $flow_dir spare_plan.py] --def $::env(SPARE_PLACED_DEF) {*}$lef_options \
  --floorplan $::env(SPARE_FLOORPLAN) --tcl $::env(SPARE_PLAN) --report $::env(SPARE_PLAN_REPORT) \
  {*}$::env(SPARE_PLAN_OPTIONS) >@ stdout 2>@ stderr
source [file join $flow_dir spare_insert.tcl]
