source [file join [file dirname [info script]] common.tcl]

# the routed block as sign-off times it: from the DEF, one corner a session, with its parasitics
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_lefs
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# register that each port delay counts from
proc note_reference {command operation} {
  set at [lsearch -exact $command -reference_pin]
  if {$at < 0} {
    return
  }
  set clock [lindex $command [lsearch -exact $command -clock]+1]
  lappend ::references [list $clock [get_full_name [lindex $command $at+1]]]
}
set references {}
trace add execution set_input_delay enter note_reference
trace add execution set_output_delay enter note_reference

# The helper picks its register from the clock arrivals, so the parasitics are read ahead of the
# constraints. They are read again after them, as sign-off does, because the timer keeps the
# reduced nets of the first arrivals.
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set mode [file rootname [file tail [lindex $::env(SDC) 0]]]
set corner $::env(HANDOFF_CORNER)
set table [open $::env(HANDOFF_ARRIVALS) w]
puts $table "clock\treference\tearly_ps\tlate_ps"
foreach entry [lsort -unique $references] {
  lassign $entry clock pin_name
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $table [format "%s\t%s\t%.3f\t%.3f" $clock $pin_name $early $late]
  puts [format "%s %s: %s counts from %s, early %.3f ps, late %.3f ps" $mode $corner $clock $pin_name $early $late]
}
close $table
if {![llength $references]} {
  error "$mode: no port delay counts from a register"
}
