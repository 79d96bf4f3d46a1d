source [file join [file dirname [info script]] common.tcl]

# ECO 7, metal only: each port's outbound aligner also takes a chunk in the cycle after a spilling
# fourth end, when the ready register is low, if the slot limit allowed a take in the cycle before
# and the chunk holds fewer than 32 bytes. A spare flip-flop beside the aligner samples
# rotated_two's data input ANDed with ECO 5's slot room net, a NAND2 and an inverter, and holds
# behind_spill. The registers drive QN, so the complement of the new ready is
# OA21(A1 behind_spill QN, A2 chunk_count[5], B ready QN), with chunk_count[5] from a spare
# inverter on its register's QN. Every load of the ready register's QN but the scan path moves to
# that gate. No cell is added, moved or resized, and fill stays.
load_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc only {items what} {
  if {[llength $items] != 1} {
    error "$what: [llength $items] found, one expected"
  }
  lindex $items 0
}

# names are matched without the database's escapes
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  only $found $pattern
}

proc find_register {pattern} {
  set register [find_inst $pattern]
  if {![[$register getMaster] isSequential] || [$register findITerm QN] eq "NULL"} {
    error "[$register getName] is not a register with a QN output"
  }
  return $register
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  $iterm getNet
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# A load is on the scan path if it is a scan input, a lockup latch, or a buffer or hold cell
# whose every load is on the scan path.
proc scan_path {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_lockup_* [$inst getName]]} {
    return 1
  }
  if {![regexp {^(BUF|HB)} $master]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![scan_path $load]} {
        return 0
      }
    }
  }
  return 1
}

# A spare is free while every data input is still on its cluster's tie net and its output is
# open. A spare flip-flop's clock is already on a clk_sw leaf.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind master x y what} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_$kind* [$inst getName]] || [[$inst getMaster] getName] ne $master || ![spare_free $inst]} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $master"
  }
  puts [format "spare %s for %s, %.1f um away" [$best getName] $what [um $best_distance]]
  return $best
}

set spare_or_and OA21x2_ASAP7_75t_R
set spare_nand NAND2x1_ASAP7_75t_R
set spare_inverter INVx2_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
set touched [dict create]
set changes [open $out_dir/eco7_changes.tsv w]
puts $changes "port\tcell\tpin\tnet_before\tnet_after"

