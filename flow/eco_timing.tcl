source [file join [file dirname [info script]] common.tcl]

# Timing of an ECO's routed result, one mode at one corner a session, as sign-off loads them:
# wires extracted from the final DEF with the kit's extraction rules, clocks propagated.
set mode $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
if {$corner eq "slow"} {
  set libs $::env(LIBS_SLOW)
} else {
  set libs $::env(LIBS_FAST)
}
foreach lib $libs {
  read_liberty $lib
}
read_lefs
read_def $::env(ECO_TIMING_DEF)
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/${mode}_$corner.spef
read_spef $out_dir/${mode}_$corner.spef
file delete $out_dir/${mode}_$corner.spef
read_constraints
set_propagated_clock [all_clocks]
# sign-off times the scan flip-flops' data inputs in scan_shift too, which the kit's Liberty
# conditions on scan_en
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -fields {slew cap input_pins} -digits 1

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "timing %s %s setup_ps %.1f hold_ps %.1f setup_failing %d hold_failing %d" $mode $corner \
  $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
