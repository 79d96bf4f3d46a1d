set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# registers keep their names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The unit count run keeps module borders so that every cell carries its unit in its name. Its SDC
# names inner pins by the flat separator and misses them there, so its netlist is only counted.
if {$by_unit} {
  set_keep_hierarchy -all -across
}

read_rtl -top $top -ignore_assertions $::env(SYNTH_RTL)
# the constraints source the sign-off command's sdc.tcl, which lies outside their folder
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_READ_DIR) $sdc
}

# the clock gates of the wrappers stay, enabled or not
set_dont_touch [get_cells -hierarchical *u_icg]

if {!$by_unit} {
  synthesize -stages $out/stages
  report_results
  report_estimate > $out/estimate.txt
  report_cell_usage -flat > $out/cell_usage.txt
  write_register_record -flat $out/registers.tsv
  write_netlist -flat $out/$top.v

  # threshold mix of the netlist
  set flavours [dict create L 0 R 0 SL 0]
  set netlist [open $out/$top.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+\w+_ASAP7_75t_(L|R|SL)\s} $line -> flavour]} {
      dict incr flavours $flavour
    }
  }
  close $netlist
  set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
  puts [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells)" \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / $cells}] $cells]
  exit 0
}

synthesize
write_netlist -flat -paths $out/by_unit.v

# count cells by unit: two levels inside a port, one elsewhere
set count [dict create]
set total 0
set netlist [open $out/by_unit.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    continue
  }
  set levels [lrange [split $name .] 0 end-1]
  if {[string match u_port* [lindex $levels 0]]} {
    set levels [lrange $levels 0 1]
  } else {
    set levels [lrange $levels 0 0]
  }
  set unit [expr {[llength $levels] ? [join $levels .] : "(top)"}]
  dict incr count $unit
  incr total
}
close $netlist

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-28s %8s" unit cells]
foreach unit [lsort [dict keys $count]] {
  puts $report [format "%-28s %8d" $unit [dict get $count $unit]]
}
puts $report [format "%-28s %8d" total $total]
close $report
