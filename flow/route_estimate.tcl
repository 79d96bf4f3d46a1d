source [file join [file dirname [info script]] common.tcl]

# a quick global route of the placed design, for its overflow only
load_stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
