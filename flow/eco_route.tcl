source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

# ECO 1, routing: the nets that the change made or touched are routed again, and every other
# wire stays as it is.
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# the nets that placement and repair changed, from their lists
set touched [dict create]
foreach file_name $::env(ECO_TOUCHED) {
  set touched_file [open $file_name]
  while {[gets $touched_file name] >= 0} {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $touched_file
}

set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    continue
  }
  if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    lappend reroute $net
  }
}
puts "nets routed again: [llength $reroute]"
source_hook eco_route

# The incremental global route takes the nets whose pins change inside its session, so each
# net's wire is removed and one of its pins is connected again there. A pin of a cell under
# dont_touch is freed for that moment.
global_route -start_incremental
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

set unrouted 0
foreach net $reroute {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets routed again that have no wire: $unrouted"
if {$unrouted} {
  error "$unrouted changed nets are left without a wire"
}

save_stage
