source [file join [file dirname [info script]] common.tcl]

load_stage
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
source_hook place

# clock wires are estimated on M5, where the tree's upper levels will run
set_wire_rc -clock -layer M5

buffer_ports

# timing-driven placement from the places that the scan chains were ordered by
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# scan_en may be held by case analysis, and still needs its buffer tree
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

check_macros
check_supplies
estimate_parasitics -placement
check_unconstrained

# the scan enable reaches its flip-flops through a buffer tree
set enable_loads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr enable_loads [[[$inst findITerm SE] getNet] getName]
  }
}
set widest [tcl::mathfunc::max {*}[dict values $enable_loads]]
puts "scan enable: [dict size $enable_loads] leaf nets, at most $widest flip-flops on one"
if {$widest > $scan_enable_fanout} {
  error "a scan enable net drives $widest flip-flops"
}

report_worst_slack -max
report_tns
report_design_area

# threshold mix, by the flavour at the end of each cell name
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
puts [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $cells}] $cells]

save_stage
write_verilog -remove_cells [list $tap_cell] $out_dir/$top.v
