source [file join [file dirname [info script]] common.tcl]

load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $::env(DONT_USE)
source_hook eco

# repair on extracted wires
# The fill goes first so that new and resized cells find room, and comes back after the repair.
remove_fillers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_macros
detailed_route -check_only -output_drc $out_dir/eco_drc.rpt

save_stage
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $out_dir/$top.v

extract_parasitics -for_timing
report_clock_figures slow
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
