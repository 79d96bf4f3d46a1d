# Before routing, setup of the new logic on placement estimates: the router's option to close
# every end in reach, since the worst ends run through held released cells. On the routed layout,
# the router's repair of a routed design: it repairs on extracted parasitics, routes the nets that
# it changed, extracts again and takes back a round that did not gain. Released cells and nets
# stay under dont_touch, so both work on the new cells and their nets alone.
if {$::eco_repair eq "design"} {
  set_opt_config -close_reachable 1
  repair_timing -setup -setup_margin $::setup_margin
} elseif {$::eco_repair eq "scan"} {
  repair_routed_timing -rounds 3 -skip_design -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer] \
    -hold_args [list -hold_margin $::hold_margin]
} else {
  repair_routed_timing -rounds 6 -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]
}
