source [file join [file dirname [info script]] common.tcl]

# ECO 4, metal only: each port's idle timer gets its rate-dependent stop from one spare AND gate.
# The all-ones decode of the timer ORs the inverted bits, so its bit-5 input is moved from the
# register's QN to QN AND rate_sel, which reads bit 5 as set at Gen 2x2. No cell is added, moved
# or resized, and fill stays.
load_stage
set block [ord::get_db_block]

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

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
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

proc nearest_spare {kind master target} {
  lassign [center $target] x y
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
  puts [format "spare %s for %s, %.1f um away" [$best getName] [$target getName] [um $best_distance]]
  return $best
}

# The timer bits that an OR tree reaches at a net, or an empty list where the net is not an OR
# of timer bits alone.
proc timer_bits {net timer_nets} {
  if {[$net getName] in $timer_nets} {
    return [list [$net getName]]
  }
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![string match OR* [[$driver getMaster] getName]]} {
    return {}
  }
  set bits {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set below [timer_bits [$iterm getNet] $timer_nets]
    if {![llength $below]} {
      return {}
    }
    lappend bits {*}$below
  }
  return [lsort -unique $bits]
}

# From a net that ORs timer bits, the nets up the OR tree to the one that ORs all six. Each net
# below that one must feed only the tree, so that moving bit 5 changes the decode alone.
proc decode_path {net timer_nets} {
  set bits [timer_bits $net $timer_nets]
  if {![llength $bits]} {
    return ""
  }
  if {$bits eq [lsort $timer_nets]} {
    return [list $net]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  set above [decode_path [driven_net [lindex $loads 0]] $timer_nets]
  if {$above eq ""} {
    return ""
  }
  return [linsert $above 0 $net]
}

# the registers whose data input a net reaches through at most depth cells of logic
proc reached_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [string map {\\ ""} [$inst getName]]
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  lsort -unique $found
}

set spare_and AND2x2_ASAP7_75t_R
set touched [dict create]
set changes [open $out_dir/eco4_changes.tsv w]
puts $changes "port\tspare\tpin\tnet_before\tnet_after"

foreach port {u_port0 u_port1} {
  # the timer's bit 5 and the gate that takes it into the OR of all six inverted bits, the
  # all-ones decode
  set bit5 [find_inst "$port.u_ob_aligner.idle_cycles\\\[5\\\]*"]
  set bit5_net [driven_net $bit5]
  set timer_nets {}
  foreach bit {0 1 2 3 4 5} {
    lappend timer_nets [[driven_net [find_inst "$port.u_ob_aligner.idle_cycles\\\[$bit\\\]*"]] getName]
  }
  set decode {}
  foreach iterm [$bit5_net getITerms] {
    if {[$iterm isInputSignal] && [decode_path [driven_net [$iterm getInst]] $timer_nets] ne ""} {
      lappend decode $iterm
    }
  }
  set decode_pin [only $decode "$port: OR gate of the timer bits that takes bit 5"]
  set decode_inst [$decode_pin getInst]
  set path [decode_path [driven_net $decode_inst] $timer_nets]

  # The timer's own stop must come from the same decode, or the counter would run past 31 at
  # Gen 2x2 while the close waits for room.
  set reached [reached_registers [lindex $path end] 6]
  foreach bit {0 1 2 3 4 5} {
    if {![llength [lsearch -all -glob $reached "$port.u_ob_aligner.idle_cycles\\\[$bit\\\]*"]]} {
      error "$port: the decode does not reach timer bit $bit, so it is not the timer's own stop"
    }
  }
  puts "$port: decode [$decode_inst getName] ([[$decode_inst getMaster] getName]) pin [[$decode_pin getMTerm] getName] on [$bit5_net getName], up to [join [lmap net $path {$net getName}] { }]"

  # rate_sel itself, from the inverter on the register's QN
  set rate [find_inst "$port.u_port_cfg.rate_sel*"]
  set rate_n_net [driven_net $rate]
  set inverters {}
  foreach iterm [$rate_n_net getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      lappend inverters [$iterm getInst]
    }
  }
  set rate_net [driven_net [lindex [only $inverters "$port: inverter on rate_sel's QN"] 0]]

  # the spare AND, its output on a new net into the decode
  set spare [nearest_spare and $spare_and $decode_inst]
  $spare setDoNotTouch 0
  set new_net [odb::dbNet_create $block eco4_${port}_idle_bit5]
  foreach {pin net} [list A $bit5_net B $rate_net Y $new_net] {
    set iterm [$spare findITerm $pin]
    set before [$iterm getNet]
    if {$before ne "NULL"} {
      dict set touched [$before getName] 1
    }
    $iterm connect $net
    puts $changes [join [list $port [$spare getName] $pin [expr {$before eq "NULL" ? "-" : [$before getName]}] [$net getName]] \t]
    dict set touched [$net getName] 1
  }
  $spare setDoNotTouch 1
  puts $changes [join [list $port [$decode_inst getName] [[$decode_pin getMTerm] getName] [$bit5_net getName] [$new_net getName]] \t]
  $decode_pin connect $new_net
}
close $changes

set touched_file [open $out_dir/eco_touched_nets.txt w]
puts $touched_file [join [dict keys $touched] \n]
close $touched_file
puts "nets to route: [dict size $touched]"

save_stage
