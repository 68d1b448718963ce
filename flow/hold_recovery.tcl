# Hold buffers that were put in while the registers were stronger are taken out where every pin that
# they fed keeps the hold margin of repair and the setup floor without them.
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_floor $::env(REGISTER_SLACK_FLOOR)

proc meets {pins hold_margin setup_floor} {
  foreach pin $pins {
    if {[get_property $pin slack_min] < $hold_margin || [get_property $pin slack_max] < $setup_floor} {
      return 0
    }
  }
  return 1
}

set removed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  set load_pins [get_pins -quiet $loads]
  if {![llength $load_pins]} {
    incr kept
    continue
  }
  # no trial where the loads lack the buffer's own delay above the margin
  set buffer_name [string map {\\ {}} $name]
  set delay [expr {[get_property [get_pins $buffer_name/Y] arrival_min] - [get_property [get_pins $buffer_name/A] arrival_min]}]
  set least [tcl::mathfunc::min {*}[lmap pin $load_pins {get_property $pin slack_min}]]
  if {$least - $delay < $hold_margin} {
    incr kept
    continue
  }
  # remove_buffers with no instance would take out every buffer, the clock tree too
  set cell [get_cells -quiet $buffer_name]
  if {![llength $cell]} {
    incr kept
    continue
  }
  begin_trial
  remove_buffers $cell
  if {[meets [get_pins -quiet $loads] $hold_margin $setup_floor]} {
    end_trial -keep
    incr removed
  } else {
    end_trial -undo
    incr kept
  }
}
utl::info FLW 969 "hold buffers taken out: $removed, $kept kept"
