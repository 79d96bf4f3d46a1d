source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

# ECO 1, repair of what the change touches. Every released cell is held as it is and keeps its
# place, so a repair can only size the new cells and put buffers on their nets. Before routing,
# only the limits of the new nets are repaired, on placement estimates (ECO_REPAIR=design): the
# netlist change brings select nets of up to 250 loads unbuffered. Setup and hold are repaired on
# the routed layout with extracted parasitics, functional timing first (ECO_REPAIR=routed) and hold
# in scan shift in a session of its own (ECO_REPAIR=scan), since placement estimates of the
# released nets were tens of picoseconds off their routed timing.
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

set added [dict create]
set change_file [open [file join [file dirname [file dirname $::env(FLOW_IN)]] netlist eco_changes.tsv]]
gets $change_file
while {[gets $change_file line] >= 0} {
  lassign [split $line \t] kind name master
  if {$kind in {added resized}} {
    dict set added $name 1
  }
}
close $change_file
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] || [string match scan_lockup_eco1_* [$inst getName]]} {
    dict set added [$inst getName] 1
  }
}
# and the cells that the repairs before this one inserted
foreach file_name [glob -nocomplain [file join [file dirname [file dirname $::env(FLOW_IN)]] * eco_inserted_cells.txt]] {
  if {[file normalize [file dirname $file_name]] eq [file normalize $out_dir]} {
    continue
  }
  set inserted_file [open $file_name]
  while {[gets $inserted_file name] >= 0} {
    dict set added $name 1
  }
  close $inserted_file
}

set held {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "released cells held: [llength $held], locked in place: [llength $locked]"

# A net that a released cell, a macro or a pin drives keeps its structure unless the change hung
# several new loads on it: the released nets were buffered for release 1.0, and most gained a
# single pin or two, such as the read data that also goes into the spare registers.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  set new_driver 0
  set new_loads 0
  foreach iterm [$net getITerms] {
    if {[dict exists $added [[$iterm getInst] getName]]} {
      if {[$iterm isOutputSignal]} {
        set new_driver 1
      } else {
        incr new_loads
      }
    }
  }
  # in scan shift a released scan hop may take hold buffers in front of its scan input, whose
  # clock the new clock buffers' load can shift by a picosecond or two
  set scan_hop 0
  if {$::env(ECO_REPAIR) eq "scan"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set scan_hop 1
      }
    }
  }
  if {!$new_driver && !$scan_hop && $new_loads < $repair_new_loads} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "released nets held: [llength $held_nets]"

proc cell_set {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}
set before [cell_set]

set ::eco_repair $::env(ECO_REPAIR)
if {$::eco_repair eq "design"} {
  estimate_parasitics -placement
  repair_design
  estimate_parasitics -placement
  report_worst_slack -max
  # Setup of the new logic on placement estimates, where the legalizer still finds room for a
  # larger cell. Estimates of released paths are off their routed timing, and those paths are
  # held, so the repair is told to close every end that it can reach, not only the worst.
  source_hook eco_repair
} else {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -for_timing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  if {$::eco_repair eq "scan"} {
    # only the scan paths: every path that a functional mode times is left out of this repair
    set_false_path -hold -to [get_pins -hierarchical */D]
  }
  set delay_cells [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
  unset_dont_use $delay_cells
  source_hook eco_repair
  set_dont_use $delay_cells
}

# the new cells alone move to legal places; on the routed layout the router's repair has placed
# and routed its cells itself
if {$::eco_repair eq "design"} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set after [cell_set]
set touched [dict create]
set inserted 0
set resized 0
set inserted_file [open $out_dir/eco_inserted_cells.txt w]
dict for {name master} $after {
  if {![dict exists $before $name]} {
    incr inserted
    puts $inserted_file $name
  } elseif {[dict get $before $name] ne $master} {
    incr resized
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
close $inserted_file
set removed [llength [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]]
puts "repair: $inserted cells inserted, $resized resized, $removed removed"
set touched_file [open $out_dir/eco_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

if {$::eco_repair ne "design"} {
  extract_parasitics -for_timing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "$unrouted nets are left without a wire"
  }
}
global_connect
save_stage
