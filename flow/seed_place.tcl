source [file join [file dirname [info script]] common.tcl]

# a quick placement by wire length alone, only to give the scan chains their order
load_stage
global_placement -density $place_density
save_stage
