source [file join [file dirname [info script]] common.tcl]

# ECO 5, metal only: each port's outbound aligner stops while the packing queue holds 24 or more
# payloads. held < 24 is QN[5] AND (QN[4] OR QN[3]) of the queue's held registers, which one spare
# OA21 beside them forms, and one spare AND2 beside the aligner's ready register ANDs it into the
# register's data input. No cell is added, moved or resized, and fill stays.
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

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  $iterm getNet
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_slack {iterm} {
  set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path through [get_full_name $pin]"
  }
  return $worst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a spare is free while every input is still on its cluster's tie net
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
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
set spare_and AND2x2_ASAP7_75t_R
set touched [dict create]
set changes [open $out_dir/eco5_changes.tsv w]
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

foreach port {u_port0 u_port1} {
  # the held count's upper bits, whose registers drive QN, the inverted count
  set held_x 0
  set held_y 0
  foreach bit {3 4 5} {
    set register [find_inst "$port.u_pack_queue.held\\\[$bit\\\]*"]
    if {![[$register getMaster] isSequential]} {
      error "$port: held\[$bit\] is not a register"
    }
    set held_n($bit) [pin_net $register QN]
    lassign [center $register] x y
    set held_x [expr {$held_x + $x / 3}]
    set held_y [expr {$held_y + $y / 3}]
  }

  # the aligner's ready register, and the AND gate that alone drives its data input
  set ready [find_inst "$port.u_ob_aligner.ready*"]
  set ready_next [pin_net $ready D]
  set gate [driver_inst $ready_next]
  if {$gate eq "NULL" || ![regexp {^AND[2-5]x} [[$gate getMaster] getName]] || [llength [$ready_next getITerms]] != 2} {
    error "$port: the ready register's data input is not driven by an AND gate of its own"
  }
  lassign [center $gate] ready_x ready_y

  # The ready path is the aligner's longest, so the limit enters at the gate's input with the
  # most setup slack rather than behind the gate.
  set entry NULL
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slack [input_slack $iterm]
    puts [format "%s: %s/%s setup slack %.1f ps" $port [$gate getName] [[$iterm getMTerm] getName] $slack]
    if {$entry eq "NULL" || $slack > $entry_slack} {
      set entry $iterm
      set entry_slack $slack
    }
  }
  set entry_net [$entry getNet]
  puts "$port: ready [$ready getName] D on [$ready_next getName] from [$gate getName], limit into pin\
    [[$entry getMTerm] getName] on [$entry_net getName], held\[5:3\] QN on\
    [$held_n(5) getName] [$held_n(4) getName] [$held_n(3) getName]"

  # held < 24 beside the held registers
  set room_gate [nearest_spare oa $spare_or_and $held_x $held_y "$port held\[5:3\]"]
  $room_gate setDoNotTouch 0
  set room_net [odb::dbNet_create $block eco5_${port}_slot_room]
  connect [$room_gate findITerm A1] $held_n(4)
  connect [$room_gate findITerm A2] $held_n(3)
  connect [$room_gate findITerm B] $held_n(5)
  connect [$room_gate findITerm Y] $room_net
  $room_gate setDoNotTouch 1

  # that input ANDed with it beside the gate
  set ready_gate [nearest_spare and $spare_and $ready_x $ready_y "$port ready"]
  $ready_gate setDoNotTouch 0
  set gated_net [odb::dbNet_create $block eco5_${port}_ready_term]
  connect [$ready_gate findITerm A] $entry_net
  connect [$ready_gate findITerm B] $room_net
  connect [$ready_gate findITerm Y] $gated_net
  $ready_gate setDoNotTouch 1
  connect $entry $gated_net
}
close $changes

set touched_file [open $out_dir/eco_touched_nets.txt w]
puts $touched_file [join [dict keys $touched] \n]
close $touched_file
puts "nets to route: [dict size $touched]"

save_stage
