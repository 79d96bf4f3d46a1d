source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]

# ECO 2, the plan applied to the ECO 1 database: each listed hold cell leaves and its loads join
# its input net, and each listed cell takes its new threshold in the same footprint. No other
# cell changes or moves.
load_stage
set block [ord::get_db_block]
set db [ord::get_db]

proc read_rows {file_name header} {
  set handle [open $file_name]
  gets $handle line
  if {$line ne $header} {
    error "$file_name: unexpected header $line"
  }
  set rows {}
  while {[gets $handle line] >= 0} {
    lappend rows [split $line \t]
  }
  close $handle
  return $rows
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal [expr {$output ? {output} : {input}}]"
}

set touched [dict create]
set removed 0
foreach row [read_rows $::env(ECO2_PLAN)/hold_removed.tsv "instance\tcell\tdelay_slow_ps\tdelay_fast_ps"] {
  lassign $row name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "hold cell $name ($cell) is not in the database as planned"
  }
  set in_net [[signal_iterm $inst 0] getNet]
  set out_net [[signal_iterm $inst 1] getNet]
  if {[llength [$out_net getBTerms]]} {
    error "hold cell $name drives a port"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  dict set touched [$in_net getName] 1
  incr removed
}

set swapped 0
foreach row [read_rows $::env(ECO2_PLAN)/threshold_swaps.tsv "instance\tfrom\tto\tsetup_before_ps\tsetup_after_ps"] {
  lassign $row name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "cell $name ($from) is not in the database as planned"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "no cell $to"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "$to does not fit the footprint of $from"
  }
  $inst swapMaster $master
  incr swapped
}
puts "hold cells taken out: $removed, threshold swaps: $swapped, nets joined: [dict size $touched]"

set touched_file [open $out_dir/eco_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

global_connect
save_stage
