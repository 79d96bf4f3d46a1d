source [file join [file dirname [info script]] common.tcl]

load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# every row filled, taps kept
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_macros
detailed_route -check_only -output_drc $out_dir/final_drc.rpt

write_hold_buffers $out_dir/hold_buffers.tsv

save_stage
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $out_dir/$top.v

# timing on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing
report_clock_figures slow
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
