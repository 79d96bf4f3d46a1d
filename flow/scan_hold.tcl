source [file join [file dirname [info script]] common.tcl]

# hold of the west inputs in scan shift
# The other stages time the functional mode alone. In scan shift the west inputs are timed
# against the mean scan_clk arrival, not against the forwarded pclk, and miss hold at the link
# capture registers, which the pclk trees reach late through the scan legs. The repair here sees
# only this mode, so it is held to those inputs: paths from registers and from the other inputs
# are taken out of its hold repair below, since a delay on them, the test reset's tree above all,
# could cost setup in the functional modes that this session does not time. These exceptions are
# the flow's own and stay out of the constraints.
load_stage
set ::clock_tree_built 1
set ::env(SDC) $scan_shift_sdc
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
set other_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk_sw scan_clk} && ![regexp {^lk[01]_(rx_|tx_ready)} $name]} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
report_worst_slack -min

repair_hold
detailed_placement
check_placement -verbose
write_hold_buffers $out_dir/hold_buffers.tsv

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_design_area

save_stage
