# The revision field's ties and read gates are kept as synthesis wrote them. Dead-logic removal would
# sweep each open twin, and tie repair would give every read gate a new tie of its own.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![string match $::env(REVISION_CELLS) [$inst getName]]} continue
  $inst setDoNotTouch 1
  if {[string match CORE_TIE* [[$inst getMaster] getType]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  incr kept
}
if {$kept != 24} {
  utl::error FLW 520 "$kept cells match $::env(REVISION_CELLS), not the 24 of the revision field"
}
utl::info FLW 521 "$kept revision cells and the nets of their ties kept from repair"
