source [file join [file dirname [info script]] common.tcl]

load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
source_hook detailed_route

detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# The kit's LEF carries no antenna rules, so the check is run for the record and nothing is
# repaired.
check_antennas
check_wiring

save_stage
