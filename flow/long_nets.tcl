# Layer plan for signal nets, which estimates, repair and the routers keep to: the residual that the
# output unit passes back through the lanes' correlators on M6 and M7 beside the clock trunks, where
# it spans a fifth of LONG_NET_SPAN or more, and
# every other net whose pins span LONG_NET_SPAN um or more on M4 to M7, where it can cross the memory
# stacks. Repair then prices them on the layers that they get.
set block [ord::get_db_block]
set span_limit [expr {$::env(LONG_NET_SPAN) * [$block getDefUnits]}]

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc residual_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *residual_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Tie nets are left free, as repair splits them into one tie cell a pin only where no rule holds them.
proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set upper {}
set middle {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [constant_net $net]} continue
  set span [net_span $net]
  if {[residual_net $net] && $span >= $span_limit / 5} {
    lappend upper [$net getName]
  } elseif {$span >= $span_limit} {
    lappend middle [$net getName]
  }
}
if {[llength $upper]} {
  set_net_routing -layers $::env(RESIDUAL_LAYERS) [get_nets $upper]
}
if {[llength $middle]} {
  set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $middle]
}
utl::info FLW 967 "layer plan: [llength $upper] residual nets on $::env(RESIDUAL_LAYERS), [llength $middle] long nets on $::env(LONG_NET_LAYERS)"
