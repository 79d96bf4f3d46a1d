source [file join [file dirname [info script]] common.tcl]

load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $::env(DONT_USE)
source_hook global_route
set block [ord::get_db_block]

# Clock nets keep to M4 and above, where the wire has under half the resistance of M2 and M3,
# so that the insertion delay of the routed tree stays near the estimate it was built on.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set_net_routing -layers $clock_leaf_layers [get_nets $clock_nets]
puts "clock nets on $clock_leaf_layers: [llength $clock_nets]"

global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# the port budgets follow the mean clock arrival on the routed estimate
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_clock_figures slow
report_worst_slack -max
report_worst_slack -min

# repair on global routes, then the touched nets are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose

# M6 over the macro rows
# Over a macro only M6 runs east to west, so its use there is counted from the route guides,
# clock nets apart.
set m6 [[[ord::get_db] getTech] findLayer M6]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set over_macros [dict create signal 0.0 clock 0.0]
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} {
      continue
    }
    set box [$guide getBox]
    foreach macro $macro_boxes {
      set overlap [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
      if {$overlap > 0 && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
        dict set over_macros $kind [expr {[dict get $over_macros $kind] + [um $overlap]}]
      }
    }
  }
}
puts [format "M6 guides over the macros: signal %.0f um, clock %.0f um" [dict get $over_macros signal] [dict get $over_macros clock]]

estimate_parasitics -global_routing
report_clock_figures slow
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage
