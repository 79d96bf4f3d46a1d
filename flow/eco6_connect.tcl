source [file join [file dirname [info script]] common.tcl]

# ECO 6, metal only: the core clock logic takes each reset from a copy that is asserted at a
# clock edge. For each synchronizer a spare flip-flop beside it samples the first stage, as the
# second stage does. The link resets' test multiplexers take those copies in place of the second
# stages, and the switch reset's tree moves to a spare AO22 that forms its multiplexer from the
# copy, while the old multiplexer keeps the second stage for the east output gates alone, which
# must fall as soon as the reset is asserted. The power-on reset becomes a spare flip-flop of the
# three first stages, and each port's configuration write takes the clocked switch reset through
# a spare OR2. No cell is added, moved or resized, and fill stays.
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

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while every data input is still on its cluster's tie net and its output is
# open. A spare flip-flop's clock is already on a clk_sw leaf.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ne "CLK"} {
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

set spare_flop SDFHx1_ASAP7_75t_R
set spare_mux AO22x1_ASAP7_75t_R
set touched [dict create]
set changes [open $out_dir/eco6_changes.tsv w]
puts $changes "reset\tcell\tpin\tnet_before\tnet_after"

proc connect {iterm net} {
  global touched changes reset
  set before [$iterm getNet]
  if {$before ne "NULL"} {
    dict set touched [$before getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  set inst [$iterm getInst]
  puts $changes [join [list $reset [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$before eq "NULL" ? "-" : [$before getName]}] [$net getName]] \t]
}

# the reset paths before the change, for the comparison below
puts "before the change:"
foreach reset {switch link0 link1 cfg} {
  report_checks -through [get_pins u_rstgen.u_${reset}_mux.u_bypass/A1] -path_delay max -format end
}
report_worst_slack -max
report_worst_slack -min

# the clocked copies
foreach reset {switch link0 link1} {
  set first [find_inst "u_rstgen.u_${reset}_sync.u_stage1"]
  set second [find_inst "u_rstgen.u_${reset}_sync.u_stage2"]
  set mux [find_inst "u_rstgen.u_${reset}_mux.u_bypass"]
  set first_n [pin_net $first QN]
  set synchronized [pin_net $second QN]
  if {[[pin_net $second D] getName] ne [$first_n getName]} {
    error "$reset: the second stage does not sample the first"
  }
  if {[[pin_net $mux A1] getName] ne [$synchronized getName]} {
    error "$reset: the test multiplexer does not take the second stage on A1"
  }
  set synchronized_net($reset) $synchronized
  set first_stage_net($reset) $first_n
  set mux_cell($reset) $mux

  # the copy samples the second stage's output, since the first stage may feed nothing else
  lassign [center $second] x y
  set copy [nearest_spare flop $spare_flop $x $y "$reset clocked copy"]
  foreach pin {SE SI} {
    if {![string match spare_*_low* [[pin_net $copy $pin] getName]]} {
      error "$reset: [$copy getName] $pin is not tied low"
    }
  }
  # SDFH's QN is the complement of its D, so a spare inverter beside the copy gives it the
  # complement of the second stage's output
  lassign [center $copy] copy_x copy_y
  set inverter [nearest_spare inv INVx2_ASAP7_75t_R $copy_x $copy_y "$reset clocked copy input"]
  set copy_input [odb::dbNet_create $block eco6_${reset}_sync_n]
  $inverter setDoNotTouch 0
  connect [$inverter findITerm A] $synchronized
  connect [$inverter findITerm Y] $copy_input
  $inverter setDoNotTouch 1
  $copy setDoNotTouch 0
  set clocked [odb::dbNet_create $block eco6_${reset}_clocked]
  connect [$copy findITerm D] $copy_input
  connect [$copy findITerm QN] $clocked
  $copy setDoNotTouch 1
  set copy_cell($reset) $copy
  set clocked_net($reset) $clocked
  puts "$reset: [$copy getName] samples [$synchronized getName] on clock [[pin_net $copy CLK] getName]"
  if {$reset ne "switch"} {
    connect [$mux findITerm A1] $clocked
    puts "$reset: [$mux getName] A1 moves from [$synchronized getName] to [$clocked getName]"
  }
}

# The power-on reset is a register of its own: a spare flip-flop beside the power-on gate samples
# it. Synthesis made that gate an OR of the inverted second stages behind an inverter, so the
# flip-flop samples the OR, whose complement its QN gives, and the inverter is taken off the
# multiplexer.
set reset cfg
set cfg_mux [find_inst "u_rstgen.u_cfg_mux.u_bypass"]
set cfg_net [pin_net $cfg_mux A1]
set cfg_inverter [[driver_iterm $cfg_net] getInst]
if {![string match INV* [[$cfg_inverter getMaster] getName]] || [llength [$cfg_net getITerms]] != 2} {
  error "cfg: the power-on reset is not an inverter's net to the multiplexer alone"
}
set cfg_or_net [[lindex [single_input $cfg_inverter] 0] getNet]
set cfg_gate [[driver_iterm $cfg_or_net] getInst]
if {![string match OR3* [[$cfg_gate getMaster] getName]]} {
  error "cfg: the power-on reset's gate [$cfg_gate getName] is not an OR3"
}
lassign [center $cfg_gate] x y
set cfg_copy [nearest_spare flop $spare_flop $x $y "power-on reset"]
set cfg_clocked [odb::dbNet_create $block eco6_cfg_clocked]
$cfg_copy setDoNotTouch 0
connect [$cfg_copy findITerm D] $cfg_or_net
connect [$cfg_copy findITerm QN] $cfg_clocked
$cfg_copy setDoNotTouch 1
connect [$cfg_mux findITerm A1] $cfg_clocked
set held [$cfg_inverter isDoNotTouch]
$cfg_inverter setDoNotTouch 0
[$cfg_inverter findITerm [[[driver_iterm $cfg_net] getMTerm] getName]] disconnect
$cfg_inverter setDoNotTouch $held
dict unset touched [$cfg_net getName]
odb::dbNet_destroy $cfg_net
set copy_cell(cfg) $cfg_copy
puts "cfg: [$cfg_copy getName] samples [$cfg_or_net getName], [$cfg_mux getName] A1 moves to [$cfg_clocked getName],\
  [$cfg_inverter getName] is left without a load"

# the east output gates, found from the ports back through buffers and inverters
set reset switch
set gate_net ""
set output_gates {}
foreach port {sw0_rx_ready sw0_rx_credit sw0_tx_valid sw1_rx_ready sw1_rx_credit sw1_tx_valid} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set path_insts {}
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "$port: no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set inputs [single_input $inst]
    if {[llength $inputs] != 1} {
      break
    }
    lappend path_insts $inst
    set net [[lindex $inputs 0] getNet]
  }
  # of the gate's two inputs, the one on the switch reset's tree
  set found ""
  foreach iterm [single_input $inst] {
    set candidate [$iterm getNet]
    set walk $candidate
    set inversions 0
    while 1 {
      set driver [driver_iterm $walk]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {$source eq $mux_cell(switch)} {
        set found $candidate
        break
      }
      set inputs [single_input $source]
      if {[llength $inputs] != 1} {
        break
      }
      if {[string match INV* [[$source getMaster] getName]]} {
        incr inversions
      }
      set walk [[lindex $inputs 0] getNet]
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq "" || $inversions % 2 != 0} {
    error "$port: gate [$inst getName] has no input on the switch reset's tree"
  }
  if {$gate_net ne "" && $gate_net ne $found} {
    error "$port: the output gates are on more than one net of the tree"
  }
  set gate_net $found
  lappend output_gates [list $port $inst $path_insts]
  puts "$port: gate [$inst getName] takes the switch reset on [$found getName]"
}