proc connect {iterm net} {
  global touched changes port
  set before [$iterm getNet]
  if {$before ne "NULL"} {
    dict set touched [$before getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  set inst [$iterm getInst]
  puts $changes [join [list $port [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$before eq "NULL" ? "-" : [$before getName]}] [$net getName]] \t]
}

# the ready paths before the change, for the comparison below
puts "before the change:"
foreach port {u_port0 u_port1} {
  set ready [find_register "$port.u_ob_aligner.ready*"]
  report_checks -through [get_pins [string map {\\ ""} [$ready getName]]/QN] -path_delay max -format end
}
report_worst_slack -max
report_worst_slack -min

foreach port {u_port0 u_port1} {
  set ready [find_register "$port.u_ob_aligner.ready*"]
  set spill [find_register "$port.u_ob_aligner.rotated_two*"]
  set full [find_register "$port.u_ob_gearbox.chunk_count\\\[5\\\]*"]
  set ready_n [pin_net $ready QN]
  set full_n [pin_net $full QN]
  puts "$port: ready [$ready getName] QN on [$ready_n getName] with [llength [$ready_n getITerms]] pins,\
    chunk_count\[5\] QN on [$full_n getName]"

  # The scan path stays on the register's QN, so that shifting passes through no new gate.
  set loads {}
  foreach iterm [$ready_n getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[scan_path $iterm]} {
      puts "$port: scan path [pin_name $iterm] stays on [$ready_n getName]"
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    error "$port: the ready register drives no logic"
  }

  # the gate of the new ready beside the register
  lassign [center $ready] ready_x ready_y
  set ready_gate [nearest_spare oa $spare_or_and $ready_x $ready_y "$port ready"]
  lassign [center $ready_gate] gate_x gate_y
  set spill_next [pin_net $spill D]
  set room [[ord::get_db_block] findNet eco5_${port}_slot_room]
  if {$room eq "NULL"} {
    error "$port: ECO 5's slot room net is missing"
  }

  # behind_spill: the flip-flop samples rotated_two's next value and the slot room
  set flop [nearest_spare flop $spare_flop $gate_x $gate_y "$port behind_spill"]
  foreach pin {SE SI} {
    if {![string match spare_*_low* [[pin_net $flop $pin] getName]]} {
      error "$port: [$flop getName] $pin is not tied low"
    }
  }
  lassign [center $flop] flop_x flop_y
  set sample_gate [nearest_spare nand $spare_nand $flop_x $flop_y "$port behind_spill input"]
  lassign [center $sample_gate] sample_x sample_y
  set sample_inverter [nearest_spare inv $spare_inverter $sample_x $sample_y "$port behind_spill input"]
  set sample_n [odb::dbNet_create $block eco7_${port}_spill_room_n]
  $sample_gate setDoNotTouch 0
  connect [$sample_gate findITerm A] $spill_next
  connect [$sample_gate findITerm B] $room
  connect [$sample_gate findITerm Y] $sample_n
  $sample_gate setDoNotTouch 1
  set sample_net [odb::dbNet_create $block eco7_${port}_spill_room]
  $sample_inverter setDoNotTouch 0
  connect [$sample_inverter findITerm A] $sample_n
  connect [$sample_inverter findITerm Y] $sample_net
  $sample_inverter setDoNotTouch 1
  set spill_held_n [odb::dbNet_create $block eco7_${port}_behind_spill_n]
  $flop setDoNotTouch 0
  connect [$flop findITerm D] $sample_net
  connect [$flop findITerm QN] $spill_held_n
  $flop setDoNotTouch 1
  puts "$port: behind_spill in [$flop getName] on clock [[pin_net $flop CLK] getName]"

  # chunk_count[5] from its register's QN
  set full_inverter [nearest_spare inv $spare_inverter $gate_x $gate_y "$port chunk_count\[5\]"]
  set full_net [odb::dbNet_create $block eco7_${port}_chunk_full]
  $full_inverter setDoNotTouch 0
  connect [$full_inverter findITerm A] $full_n
  connect [$full_inverter findITerm Y] $full_net
  $full_inverter setDoNotTouch 1

  set ready_any_n [odb::dbNet_create $block eco7_${port}_ready_any_n]
  $ready_gate setDoNotTouch 0
  connect [$ready_gate findITerm A1] $spill_held_n
  connect [$ready_gate findITerm A2] $full_net
  connect [$ready_gate findITerm B] $ready_n
  connect [$ready_gate findITerm Y] $ready_any_n
  $ready_gate setDoNotTouch 1

  foreach iterm $loads {
    connect $iterm $ready_any_n
  }
  puts "$port: [llength $loads] loads of [$ready_n getName] moved to [$ready_any_n getName]"
  set gate_cell($port) $ready_gate
}
close $changes

set touched_file [open $out_dir/eco_touched_nets.txt w]
puts $touched_file [join [dict keys $touched] \n]
close $touched_file
puts "nets to route: [dict size $touched]"

# the new paths at placement, before routing
puts "after the change:"
estimate_parasitics -placement
foreach port {u_port0 u_port1} {
  set gate [string map {\\ ""} [$gate_cell($port) getName]]
  foreach pin {A1 A2 B} {
    report_checks -through [get_pins $gate/$pin] -path_delay max -format end -fields {slew cap}
    report_checks -through [get_pins $gate/$pin] -path_delay min -format end
  }
}
report_worst_slack -max
report_worst_slack -min

save_stage
