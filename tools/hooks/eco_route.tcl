# the new clock nets take the released leaves' layers
set clock_nets {}
foreach net $::reroute {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
if {[llength $clock_nets]} {
  set_net_routing -layers $::clock_leaf_layers [get_nets $clock_nets]
}