# That net is one buffer's, behind the switch reset's multiplexer, and serves the six gates alone.
# The multiplexer keeps the second stage for that buffer, and every other load of its output moves
# to a spare AO22 beside it, which forms the same multiplexer from the clocked copy.
set gate_buffer [[driver_iterm $gate_net] getInst]
set mux_net [pin_net $mux_cell(switch) Y]
if {[llength [$gate_net getITerms]] != 7 || [llength [single_input $gate_buffer]] != 1
    || ![string match BUF* [[$gate_buffer getMaster] getName]]
    || [[[lindex [single_input $gate_buffer] 0] getNet] getName] ne [$mux_net getName]} {
  error "[$gate_net getName] is not the net of a buffer behind the multiplexer to the six output gates alone"
}

lassign [center $mux_cell(switch)] x y
set clocked_mux [nearest_spare ao $spare_mux $x $y "switch clocked reset"]
set clocked_tree [odb::dbNet_create $block eco6_switch_clocked_tree]
$clocked_mux setDoNotTouch 0
connect [$clocked_mux findITerm A1] $clocked_net(switch)
foreach pin {A2 B1 B2} {
  connect [$clocked_mux findITerm $pin] [pin_net $mux_cell(switch) $pin]
}
connect [$clocked_mux findITerm Y] $clocked_tree
$clocked_mux setDoNotTouch 1
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $gate_buffer} {
    continue
  }
  set load [$iterm getInst]
  set held [$load isDoNotTouch]
  $load setDoNotTouch 0
  connect $iterm $clocked_tree
  $load setDoNotTouch $held
  puts "switch: [$load getName] [[$iterm getMTerm] getName] moves to [$clocked_tree getName] from [$clocked_mux getName]"
}
puts "east outputs: [$mux_cell(switch) getName] keeps the second stage for [$gate_buffer getName] alone"

