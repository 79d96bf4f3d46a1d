source [file join [file dirname [info script]] common.tcl]

# Worst setup and hold of each endpoint group on a routed layout, one mode at one corner a
# session, loaded as the ECO timing stage loads it, so that two layouts compare group by group.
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
set spef $out_dir/${mode}_${corner}_[pid].spef
write_spef $spef
read_spef $spef
file delete $spef
read_constraints
set_propagated_clock [all_clocks]
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}

# groups by the side of the block that a path starts or ends at
set register_clocks [all_registers -clock_pins]
set groups {}
foreach prefix {sw0 sw1 lk0 lk1} {
  lappend groups "inputs $prefix" [list -from [get_ports -quiet ${prefix}_* -filter "direction == input"]]
  lappend groups "outputs $prefix" [list -to [get_ports -quiet ${prefix}_* -filter "direction == output"]]
}
lappend groups "inputs test" [list -from [get_ports -quiet {scan_in* scan_en test_mode}]]
lappend groups "outputs test" [list -to [get_ports -quiet scan_out*]]
foreach clock [all_clocks] {
  set sinks [all_registers -clock $clock -data_pins]
  if {[llength $sinks]} {
    lappend groups "registers [get_name $clock]" [list -from $register_clocks -to $sinks]
  }
}

proc worst {options min_max} {
  set worst ""
  foreach path [find_timing_paths {*}$options -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach {name options} $groups {
  if {[llength [lindex $options 1]] == 0 || [llength [lindex $options end]] == 0} {
    continue
  }
  set setup [worst $options max]
  set hold [worst $options min]
  puts [format "group %s %s %s setup_ps %s hold_ps %s" $mode $corner [string map {" " :} $name] \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}
