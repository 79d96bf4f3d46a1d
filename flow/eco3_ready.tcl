source [file join [file dirname [info script]] common.tcl]

# ECO 3, ready inputs: the plan's list applied. Each listed load leaves its repair buffer's output
# net for the buffer's input net. Cells stay as they are.
load_stage
set block [ord::get_db_block]

set handle [open $::env(ECO3_READY_LIST)]
gets $handle header
if {$header ne "port\tslack_ps\tbuffer\tload\tpin\tnet_before\tnet_after"} {
  error "$::env(ECO3_READY_LIST): unexpected header $header"
}
set touched {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] port slack buffer load pin net_before net_after
  set inst [$block findInst $load]
  set before [$block findNet $net_before]
  set after [$block findNet $net_after]
  if {$inst eq "NULL" || $before eq "NULL" || $after eq "NULL" || [[$inst findITerm $pin] getNet] ne $before} {
    error "$port: $load/$pin is not on $net_before as planned"
  }
  [$inst findITerm $pin] connect $after
  lappend touched $net_before $net_after
  puts "$port: $load/$pin moved from $net_before to $net_after ($buffer bypassed, $slack ps before)"
}
close $handle

set touched_file [open $out_dir/eco_touched_nets.txt w]
puts $touched_file [join [lsort -unique $touched] \n]
close $touched_file

save_stage