# Synthesis shares the two valid gates with logic inside the port, whose registers it clears
# through them, so the inside loads keep the gate's function with the clocked reset: a spare NOR2
# beside each such gate takes the nearest net of the clocked tree of the same polarity and the
# gate's other input.
set tree_nets [dict create [$clocked_tree getName] 0]
set front [list $clocked_tree]
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  set parity [dict get $tree_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[llength [single_input $load]] != 1 || [[$load getMaster] isSequential]} {
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $tree_nets [[$output getNet] getName]]} {
        dict set tree_nets [[$output getNet] getName] [expr {$parity ^ [string match INV* [[$load getMaster] getName]]}]
        lappend front [$output getNet]
      }
    }
  }
}
puts "switch: the clocked tree has [dict size $tree_nets] nets"

foreach item $output_gates {
  lassign $item port gate path_insts
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate_output [$iterm getNet]
    }
  }
  set inside {}
  foreach iterm [$gate_output getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $path_insts [$iterm getInst]] < 0} {
      lappend inside $iterm
    }
  }
  if {[llength $inside] == 0} {
    continue
  }
  if {![string match NOR2* [[$gate getMaster] getName]]} {
    error "$port: gate [$gate getName] has loads inside the port and is not a NOR2"
  }
  set other ""
  foreach iterm [single_input $gate] {
    if {[[$iterm getNet] getName] ne [$gate_net getName]} {
      set other [$iterm getNet]
    }
  }
  lassign [center $gate] x y
  set nearest ""
  foreach name [dict keys $tree_nets] {
    if {[dict get $tree_nets $name] != 0} {
      continue
    }
    set net [$block findNet $name]
    lassign [center [[driver_iterm $net] getInst]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  puts [format "%s: clocked tree net %s, driven %.1f um from the gate" $port [$nearest getName] [um $nearest_distance]]
  set inside_gate [nearest_spare nor NOR2x1_ASAP7_75t_R $x $y "$port inside loads"]
  set inside_net [odb::dbNet_create $block eco6_${port}_inside]
  $inside_gate setDoNotTouch 0
  connect [$inside_gate findITerm A] $nearest
  connect [$inside_gate findITerm B] $other
  connect [$inside_gate findITerm Y] $inside_net
  $inside_gate setDoNotTouch 1
  foreach iterm $inside {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    connect $iterm $inside_net
    $load setDoNotTouch $held
    puts "$port: [$load getName] [[$iterm getMTerm] getName] moves to [$inside_net getName] from [$inside_gate getName]"
  }
}

# port_cfg takes a configuration only while the clocked switch reset is low, so that a header that
# the receive registers take after the ready pin fell never reaches it. Synthesis made the write's
# complement an OR5 that takes beat_valid and beat_last from their registers' QN, so a spare OR2
# beside it adds the nearest net of the clocked tree that is high in reset, and every load of the
# OR5 moves to the OR2.
foreach port {0 1} {
  set reset port${port}_cfg
  set valid_net [pin_net [find_inst "u_port${port}.u_sw_rx.beat_valid\$*"] QN]
  # beat_last may reach the gate through repair buffers
  set last_nets [list [pin_net [find_inst "u_port${port}.u_sw_rx.beat_last\$*"] QN]]
  for {set index 0} {$index < [llength $last_nets]} {incr index} {
    foreach iterm [[lindex $last_nets $index] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        lappend last_nets [pin_net $load Y]
      }
    }
  }
  set last_names [lmap net $last_nets {$net getName}]
  set found {}
  foreach iterm [$valid_net getITerms] {
    set gate [$iterm getInst]
    if {![string match OR5* [[$gate getMaster] getName]]} {
      continue
    }
    foreach input [single_input $gate] {
      if {[lsearch -exact $last_names [[$input getNet] getName]] >= 0} {
        lappend found $gate
      }
    }
  }
  set write_gate [only $found "port $port: OR5 of beat_valid and beat_last"]
  foreach iterm [$write_gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set write_n [$iterm getNet]
    }
  }

  # the write must reach port_cfg's registers and nothing else
  set sinks [dict create]
  set front [list $write_n]
  set seen [dict create]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        dict set sinks [string map {\\ ""} [$load getName]] 1
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
          dict set seen [[$output getNet] getName] 1
          lappend front [$output getNet]
        }
      }
    }
  }
  set cfg_sinks [lsearch -all -inline [dict keys $sinks] u_port${port}.u_port_cfg.*]
  if {[llength $cfg_sinks] != 7 || [dict size $sinks] != 7} {
    error "port $port: [$write_n getName] reaches [dict keys $sinks], not port_cfg's seven registers alone"
  }
  lassign [center $write_gate] x y
  set nearest ""
  foreach name [dict keys $tree_nets] {
    if {[dict get $tree_nets $name] != 0} {
      continue
    }
    set net [$block findNet $name]
    lassign [center [[driver_iterm $net] getInst]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  puts [format "port %d: write gate %s drives %s, clocked tree net %s driven %.1f um from it" \
    $port [$write_gate getName] [$write_n getName] [$nearest getName] [um $nearest_distance]]
  set reset_gate [nearest_spare or OR2x2_ASAP7_75t_R $x $y "port $port configuration write"]
  set gated_n [odb::dbNet_create $block eco6_port${port}_cfg_write_n]
  foreach iterm [$write_n getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    connect $iterm $gated_n
    $load setDoNotTouch $held
    puts "port $port: [$load getName] [[$iterm getMTerm] getName] moves to [$gated_n getName]"
  }
  $reset_gate setDoNotTouch 0
  connect [$reset_gate findITerm A] $write_n
  connect [$reset_gate findITerm B] $nearest
  connect [$reset_gate findITerm Y] $gated_n
  $reset_gate setDoNotTouch 1
  set write_cell($port) $reset_gate
}
close $changes

set touched_file [open $out_dir/eco_touched_nets.txt w]
puts $touched_file [join [dict keys $touched] \n]
close $touched_file
puts "nets to route: [dict size $touched]"

# the new paths at placement, before routing
puts "after the change:"
estimate_parasitics -placement
foreach reset {switch link0 link1} {
  report_checks -through [get_pins [string map {\\ ""} [$mux_cell($reset) getName]]/A1] -path_delay max -format end -fields {slew cap}
  report_checks -through [get_pins [string map {\\ ""} [$mux_cell($reset) getName]]/A1] -path_delay min -format end
}
foreach reset {switch link0 link1 cfg} {
  report_checks -to [get_pins [string map {\\ ""} [$copy_cell($reset) getName]]/D] -path_delay min -format end
}
report_checks -through [get_pins [string map {\\ ""} [$cfg_mux getName]]/A1] -path_delay max -format end
report_checks -through [get_pins [string map {\\ ""} [$cfg_mux getName]]/A1] -path_delay min -format end
report_checks -through [get_pins [string map {\\ ""} [$clocked_mux getName]]/Y] -path_delay max -format end
report_checks -through [get_pins [string map {\\ ""} [$clocked_mux getName]]/Y] -path_delay min -format end
foreach port {sw0_rx_ready sw0_rx_credit sw0_tx_valid sw1_rx_ready sw1_rx_credit sw1_tx_valid} {
  report_checks -to [get_ports $port] -path_delay max -format end
}
foreach port {0 1} {
  report_checks -through [get_pins [string map {\\ ""} [$write_cell($port) getName]]/Y] -path_delay max -format end
  report_checks -through [get_pins [string map {\\ ""} [$write_cell($port) getName]]/Y] -path_delay min -format end
}
report_worst_slack -max
report_worst_slack -min

save_stage
