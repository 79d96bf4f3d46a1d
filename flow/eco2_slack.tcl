source [file join [file dirname [info script]] common.tcl]

# ECO 2, slack tables: the worst setup and hold slack at each cell's output on the ECO 1 layout,
# with extracted wires, in one mode and at one corner a session, and the delay of each hold cell.
# The stages that follow decide by the tables of all three modes and both corners. This runs in the
# open timer that sign-off runs, from the DEF, since the router's timer adds margins of its own.
set mode $::env(ECO2_MODE)
set corner $::env(ECO2_CORNER)
if {$corner eq "slow"} {
  set libs $::env(LIBS_SLOW)
} else {
  set libs $::env(LIBS_FAST)
}
foreach lib $libs {
  read_liberty $lib
}
read_lefs
read_def $::env(ECO2_DEF)
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/${mode}_$corner.spef
read_spef $out_dir/${mode}_$corner.spef
file delete $out_dir/${mode}_$corner.spef
read_constraints
set_propagated_clock [all_clocks]
# Sign-off times the data inputs of the scan flip-flops in scan_shift too, so scan_en is left free
# here and the kit's condition on those checks does not hide them.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}
report_worst_slack -max
report_worst_slack -min

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values INF]
  if {![llength $values]} {
    return INF
  }
  tcl::mathfunc::min {*}$values
}

set table [open $out_dir/slack_${mode}_$corner.tsv w]
puts $table "instance\tcell\tsetup_ps\thold_ps\tdelay_max_ps\tdelay_min_ps"
set cells 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  if {1 in [lmap pin $outputs {sta::is_clock $pin}]} {
    continue
  }
  set setup [worst [lmap pin $outputs {get_property $pin slack_max}]]
  set hold [worst [lmap pin $outputs {get_property $pin slack_min}]]
  set late ""
  set early ""
  if {[string match hold* $name] || [string match HB* [$master getName]] || [string match BUFx* [$master getName]]} {
    set delays_max {}
    set delays_min {}
    foreach edge [get_timing_edges -of_objects $cell] {
      foreach transition {rise fall} {
        lappend delays_max [get_property $edge delay_max_$transition]
        lappend delays_min [get_property $edge delay_min_$transition]
      }
    }
    set late [format %.2f [tcl::mathfunc::max {*}$delays_max]]
    set early [format %.2f [tcl::mathfunc::min {*}$delays_min]]
  }
  puts $table [join [list $name [$master getName] $setup $hold $late $early] \t]
  incr cells
}
close $table
puts "slack table of $mode at $corner: $cells cells"
