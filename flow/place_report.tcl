source [file join [file dirname [info script]] common.tcl]

# timing of one mode on the placed design, at the slow corner for setup
load_stage
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
check_unconstrained

set mode [file rootname [file tail [lindex $::env(SDC) 0]]]
set report [open $out_dir/timing_$mode.txt w]
puts $report [format "mode %s" $mode]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
