read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_thread_count $::env(THREADS)

# the router's own guides do not pass through DEF, so the congestion is routed again here
source [file join [file dirname [info script]] settings.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -allow_congestion

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(PICTURE_PNG)
